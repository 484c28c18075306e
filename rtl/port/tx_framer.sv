// TX flit framing
module tx_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        offer_rst_n,
    input  logic [63:0] egr_data,
    input  logic        egr_valid,
    input  logic        egr_first,
    input  logic        egr_class,
    output logic [1:0]  egr_ready,
    input  logic        win_flush,
    input  logic        offer_hold,
    input  logic [5:0]  win_slot_rel,
    input  logic [5:0]  win_group_rel,
    input  logic        link_up,
    input  logic        link_up_next,
    input  logic        in_training,
    input  logic        realign,
    input  logic        restart,
    input  logic [2:0]  session,
    input  logic [2:0]  echo,
    input  logic        win_live,
    input  logic        own_flushed,
    input  logic        rx_aligned,
    input  logic        act_open,
    input  logic        psum_open,
    input  logic [4:0]  act_freed,
    input  logic [4:0]  act_held,
    input  logic [2:0]  psum_freed,
    input  logic [2:0]  psum_held,
    output logic        accept_act,
    output logic        accept_psum,
    output logic        send_act,
    output logic        send_psum,
    output logic        align_sent,
    output logic        align_opened,
    output logic [63:0] tx_word,
    output logic        tx_valid
);

    localparam logic [10:0] IdleLimit = 11'd2040;
    localparam logic [5:0] CreditLimit = 6'd60;
    localparam logic [31:0] CreditHeader = {2'd3, 2'd0, 8'd0, 20'd0};

    // Two staging slots; a slot takes a new flit once its header has left
    logic [1:0]       slot_taken;
    logic [1:0]       slot_done;
    logic [1:0]       slot_class;
    logic [11:0]      slot_header [2];
    logic [31:0]      slot_crc [2];
    logic [63:0]      slot_word [2][3];

    // Fill side
    logic        fill_slot;
    logic [1:0]  fill_step;
    logic [1:0]  fill_count;
    logic        fill_class;
    logic        fill_need;
    logic        header_move;
    logic        word_move;
    logic        zero_step;
    logic        fill_slot_next;
    logic [1:0]  fill_step_next;
    logic [1:0]  fill_count_next;
    logic        fill_class_next;
    logic [1:0]  slot_taken_next;
    logic        header_ready_next;
    logic        payload_ready_next;
    logic        offer_next;

    // CRC pipeline, one cycle behind the fill
    logic        crc_valid;
    logic        crc_header_step;
    logic        crc_last;
    logic        crc_slot;
    logic [63:0] crc_data;
    logic [31:0] crc_header_value;
    logic [31:0] crc_word_value;

    // Send side
    logic        send_slot;
    logic        send_active;
    logic        send_credit;
    logic [1:0]  send_index;
    logic [1:0]  send_count;
    logic        send_from;
    logic        start_slot;
    logic        start_credit;
    logic        start_align;
    logic        idle_due;
    logic        fill_busy;
    logic        credit_due;
    logic [10:0] idle_age;
    logic [5:0]  header_age;
    logic [19:0] counts;
    logic [19:0] last_counts;
    logic [5:0]  slot_rel;
    logic [5:0]  group_rel;
    logic [31:0] count_crc;
    logic [31:0] credit_crc;
    logic [31:0] slot_header_word;
    logic [1:0]  slot_count;
    logic [1:0]  fill_word;
    logic [1:0]  send_word;
    logic [63:0] payload_word;
    logic [63:0] align_word;
    logic [3:0]  align_seq;
    logic        align_field;
    logic [3:0]  align_count;
    logic [2:0]  last_echo;
    logic        echo_changed;
    logic [4:0]  act_free;
    logic [2:0]  psum_free;

    // Accept egr_* words
    assign header_move = egr_valid && egr_ready[egr_class] && egr_first && (fill_step == 2'd0);
    assign fill_need = (fill_step != 2'd0) && (fill_step <= fill_count);
    assign word_move = egr_valid && egr_ready[egr_class] && fill_need;
    assign zero_step = (fill_step != 2'd0) && !fill_need;
    assign accept_act = header_move && !egr_class && !win_flush;
    assign accept_psum = header_move && egr_class && !win_flush;

    always_comb begin
        fill_slot_next = fill_slot;
        fill_step_next = fill_step;
        fill_count_next = fill_count;
        fill_class_next = fill_class;
        if (win_flush) begin
            fill_slot_next = 1'b0;
            fill_step_next = 2'd0;
        end else if (header_move) begin
            fill_step_next = 2'd1;
            fill_count_next = egr_data[29:28];
            fill_class_next = egr_class;
        end else if (word_move || zero_step) begin
            fill_step_next = fill_step + 2'd1;
            if (fill_step == 2'd3) begin
                fill_slot_next = !fill_slot;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_slot  <= 1'b0;
            fill_step  <= 2'd0;
            fill_count <= 2'd0;
            fill_class <= 1'b0;
        end else begin
            fill_slot  <= fill_slot_next;
            fill_step  <= fill_step_next;
            fill_count <= fill_count_next;
            fill_class <= fill_class_next;
        end
    end

    // Store the header fields and payload words of the flit being filled. A payload word is written
    // in every cycle that it is awaited, so that the late egr_* handshake does not reach 192 enables.
    // The word that moves is the last one written there.
    assign fill_word = fill_step - 2'd1;

    always_ff @(posedge clk) begin
        if (header_move) begin
            slot_header[fill_slot] <= egr_data[31:20];
            slot_class[fill_slot]  <= egr_class;
        end
        if (fill_need) begin
            slot_word[fill_slot][fill_word] <= egr_data;
        end
    end

    // Offer egr_ready for the next cycle: payload of the open flit, or a header with credit and a free slot
    always_comb begin
        slot_taken_next = slot_taken;
        if (start_slot) begin
            slot_taken_next[send_slot] = 1'b0;
        end
        if (win_flush) begin
            slot_taken_next = 2'b00;
        end else if (header_move) begin
            slot_taken_next[fill_slot] = 1'b1;
        end
    end

    assign header_ready_next = (fill_step_next == 2'd0) && !slot_taken_next[fill_slot_next];
    assign payload_ready_next = (fill_step_next != 2'd0) && (fill_step_next <= fill_count_next);
    assign offer_next = link_up && link_up_next && win_live && !win_flush;

    // Drop egr_ready at the first edge of rst_n, so that nothing is accepted while the top is in reset.
    // Drop it also in the cycle after win_flush, before the registered flush clears the slots.
    always_ff @(posedge clk) begin
        if (!rst_n || !offer_rst_n || offer_hold) begin
            egr_ready <= 2'b00;
        end else begin
            egr_ready[0] <= offer_next && (payload_ready_next ? !fill_class_next : (header_ready_next && act_open));
            egr_ready[1] <= offer_next && (payload_ready_next ? fill_class_next : (header_ready_next && psum_open));
        end
    end

    // Run the CRC over the header fields and the three payload words
    always_ff @(posedge clk) begin
        if (!rst_n || win_flush) begin
            crc_valid <= 1'b0;
        end else begin
            crc_valid <= header_move || word_move || zero_step;
        end
        crc_header_step <= header_move;
        crc_last        <= (fill_step == 2'd3);
        crc_slot        <= fill_slot;
        crc_data        <= zero_step ? 64'd0 : egr_data;
    end

    crc32 #(.WIDTH(32)) u_crc_header (
        .crc_in (32'hFFFF_FFFF),
        .data   ({crc_data[31:20], 20'd0}),
        .crc_out(crc_header_value)
    );

    crc32 #(.WIDTH(64)) u_crc_word (
        .crc_in (slot_crc[crc_slot]),
        .data   (crc_data),
        .crc_out(crc_word_value)
    );

    always_ff @(posedge clk) begin
        if (crc_valid) begin
            slot_crc[crc_slot] <= crc_header_step ? crc_header_value : crc_word_value;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || win_flush) begin
            slot_taken <= 2'b00;
            slot_done  <= 2'b00;
        end else begin
            slot_taken <= slot_taken_next;
            if (start_slot) begin
                slot_done[send_slot] <= 1'b0;
            end
            if (crc_valid && crc_last) begin
                slot_done[crc_slot] <= 1'b1;
            end
        end
    end

    // Running counts carried by every header
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_rel  <= '0;
            group_rel <= '0;
        end else begin
            slot_rel  <= win_slot_rel;
            group_rel <= win_group_rel;
        end
    end

    assign counts = {act_freed, psum_freed, slot_rel, group_rel};

    // The CRC is affine in the message, so the counts are added at send time as their own term
    crc32 #(.WIDTH(224)) u_crc_counts (
        .crc_in (32'd0),
        .data   ({204'd0, counts}),
        .crc_out(count_crc)
    );

    crc32 #(.WIDTH(224)) u_crc_credit (
        .crc_in (32'hFFFF_FFFF),
        .data   ({192'd0, CreditHeader}),
        .crc_out(credit_crc)
    );

    // Choose the next link word at a flit boundary
    assign idle_due = (idle_age >= IdleLimit);
    assign credit_due = (counts != last_counts) || (header_age >= CreditLimit);

    // A flit in assembly has credit and goes ahead of a CREDIT flit, unless the port is held
    assign fill_busy = win_live && ((fill_step != 2'd0) || crc_valid);

    assign start_align = !send_active && !idle_due && !link_up;
    assign start_slot = !send_active && !idle_due && link_up && win_live && slot_taken[send_slot] && slot_done[send_slot];
    assign start_credit = !send_active && !idle_due && link_up && !start_slot && credit_due && !fill_busy;
    assign send_act = start_slot && !slot_class[send_slot];
    assign send_psum = start_slot && slot_class[send_slot];

    assign slot_header_word = {slot_header[send_slot], counts};
    assign slot_count = slot_header[send_slot][9:8];
    assign send_word = send_index - 2'd1;
    assign payload_word = (send_credit || (send_index > send_count)) ? 64'd0 : slot_word[send_from][send_word];

    // Build the ALIGN word
    assign act_free = 5'd16 - act_held;
    assign psum_free = 3'd4 - psum_held;
    assign align_field = rx_aligned && align_opened;
    assign align_word = {2'b00, 6'h2A, align_seq, slot_rel, group_rel, session, echo, 2'b00,
                         2'b00, 6'h2A, align_seq, align_field, own_flushed, act_free, act_freed,
                         psum_free, psum_freed, 2'b00};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_slot   <= 1'b0;
            send_active <= 1'b0;
            send_credit <= 1'b0;
            send_index  <= 2'd0;
            send_count  <= 2'd0;
            send_from   <= 1'b0;
            tx_valid    <= 1'b0;
            tx_word     <= '0;
        end else begin
            if (win_flush) begin
                send_slot <= 1'b0;
            end else if (start_slot) begin
                send_slot <= !send_slot;
            end
            if (send_active) begin
                tx_valid    <= 1'b1;
                tx_word     <= payload_word;
                send_index  <= send_index + 2'd1;
                send_active <= (send_index != 2'd3);
            end else if (start_slot) begin
                tx_valid    <= 1'b1;
                tx_word     <= {~(slot_crc[send_slot] ^ count_crc), slot_header_word};
                send_active <= 1'b1;
                send_credit <= 1'b0;
                send_index  <= 2'd1;
                send_count  <= slot_count;
                send_from   <= send_slot;
            end else if (start_credit) begin
                tx_valid    <= 1'b1;
                tx_word     <= {~(credit_crc ^ count_crc), CreditHeader | {12'd0, counts}};
                send_active <= 1'b1;
                send_credit <= 1'b1;
                send_index  <= 2'd1;
            end else if (start_align) begin
                tx_valid <= 1'b1;
                tx_word  <= align_word;
            end else begin
                tx_valid <= 1'b0;
                tx_word  <= '0;
            end
        end
    end

    // Idle word at least once every 2,048 cycles and a header at least every 64 cycles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_age    <= '0;
            header_age  <= '0;
            last_counts <= '0;
        end else begin
            if (!send_active && !start_slot && !start_credit && !start_align) begin
                idle_age <= '0;
            end else if (!idle_due) begin
                idle_age <= idle_age + 11'd1;
            end
            if (start_slot || start_credit) begin
                header_age  <= '0;
                last_counts <= counts;
            end else if (header_age != 6'h3F) begin
                header_age <= header_age + 6'd1;
            end
        end
    end

    // Number the ALIGN words
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            align_seq <= '0;
        end else if (start_align) begin
            align_seq <= align_seq + 4'd1;
        end
    end

    // Mark the first ALIGN word of each training, after which the receiver may hunt
    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            align_opened <= 1'b0;
        end else if (start_align) begin
            align_opened <= 1'b1;
        end
    end

    // Track the echo in the ALIGN words being built
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_echo <= '0;
        end else begin
            last_echo <= echo;
        end
    end

    assign echo_changed = (echo != last_echo);

    // Count ALIGN words sent with rx_aligned set since the echo last changed
    always_ff @(posedge clk) begin
        if (!rst_n || realign || !in_training) begin
            align_count <= '0;
        end else if (echo_changed) begin
            align_count <= {3'd0, start_align && align_field};
        end else if (start_align && align_field && !align_count[3]) begin
            align_count <= align_count + 4'd1;
        end
    end

    assign align_sent = align_count[3];

endmodule
