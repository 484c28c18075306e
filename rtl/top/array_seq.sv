// Array sequencer
module array_seq #(
    parameter int ARRAY_WIDTH = 16,
    parameter int QUEUE_WORDS = 12
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     flush,

    input  logic                     sweep_write,
    input  logic [6:0]               sweep_data,
    input  logic                     credit_hold,
    input  logic [15:0]              owner_map,
    input  logic [31:0]              watchdog,
    output logic [1:0]               sweep_count,
    output logic                     sweep_dropped,
    output logic [1:0]               pair_busy,
    output logic                     stalled,
    output logic                     result_pulse,

    output logic [4:0]               want_slot,
    input  logic [7:0]               want_full,
    output logic                     release_slot,
    output logic [7:0]               act_rd_en,
    output logic [6:0]               act_rd_addr,
    input  logic [63:0]              act_even,
    input  logic [63:0]              act_odd,

    output logic [3:0]               weight_rd_en,
    output logic [7:0]               weight_rd_row,
    input  logic [127:0]             weight_rd_data [4],

    output logic                     array_valid,
    output logic [ARRAY_WIDTH*8-1:0] array_act,
    output logic [ARRAY_WIDTH*8-1:0] array_wgt,
    output logic [3:0]               array_col,
    output logic                     array_first,
    output logic                     array_last,
    input  logic                     result_valid,
    input  logic [3:0]               result_col,
    input  logic [31:0]              result_sum,

    input  logic [5:0]               peer_group_rel [8],
    input  logic [7:0]               peer_live,
    input  logic [5:0]               local_group_rel,
    input  logic                     reduce_waiting,
    input  logic [7:0]               psum_pop_pulse,

    output logic                     seq_turn,
    output logic [2:0]               bus_port,
    output logic                     bus_two,
    output logic                     bus_first_a,
    output logic [63:0]              bus_data_a,
    output logic [63:0]              bus_data_b,

    input  logic                     local_grant,
    output logic                     local_avail,
    output logic [1:0]               local_head_count,
    output logic                     local_valid,
    output logic                     local_first,
    output logic [63:0]              local_data
);

    localparam int AW = ARRAY_WIDTH;
    localparam int CHUNKS = 256 / AW;
    localparam logic [4:0] LAST = 5'(CHUNKS - 1);
    localparam int READS = (AW == 32) ? 2 : 1;
    localparam int ROW_STAGES = 2;
    localparam int ACT_LOAD = 4 + ROW_STAGES;
    localparam int ARRAY_DELAY = ACT_LOAD + READS;
    localparam int WEIGHT_DELAY = ARRAY_DELAY - 3;
    localparam int READY_DELAY = 5;
    localparam int GROUP_WORDS = 11;

    // Queue up to two sweeps
    logic        queue_pair [2];
    logic        queue_two [2];
    logic [4:0]  queue_slots [2];
    logic        queue_head;
    logic [4:0]  written_slots;
    logic        sweep_done;
    logic        sweep_pair;
    logic        sweep_two;
    logic [4:0]  sweep_slots;

    assign written_slots = (sweep_data[6:2] == 5'd0) ? 5'd1 : ((sweep_data[6:2] > 5'd16) ? 5'd16 : sweep_data[6:2]);
    assign sweep_pair = queue_pair[queue_head];
    assign sweep_two = queue_two[queue_head];
    assign sweep_slots = queue_slots[queue_head];

    logic [1:0]  sweep_count_next;
    logic        queue_head_next;
    logic        queue_pair_next [2];

    always_comb begin
        if (!rst_n || flush) begin
            sweep_count_next = '0;
            queue_head_next = 1'b0;
        end else begin
            sweep_count_next = sweep_count + 2'(sweep_write && sweep_count != 2'd2) - 2'(sweep_done);
            queue_head_next = queue_head ^ sweep_done;
        end
    end

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            queue_pair_next[q] = queue_pair[q];
        end
        if (sweep_write && sweep_count != 2'd2) begin
            queue_pair_next[queue_head ^ (sweep_count != 2'd0)] = sweep_data[0];
        end
    end

    always_ff @(posedge clk) begin
        sweep_count <= sweep_count_next;
        queue_head <= queue_head_next;
        for (int q = 0; q < 2; q++) begin
            queue_pair[q] <= queue_pair_next[q];
        end
        if (!rst_n || flush) begin
            sweep_dropped <= 1'b0;
        end else begin
            sweep_dropped <= sweep_write && sweep_count == 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_write && sweep_count != 2'd2) begin
            queue_two[queue_head ^ (sweep_count != 2'd0)] <= sweep_data[1];
            queue_slots[queue_head ^ (sweep_count != 2'd0)] <= written_slots;
        end
    end

    // Front position: slot, tile, chunk and column of the next step
    logic [4:0]  slot_ptr;
    logic [4:0]  slots_done;
    logic        tile;
    logic [4:0]  chunk;
    logic [3:0]  col;
    logic        slot_open;
    logic        go;
    logic        step_take;
    logic        step_tile_end;
    logic        step_slot_end;

    assign slot_open = tile || chunk != 5'd0 || col != 4'd0;

    // Broadcast the wanted slot from a register, because the banks are spread along the row
    logic [4:0]  want_next;

    assign want_next = slot_ptr + 5'(slot_open);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            want_slot <= '0;
        end else begin
            want_slot <= want_next;
        end
    end

    // Judge slot readiness once the wanted slot has been stable for the whole round trip.
    // The answer returns READY_DELAY cycles after a change: the slot register, the row stage out,
    // the bank's flag, the row stage back and all_full. A flush restarts the count, so that no
    // flag taken before the flush is believed.
    logic [4:0]  want_previous;
    logic [2:0]  want_age;
    logic        all_full;
    logic        slot_ready;

    always_ff @(posedge clk) begin
        all_full <= &want_full;
    end

    always_ff @(posedge clk) begin
        want_previous <= want_next;
        if (!rst_n || flush || want_next != want_previous) begin
            want_age <= 3'd0;
        end else if (want_age != 3'd7) begin
            want_age <= want_age + 1'b1;
        end
    end

    assign slot_ready = all_full && want_age >= 3'(READY_DELAY - 1) && want_next == want_previous;

    // Owner, group credit and queue room for the tile's result
    logic [3:0]  owner_field;
    logic        owner_local;
    logic [2:0]  owner_port;
    logic [5:0]  group_sent [9];
    logic [5:0]  group_rel [9];
    logic [4:0]  psum_free [8];
    logic [3:0]  owner_index;
    logic        group_credit;
    logic        queue_room;
    logic        result_pending;

    logic [3:0]  owner_field_next;
    logic [3:0]  owner_index_next;
    logic        owner_live_next;

    always_ff @(posedge clk) begin
        for (int n = 0; n < 8; n++) begin
            group_rel[n] <= peer_group_rel[n];
        end
        group_rel[8] <= local_group_rel;
    end

    // Register the owner and its credits. The next test after a take comes a whole tile later,
    // and credits only grow in between, so a value one cycle old is safe. Credit lost with
    // win_live arrives late, and the credit hold below covers it for this device's own writes.
    assign owner_field_next = owner_map[4*{sweep_pair, tile} +: 4];
    assign owner_index_next = owner_field_next[3] ? 4'd8 : {1'b0, owner_field_next[2:0]};
    assign owner_live_next = owner_field_next[3] || peer_live[owner_field_next[2:0]];

    always_ff @(posedge clk) begin
        owner_field <= owner_field_next;
        owner_index <= owner_index_next;
        group_credit <= 6'(group_sent[owner_index_next] - group_rel[owner_index_next]) < 6'd32 && owner_live_next;
        queue_room <= owner_field_next[3] || psum_free[owner_field_next[2:0]] >= 5'(GROUP_WORDS);
    end

    assign owner_local = owner_field[3];
    assign owner_port = owner_field[2:0];

    // Take no credit for two cycles from a credit hold, because the owner and credit registers
    // above show an OWNER_MAP or PCTRL write only from the third
    logic hold_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_seen <= 1'b0;
        end else begin
            hold_seen <= credit_hold;
        end
    end

    // Issue a step when its data and credits are there
    always_comb begin
        go = sweep_count != 2'd0;
        if (col == 4'd0 && chunk == 5'd0 && !tile) begin
            go = go && slot_ready;
        end
        if (col == 4'd0 && chunk == LAST) begin
            go = go && group_credit && queue_room && !result_pending && !credit_hold && !hold_seen;
        end
    end

    assign step_take = go && col == 4'd0 && chunk == LAST;
    assign step_tile_end = go && col == 4'd15 && chunk == LAST;
    assign step_slot_end = step_tile_end && (tile || !sweep_two);
    assign sweep_done = step_slot_end && slots_done == sweep_slots - 1'b1;
    assign result_pulse = step_take;

    // Release the slot from a register, because it fans out along the row
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            release_slot <= 1'b0;
        end else begin
            release_slot <= step_slot_end;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            slot_ptr <= '0;
            slots_done <= '0;
            tile <= 1'b0;
            chunk <= '0;
            col <= '0;
        end else if (go) begin
            col <= col + 1'b1;
            if (col == 4'd15) begin
                chunk <= (chunk == LAST) ? 5'd0 : chunk + 1'b1;
            end
            if (step_tile_end) begin
                tile <= !step_slot_end;
            end
            if (step_slot_end) begin
                slot_ptr <= slot_ptr + 1'b1;
                slots_done <= sweep_done ? 5'd0 : slots_done + 1'b1;
            end
        end
    end

    // Take the group and the queue room at the last chunk. The previous result for the
    // same owner has left its queue by then, so one group of room per port is enough.
    logic       result_local;
    logic [2:0] result_port;
    logic [4:0] result_group;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            for (int o = 0; o < 9; o++) begin
                group_sent[o] <= '0;
            end
            for (int n = 0; n < 8; n++) begin
                psum_free[n] <= 5'(QUEUE_WORDS);
            end
        end else begin
            for (int o = 0; o < 9; o++) begin
                if (step_take && owner_index == 4'(o)) begin
                    group_sent[o] <= group_sent[o] + 1'b1;
                end
            end
            for (int n = 0; n < 8; n++) begin
                if (step_take && !owner_local && owner_port == 3'(n)) begin
                    psum_free[n] <= psum_free[n] - 5'(GROUP_WORDS) + 5'(psum_pop_pulse[n]);
                end else begin
                    psum_free[n] <= psum_free[n] + 5'(psum_pop_pulse[n]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step_take) begin
            result_local <= owner_local;
            result_port <= owner_port;
            result_group <= group_sent[owner_index][4:0];
        end
    end

    // Read the chunk's activation words at its first columns
    logic [2:0] read_bank;
    logic [1:0] read_word;
    logic [7:0] read_enable;

    always_comb begin
        read_enable = '0;
        if (AW == 8) begin
            read_bank = {chunk[4:3], chunk[0]};
            read_word = chunk[2:1];
            read_enable[read_bank] = 1'b1;
        end else if (AW == 16) begin
            read_bank = {chunk[3:2], 1'b0};
            read_word = chunk[1:0];
            read_enable[read_bank] = 1'b1;
            read_enable[read_bank + 3'd1] = 1'b1;
        end else begin
            read_bank = {chunk[2:1], 1'b0};
            read_word = {chunk[0], col[0]};
            read_enable[read_bank] = 1'b1;
            read_enable[read_bank + 3'd1] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            act_rd_en <= '0;
        end else begin
            act_rd_en <= (go && col < 4'(READS)) ? read_enable : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        act_rd_addr <= {slot_ptr, read_word};
    end

    // Carry each step down to the array
    logic       stage_valid [1:ARRAY_DELAY];
    logic [4:0] stage_chunk [1:ARRAY_DELAY];
    logic [3:0] stage_col [1:ARRAY_DELAY];
    logic       stage_tile [1:ARRAY_DELAY];
    logic       stage_pair [1:ARRAY_DELAY];

    logic       stage_valid_next [1:ARRAY_DELAY];

    always_comb begin
        stage_valid_next[1] = go;
        for (int s = 2; s <= ARRAY_DELAY; s++) begin
            stage_valid_next[s] = stage_valid[s-1];
        end
        if (!rst_n || flush) begin
            for (int s = 1; s <= ARRAY_DELAY; s++) begin
                stage_valid_next[s] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 1; s <= ARRAY_DELAY; s++) begin
            stage_valid[s] <= stage_valid_next[s];
        end
    end

    always_ff @(posedge clk) begin
        stage_chunk[1] <= chunk;
        stage_col[1] <= col;
        stage_tile[1] <= tile;
        stage_pair[1] <= sweep_pair;
        for (int s = 2; s <= ARRAY_DELAY; s++) begin
            stage_chunk[s] <= stage_chunk[s-1];
            stage_col[s] <= stage_col[s-1];
            stage_tile[s] <= stage_tile[s-1];
            stage_pair[s] <= stage_pair[s-1];
        end
    end

    // Keep the weight pair busy until its last step has reached the array
    logic       in_flight_next;
    logic       last_pair_next;
    logic       last_pair;
    logic       sweep_pair_next;
    logic       queued_pair_next;
    logic [1:0] pair_busy_next;

    always_comb begin
        in_flight_next = 1'b0;
        for (int s = 1; s <= ARRAY_DELAY; s++) begin
            in_flight_next = in_flight_next | stage_valid_next[s];
        end
    end

    assign last_pair_next = go ? sweep_pair : last_pair;

    always_ff @(posedge clk) begin
        last_pair <= last_pair_next;
    end

    // Register the busy flags from the next state of the queue and the pipeline, because they
    // reach s_axis_tready through the decoder in the same cycle
    assign sweep_pair_next = queue_pair_next[queue_head_next];
    assign queued_pair_next = queue_pair_next[!queue_head_next];

    always_comb begin
        pair_busy_next = '0;
        if (sweep_count_next != 2'd0) begin
            pair_busy_next[sweep_pair_next] = 1'b1;
        end
        if (sweep_count_next == 2'd2) begin
            pair_busy_next[queued_pair_next] = 1'b1;
        end
        if (in_flight_next) begin
            pair_busy_next[last_pair_next] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        pair_busy <= pair_busy_next;
    end

    // Read the weight rows three cycles ahead of the array
    logic [4:0] weight_chunk;
    logic [3:0] weight_col;
    logic       weight_tile;
    logic       weight_pair;

    assign weight_chunk = stage_chunk[WEIGHT_DELAY];
    assign weight_col = stage_col[WEIGHT_DELAY];
    assign weight_tile = stage_tile[WEIGHT_DELAY];
    assign weight_pair = stage_pair[WEIGHT_DELAY];

    always_comb begin
        weight_rd_en = '0;
        if (AW == 8) begin
            weight_rd_row = {weight_tile, weight_chunk[4:2], weight_col};
            weight_rd_en[{weight_pair, weight_chunk[1]}] = stage_valid[WEIGHT_DELAY];
        end else if (AW == 16) begin
            weight_rd_row = {weight_tile, weight_chunk[3:1], weight_col};
            weight_rd_en[{weight_pair, weight_chunk[0]}] = stage_valid[WEIGHT_DELAY];
        end else begin
            weight_rd_row = {weight_tile, weight_chunk[2:0], weight_col};
            weight_rd_en[{weight_pair, 1'b0}] = stage_valid[WEIGHT_DELAY];
            weight_rd_en[{weight_pair, 1'b1}] = stage_valid[WEIGHT_DELAY];
        end
    end

    // Capture the activation words of a chunk and hold them for its 16 columns
    logic [63:0]   even_word;
    logic [63:0]   odd_word;
    logic [AW*8-1:0] act_hold;

    always_ff @(posedge clk) begin
        even_word <= act_even;
        odd_word <= act_odd;
    end

    if (AW == 32) begin : g_stage_first_read
        logic [127:0] first_read;

        always_ff @(posedge clk) begin
            if (stage_valid[ACT_LOAD] && stage_col[ACT_LOAD] == 4'd0) begin
                first_read <= {odd_word, even_word};
            end
            if (stage_valid[ACT_LOAD+1] && stage_col[ACT_LOAD+1] == 4'd0) begin
                act_hold <= {odd_word, even_word, first_read};
            end
        end
    end else if (AW == 16) begin : g_load_pair
        always_ff @(posedge clk) begin
            if (stage_valid[ACT_LOAD] && stage_col[ACT_LOAD] == 4'd0) begin
                act_hold <= {odd_word, even_word};
            end
        end
    end else begin : g_load_word
        always_ff @(posedge clk) begin
            if (stage_valid[ACT_LOAD] && stage_col[ACT_LOAD] == 4'd0) begin
                act_hold <= stage_chunk[ACT_LOAD][0] ? odd_word : even_word;
            end
        end
    end

    // Present the step to the array
    logic [4:0] array_chunk;
    logic       array_pair;

    assign array_chunk = stage_chunk[ARRAY_DELAY];
    assign array_pair = stage_pair[ARRAY_DELAY];
    assign array_valid = stage_valid[ARRAY_DELAY];
    assign array_col = stage_col[ARRAY_DELAY];
    assign array_first = array_chunk == 5'd0;
    assign array_last = array_chunk == LAST;
    assign array_act = act_hold;

    if (AW == 8) begin : g_weight_half
        logic [127:0] weight_row;

        assign weight_row = weight_rd_data[{array_pair, array_chunk[1]}];
        assign array_wgt = array_chunk[0] ? weight_row[127:64] : weight_row[63:0];
    end else if (AW == 16) begin : g_weight_row
        assign array_wgt = weight_rd_data[{array_pair, array_chunk[0]}];
    end else begin : g_weight_both
        assign array_wgt = {weight_rd_data[{array_pair, 1'b1}], weight_rd_data[{array_pair, 1'b0}]};
    end

    // Collect the 16 column sums as eight words
    logic [63:0] result_word [8];
    logic        result_full;
    logic        emit_done;

    always_ff @(posedge clk) begin
        if (result_valid && result_pending) begin
            if (result_col[0]) begin
                result_word[result_col[3:1]][63:32] <= result_sum;
            end else begin
                result_word[result_col[3:1]][31:0] <= result_sum;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            result_pending <= 1'b0;
            result_full <= 1'b0;
        end else begin
            if (step_take) begin
                result_pending <= 1'b1;
            end else if (emit_done) begin
                result_pending <= 1'b0;
            end
            if (result_valid && result_pending && result_col == 4'd15) begin
                result_full <= 1'b1;
            end else if (emit_done) begin
                result_full <= 1'b0;
            end
        end
    end

    // Send a remote result as six word pairs on the egress buses
    logic [2:0]  emit_step;
    logic [2:0]  emit_step_next;
    logic [63:0] header [3];

    for (genvar f = 0; f < 3; f++) begin : g_header
        assign header[f] = {32'd0, 2'b10, (f == 2) ? 2'd2 : 2'd3, result_group, 3'(3 * f), 20'd0};
    end

    always_comb begin
        emit_step_next = emit_step;
        if (!rst_n || flush) begin
            emit_step_next = '0;
        end else if (result_valid && result_pending && result_col == 4'd15 && !result_local) begin
            emit_step_next = 3'd1;
        end else if (emit_step != 3'd0) begin
            emit_step_next = (emit_step == 3'd6) ? 3'd0 : emit_step + 1'b1;
        end
    end

    // Register the bus turn from the next step, because it reaches s_axis_tready in the same cycle
    always_ff @(posedge clk) begin
        emit_step <= emit_step_next;
        seq_turn <= emit_step_next != 3'd0;
    end

    assign bus_port = result_port;
    assign bus_two = emit_step != 3'd6;
    assign bus_first_a = emit_step[0];

    always_comb begin
        case (emit_step)
            3'd1: begin
                bus_data_a = header[0];
                bus_data_b = result_word[0];
            end
            3'd2: begin
                bus_data_a = result_word[1];
                bus_data_b = result_word[2];
            end
            3'd3: begin
                bus_data_a = header[1];
                bus_data_b = result_word[3];
            end
            3'd4: begin
                bus_data_a = result_word[4];
                bus_data_b = result_word[5];
            end
            3'd5: begin
                bus_data_a = header[2];
                bus_data_b = result_word[6];
            end
            default: begin
                bus_data_a = result_word[7];
                bus_data_b = 64'd0;
            end
        endcase
    end

    // Send a local result to the crossbar as three flits
    logic [1:0] local_flit;
    logic [1:0] local_left;
    logic [1:0] local_left_next;
    logic [2:0] local_word;
    logic       local_pop;
    logic       local_end;

    assign local_head_count = (local_flit == 2'd2) ? 2'd2 : 2'd3;
    assign local_pop = local_grant || local_left != 2'd0;
    assign local_end = local_left == 2'd1 && local_flit == 2'd2;
    assign emit_done = (emit_step == 3'd6) || local_end;

    always_comb begin
        local_left_next = local_left;
        if (local_grant) begin
            local_left_next = local_head_count;
        end else if (local_left != 2'd0) begin
            local_left_next = local_left - 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            local_flit <= '0;
            local_left <= '0;
            local_word <= '0;
            local_avail <= 1'b0;
            local_valid <= 1'b0;
            local_first <= 1'b0;
            local_data <= '0;
        end else begin
            local_left <= local_left_next;
            local_valid <= local_pop;
            local_first <= local_grant;
            local_avail <= result_full && result_local && !local_grant && !local_pop && local_left_next == 2'd0 && !local_end;
            if (local_grant) begin
                local_data <= header[local_flit];
            end else if (local_left != 2'd0) begin
                local_data <= result_word[local_word];
                local_word <= local_word + 1'b1;
                if (local_left == 2'd1) begin
                    local_flit <= (local_flit == 2'd2) ? 2'd0 : local_flit + 1'b1;
                end
            end else begin
                local_data <= '0;
            end
        end
    end

    // Watch for a slot or a group that waits too long
    logic [31:0] slot_wait;
    logic [31:0] group_wait;
    logic [5:0]  rel_previous;
    logic        slot_blocked;

    assign slot_blocked = sweep_count != 2'd0 && !go;

    always_ff @(posedge clk) begin
        rel_previous <= local_group_rel;
        if (!rst_n || flush || !slot_blocked) begin
            slot_wait <= '0;
        end else if (slot_wait != 32'hFFFF_FFFF) begin
            slot_wait <= slot_wait + 1'b1;
        end
        if (!rst_n || flush || !reduce_waiting || local_group_rel != rel_previous) begin
            group_wait <= '0;
        end else if (group_wait != 32'hFFFF_FFFF) begin
            group_wait <= group_wait + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            stalled <= 1'b0;
        end else begin
            stalled <= slot_wait > watchdog || group_wait > watchdog;
        end
    end

endmodule
