// Local ingress decoder
module cfg_decoder #(
    parameter int QUEUE_WORDS = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pin_rst_n,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,

    input  logic         seq_turn,
    output logic         bus_valid,
    output logic [2:0]   bus_port,
    output logic         bus_first_a,
    output logic [63:0]  bus_data_a,
    output logic [63:0]  bus_data_b,

    input  logic [5:0]   peer_slot_rel [8],
    input  logic [7:0]   win_live,
    output logic [7:0]   peer_live,
    input  logic [7:0]   data_pop_pulse,
    input  logic [1:0]   pair_busy,

    output logic         weight_wr_en,
    output logic [1:0]   weight_wr_bank,
    output logic [7:0]   weight_wr_row,
    output logic [127:0] weight_wr_data,

    output logic         req_valid,
    output logic         req_write,
    output logic [11:0]  req_addr,
    output logic [31:0]  req_wdata,
    input  logic         resp_pop,
    output logic         credit_hold,
    output logic         flush,
    output logic         sweep_write,
    output logic [6:0]   sweep_data,

    input  logic [31:0]  wait_limit,
    output logic         discarding,
    output logic         discard_pulse
);

    localparam int PACKET_WORDS = 6;
    localparam int RESP_LIMIT = 4;

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] DATA_WAIT = 3'd1;
    localparam logic [2:0] DATA_LAST = 3'd2;
    localparam logic [2:0] WEIGHT_WAIT = 3'd3;
    localparam logic [2:0] WEIGHT_ROWS = 3'd4;
    localparam logic [2:0] DROP = 3'd5;

    logic [2:0]  state;
    logic        accepting;
    logic        beat;
    logic [3:0]  beat_type;
    logic        state_ready;
    logic        blocked;
    logic        expired;
    logic [31:0] wait_count;
    logic [2:0]  header_port;
    logic [1:0]  header_bank;
    logic [7:0]  row;
    logic [8:0]  rows_written;
    logic        take_packet;
    logic        extra_row;
    logic        config_beat;
    logic        flush_beat;
    logic        sweep_beat;

    // Window and queue space for each peer
    logic [5:0]  started [8];
    logic [4:0]  free_words [8];
    logic [7:0]  peer_live_next;
    logic [5:0]  started_kept [8];
    logic [5:0]  started_taken [8];
    logic [5:0]  started_next [8];
    logic [4:0]  free_words_kept [8];
    logic [4:0]  free_words_taken [8];
    logic [4:0]  free_words_next [8];
    logic [7:0]  ready_kept;
    logic        ready_taken;
    logic [2:0]  header_port_next;
    logic        port_ready;
    logic [2:0]  resp_reserved;
    logic        resp_room;

    assign resp_room = resp_reserved < 3'(RESP_LIMIT);

    // Take ready from flops and rst_n only. The rst_n term keeps ready low in the first cycle of a reset, before the flops see it.
    always_comb begin
        case (state)
            IDLE:        state_ready = resp_room;
            DATA_WAIT:   state_ready = port_ready;
            WEIGHT_WAIT: state_ready = !pair_busy[header_bank[1]];
            default:     state_ready = 1'b1;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepting <= 1'b0;
        end else begin
            accepting <= 1'b1;
        end
    end

    // Drop ready with rst_n at the pin too, since the registered reset reaches the decoder a cycle later
    assign s_axis_tready = pin_rst_n && rst_n && accepting && !seq_turn && state_ready;
    assign beat = s_axis_tvalid && s_axis_tready;
    assign beat_type = s_axis_tdata[127:124];

    // Time a DATA or WEIGHT packet blocked at the head of the stream
    assign blocked = (state == DATA_WAIT || state == WEIGHT_WAIT) && !state_ready;
    assign expired = blocked && wait_count >= wait_limit;

    always_ff @(posedge clk) begin
        if (!rst_n || !blocked) begin
            wait_count <= '0;
        end else begin
            wait_count <= wait_count + 1'b1;
        end
    end

    // Follow the packet structure
    assign take_packet = beat && state == DATA_LAST && s_axis_tlast;
    assign extra_row = rows_written[8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            discarding <= 1'b0;
            discard_pulse <= 1'b0;
        end else begin
            discard_pulse <= 1'b0;
            if (flush_beat) begin
                discarding <= 1'b0;
            end
            if (expired) begin
                state <= DROP;
                discarding <= 1'b1;
                discard_pulse <= 1'b1;
            end else if (beat) begin
                case (state)
                    IDLE: begin
                        case (beat_type)
                            4'd1: begin
                                if (!s_axis_tlast) begin
                                    state <= DROP;
                                    discard_pulse <= 1'b1;
                                end
                            end
                            4'd2, 4'd3: begin
                                if (s_axis_tlast) begin
                                    discard_pulse <= 1'b1;
                                end else if (discarding) begin
                                    state <= DROP;
                                    discard_pulse <= 1'b1;
                                end else begin
                                    state <= (beat_type == 4'd2) ? WEIGHT_WAIT : DATA_WAIT;
                                end
                            end
                            default: begin
                                discard_pulse <= 1'b1;
                                if (!s_axis_tlast) begin
                                    state <= DROP;
                                end
                            end
                        endcase
                    end
                    DATA_WAIT: begin
                        state <= s_axis_tlast ? IDLE : DATA_LAST;
                        discard_pulse <= s_axis_tlast;
                    end
                    DATA_LAST: begin
                        state <= s_axis_tlast ? IDLE : DROP;
                        discard_pulse <= !s_axis_tlast;
                    end
                    WEIGHT_WAIT, WEIGHT_ROWS: begin
                        if (extra_row) begin
                            state <= s_axis_tlast ? IDLE : DROP;
                            discard_pulse <= 1'b1;
                        end else begin
                            state <= s_axis_tlast ? IDLE : WEIGHT_ROWS;
                        end
                    end
                    default: begin
                        if (s_axis_tlast) begin
                            state <= IDLE;
                        end
                    end
                endcase
            end
        end
    end

    // Keep the header fields of the packet in progress
    assign header_port_next = (beat && state == IDLE) ? s_axis_tdata[114:112] : header_port;

    always_ff @(posedge clk) begin
        header_port <= header_port_next;
        if (beat && state == IDLE) begin
            header_bank <= s_axis_tdata[113:112];
        end
    end

    // Write weight rows to consecutive rows, modulo 256
    assign weight_wr_en = beat && (state == WEIGHT_WAIT || state == WEIGHT_ROWS) && !extra_row;
    assign weight_wr_bank = header_bank;
    assign weight_wr_row = row;
    assign weight_wr_data = s_axis_tdata;

    always_ff @(posedge clk) begin
        if (beat && state == IDLE) begin
            row <= s_axis_tdata[103:96];
            rows_written <= '0;
        end else if (weight_wr_en) begin
            row <= row + 1'b1;
            rows_written <= rows_written + 1'b1;
        end
    end

    // Pass CONFIG packets to the registers
    assign config_beat = beat && state == IDLE && beat_type == 4'd1 && s_axis_tlast;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= config_beat;
        end
    end

    always_ff @(posedge clk) begin
        req_write <= s_axis_tdata[123];
        req_addr <= s_axis_tdata[107:96];
        req_wdata <= s_axis_tdata[31:0];
    end

    // Decode FLUSH and SWEEP writes at the beat, so that the next header sees their effect
    assign flush_beat = config_beat && s_axis_tdata[123] && s_axis_tdata[107:96] == 12'h004;
    assign sweep_beat = config_beat && s_axis_tdata[123] && s_axis_tdata[107:96] == 12'h003;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush <= 1'b0;
            sweep_write <= 1'b0;
        end else begin
            flush <= flush_beat;
            sweep_write <= sweep_beat;
        end
    end

    assign sweep_data = {req_wdata[12:8], req_wdata[1:0]};

    // Follow each port's win_live. A PCTRL write with a lane reset or retrain bit lowers win_live
    // at the partition four cycles after req_valid, so the written port is held out until then,
    // and a flush holds out every port.
    logic       owner_write;
    logic       control_write;
    logic [7:0] written_port;
    logic [1:0] hold_count;
    logic [7:0] hold_ports;

    assign owner_write = req_valid && req_write && req_addr == 12'h001;
    assign control_write = req_valid && req_write && req_addr[11:7] == 5'b0001_0 && req_addr[3:0] == 4'd0
                           && (req_wdata[4] || req_wdata[1:0] != 2'd0);
    assign written_port = control_write ? 8'd1 << req_addr[6:4] : 8'd0;

    // Keep every port written within the hold, since writes to two ports can follow each other
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_count <= '0;
            hold_ports <= '0;
        end else if (control_write) begin
            hold_count <= 2'd3;
            hold_ports <= written_port | (hold_count != 2'd0 ? hold_ports : 8'd0);
        end else if (hold_count != 2'd0) begin
            hold_count <= hold_count - 1'b1;
        end
    end

    always_comb begin
        if (!rst_n || flush) begin
            peer_live_next = '0;
        end else begin
            peer_live_next = win_live & ~written_port & ~(hold_count != 2'd0 ? hold_ports : 8'd0);
        end
    end

    always_ff @(posedge clk) begin
        peer_live <= peer_live_next;
    end

    // Hold the sequencer's credit take across a flush, an owner change or a PCTRL write
    assign credit_hold = flush || owner_write || control_write;

    // Reserve response space for each read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resp_reserved <= '0;
        end else begin
            resp_reserved <= resp_reserved + 3'(config_beat && !s_axis_tdata[123]) - 3'(resp_pop);
        end
    end

    // Hold the slot's four words
    logic [63:0] words [4];

    always_ff @(posedge clk) begin
        if (beat && state == DATA_WAIT) begin
            words[0] <= s_axis_tdata[63:0];
            words[1] <= s_axis_tdata[127:64];
        end
        if (beat && state == DATA_LAST) begin
            words[2] <= s_axis_tdata[63:0];
            words[3] <= s_axis_tdata[127:64];
        end
    end

    // Take the slot and the queue space when the packet is complete
    always_comb begin
        for (int n = 0; n < 8; n++) begin
            if (!rst_n || flush) begin
                started_kept[n] = '0;
                started_taken[n] = '0;
                free_words_kept[n] = 5'(QUEUE_WORDS);
                free_words_taken[n] = 5'(QUEUE_WORDS);
            end else begin
                started_kept[n] = started[n];
                started_taken[n] = started[n] + 1'b1;
                free_words_kept[n] = free_words[n] + 5'(data_pop_pulse[n]);
                free_words_taken[n] = free_words[n] - 5'(PACKET_WORDS) + 5'(data_pop_pulse[n]);
            end
            if (take_packet && header_port == 3'(n)) begin
                started_next[n] = started_taken[n];
                free_words_next[n] = free_words_taken[n];
            end else begin
                started_next[n] = started_kept[n];
                free_words_next[n] = free_words_kept[n];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 0; n < 8; n++) begin
            started[n] <= started_next[n];
            free_words[n] <= free_words_next[n];
        end
    end

    // Register the credit and room of the header's port from their next values, because they
    // reach s_axis_tready in the same cycle. Both outcomes of the take are computed first and
    // the stream's beat selects between them last, to keep the input paths short. The peers'
    // slot releases go straight into this register, with no stage of their own.
    always_comb begin
        for (int n = 0; n < 8; n++) begin
            ready_kept[n] = peer_live_next[n] && 6'(started_kept[n] - peer_slot_rel[n]) < 6'd32
                            && free_words_kept[n] >= 5'(PACKET_WORDS);
        end
    end

    assign ready_taken = peer_live_next[header_port] && 6'(started_taken[header_port] - peer_slot_rel[header_port]) < 6'd32
                         && free_words_taken[header_port] >= 5'(PACKET_WORDS);

    always_ff @(posedge clk) begin
        port_ready <= take_packet ? ready_taken : ready_kept[header_port_next];
    end

    // Send the two ACT flits as three word pairs: header and word 0, words 1 and 2, header and word 3
    logic [1:0] emit_step;
    logic [2:0] emit_port;
    logic [4:0] emit_slot;
    logic [1:0] emit_word;
    logic [1:0] emit_count;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            emit_step <= '0;
        end else if (take_packet) begin
            emit_step <= 2'd1;
        end else if (emit_step != 2'd0 && !seq_turn) begin
            emit_step <= (emit_step == 2'd3) ? 2'd0 : emit_step + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (take_packet) begin
            emit_port <= header_port;
            emit_slot <= started[header_port][4:0];
        end
    end

    assign emit_word = (emit_step == 2'd1) ? 2'd0 : 2'd3;
    assign emit_count = (emit_step == 2'd1) ? 2'd3 : 2'd1;

    assign bus_valid = emit_step != 2'd0 && !seq_turn && !flush;
    assign bus_port = emit_port;
    assign bus_first_a = emit_step != 2'd2;

    always_comb begin
        if (emit_step == 2'd2) begin
            bus_data_a = words[1];
            bus_data_b = words[2];
        end else begin
            bus_data_a = {32'd0, 2'b01, emit_count, 1'b0, emit_slot, emit_word, 20'd0};
            bus_data_b = (emit_step == 2'd1) ? words[0] : words[3];
        end
    end

endmodule
