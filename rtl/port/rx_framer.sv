// RX flit framing and link state
module rx_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] word,
    input  logic        word_valid,
    input  logic        aligned,
    input  logic        lanes_acked,
    input  logic        retrain_request,
    input  logic        win_flush,
    input  logic        act_full,
    input  logic        psum_full,
    output logic        realign,
    output logic        write_valid,
    output logic        write_class,
    output logic [1:0]  write_word,
    output logic [63:0] write_data,
    output logic        commit,
    output logic        commit_class,
    output logic        abort,
    output logic        counts_valid,
    output logic [4:0]  peer_act_freed,
    output logic [2:0]  peer_psum_freed,
    output logic [5:0]  peer_slot_rel,
    output logic [5:0]  peer_group_rel,
    output logic [4:0]  align_act_free,
    output logic [4:0]  align_act_freed,
    output logic [2:0]  align_psum_free,
    output logic [2:0]  align_psum_freed,
    output logic [5:0]  align_slot_rel,
    output logic [5:0]  align_group_rel,
    output logic        load,
    output logic        both_flushed,
    output logic [1:0]  link_state,
    output logic        own_flushed,
    output logic        far_flushed,
    output logic        win_live,
    output logic        flit_error,
    output logic        retrain_count
);

    localparam logic [1:0] WaitAck = 2'd0;
    localparam logic [1:0] Training = 2'd1;
    localparam logic [1:0] LinkUp = 2'd2;

    logic [31:0] lane0;
    logic [31:0] lane1;
    logic        take;
    logic        is_align;
    logic [1:0]  head_type;
    logic [1:0]  head_count;
    logic        legal;
    logic        data_flit;
    logic        head_class;
    logic        class_full;
    logic        header_error;
    logic        far_training;
    logic [1:0]  position;
    logic        discard;
    logic [31:0] crc_run;
    logic [31:0] crc_header;
    logic [31:0] crc_word;
    logic [31:0] crc_done;
    logic        check_pending;
    logic        verdict_valid;
    logic        verdict_ok;
    logic        retrain_event;
    logic [3:0]  align_count;
    logic        align_win_flushed;

    // Flit fields held through the CRC pipeline
    logic [31:0] flit_header;
    logic [31:0] flit_crc;
    logic        flit_data;
    logic [31:0] check_header;
    logic [31:0] check_crc;
    logic        check_data;
    logic [31:0] verdict_header;
    logic        verdict_data;

    assign lane0 = word[31:0];
    assign lane1 = word[63:32];
    assign take = word_valid && !discard;

    // Decode the word at a flit boundary
    assign is_align = (lane0[31:24] == 8'h2A) && (lane1[31:24] == 8'h2A) && (lane0[23:20] == lane1[23:20]);
    assign head_type = lane0[31:30];
    assign head_count = lane0[29:28];
    assign data_flit = (head_type == 2'd1) || (head_type == 2'd2);
    assign head_class = (head_type == 2'd2);
    assign legal = (data_flit && (head_count != 2'd0)) || ((head_type == 2'd3) && (head_count == 2'd0));
    assign class_full = head_class ? psum_full : act_full;
    assign header_error = take && (position == 2'd0) && !is_align && (!legal || (data_flit && class_full));
    assign far_training = take && (position == 2'd0) && is_align && (link_state == LinkUp);

    crc32 #(.WIDTH(32)) u_crc_header (
        .crc_in (32'hFFFF_FFFF),
        .data   (lane0),
        .crc_out(crc_header)
    );

    crc32 #(.WIDTH(64)) u_crc_word (
        .crc_in (crc_run),
        .data   (word),
        .crc_out(crc_word)
    );

    // Step through the four words of a flit
    always_ff @(posedge clk) begin
        if (!rst_n || retrain_event) begin
            position      <= 2'd0;
            write_valid   <= 1'b0;
            check_pending <= 1'b0;
        end else begin
            write_valid   <= 1'b0;
            check_pending <= 1'b0;
            if (take && (position == 2'd0)) begin
                if (!is_align && !header_error) begin
                    position    <= 2'd1;
                    write_valid <= data_flit;
                end
            end else if (take) begin
                position    <= position + 2'd1;
                write_valid <= flit_data;
                if (position == 2'd3) begin
                    check_pending <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take && (position == 2'd0)) begin
            crc_run     <= crc_header;
            flit_header <= lane0;
            flit_crc    <= lane1;
            flit_data   <= data_flit;
            write_class <= head_class;
        end else if (take) begin
            crc_run <= crc_word;
        end
        if (take && (position == 2'd3)) begin
            crc_done     <= crc_word;
            check_header <= flit_header;
            check_crc    <= flit_crc;
            check_data   <= flit_data;
        end
        write_word <= position;
        write_data <= word;
    end

    // Compare the CRC one cycle after the last word
    always_ff @(posedge clk) begin
        if (!rst_n || retrain_event) begin
            verdict_valid <= 1'b0;
        end else begin
            verdict_valid <= check_pending;
        end
        verdict_ok     <= (~crc_done == check_crc);
        verdict_header <= check_header;
        verdict_data   <= check_data;
    end

    // Commit a checked flit
    assign commit = verdict_valid && verdict_ok && verdict_data;
    assign commit_class = (verdict_header[31:30] == 2'd2);
    assign counts_valid = verdict_valid && verdict_ok;
    assign peer_act_freed = verdict_header[19:15];
    assign peer_psum_freed = verdict_header[14:12];
    assign peer_slot_rel = verdict_header[11:6];
    assign peer_group_rel = verdict_header[5:0];
    assign flit_error = header_error || (verdict_valid && !verdict_ok);

    // Record the last ALIGN word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            align_count       <= '0;
            align_act_free    <= '0;
            align_act_freed   <= '0;
            align_psum_free   <= '0;
            align_psum_freed  <= '0;
            align_slot_rel    <= '0;
            align_group_rel   <= '0;
            align_win_flushed <= 1'b0;
        end else begin
            if (take && (position == 2'd0) && is_align) begin
                align_act_free    <= lane0[17:13];
                align_act_freed   <= lane0[12:8];
                align_psum_free   <= lane0[7:5];
                align_psum_freed  <= lane0[4:2];
                align_slot_rel    <= lane1[19:14];
                align_group_rel   <= lane1[13:8];
                align_win_flushed <= lane0[18];
            end
            if (retrain_event || (link_state != Training)) begin
                align_count <= '0;
            end else if (take && (position == 2'd0) && is_align && lane0[19] && !align_count[3]) begin
                align_count <= align_count + 4'd1;
            end
        end
    end

    // Drop to training on any error, request or lost lane
    assign retrain_event = flit_error || far_training || retrain_request || win_flush || ((link_state == LinkUp) && !lanes_acked);
    assign load = (link_state == Training) && aligned && align_count[3] && lanes_acked && !retrain_event;
    assign both_flushed = own_flushed && align_win_flushed;
    assign abort = retrain_event;
    assign realign = retrain_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_state <= WaitAck;
        end else if (!lanes_acked) begin
            link_state <= WaitAck;
        end else if (retrain_event) begin
            link_state <= Training;
        end else if (link_state == WaitAck) begin
            link_state <= Training;
        end else if (load) begin
            link_state <= LinkUp;
        end
    end

    assign retrain_count = (link_state == LinkUp) && retrain_event;

    // Ignore words until the aligner has dropped its old alignment
    always_ff @(posedge clk) begin
        if (!rst_n || retrain_event) begin
            discard <= 1'b1;
        end else if (!aligned) begin
            discard <= 1'b0;
        end
    end

    // Window flush flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own_flushed <= 1'b1;
            far_flushed <= 1'b0;
            win_live    <= 1'b0;
        end else if (win_flush) begin
            own_flushed <= 1'b1;
            win_live    <= 1'b0;
        end else if (retrain_event) begin
            win_live <= 1'b0;
        end else if (load) begin
            own_flushed <= own_flushed && !align_win_flushed;
            far_flushed <= align_win_flushed && !own_flushed;
            win_live    <= (own_flushed == align_win_flushed);
        end
    end

endmodule
