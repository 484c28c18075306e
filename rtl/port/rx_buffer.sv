// RX flit buffer
module rx_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        offer_rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic        write_class,
    input  logic [1:0]  write_word,
    input  logic [63:0] write_data,
    input  logic        commit,
    input  logic        commit_class,
    input  logic        drop,
    input  logic        abort,
    input  logic        flush,
    input  logic        link_up,
    input  logic        link_up_next,
    output logic        act_full,
    output logic        psum_full,
    output logic [4:0]  act_freed,
    output logic [4:0]  act_held,
    output logic [2:0]  psum_freed,
    output logic [2:0]  psum_held,
    output logic [63:0] ing_data,
    output logic        ing_valid,
    output logic        ing_first,
    output logic        ing_class,
    input  logic [1:0]  ing_ready
);

    // Entries 0 to 15 hold ACT flits, 16 to 19 PSUM flits, four words each
    logic [80*64-1:0] store;

    logic [4:0]  act_speculative;
    logic [4:0]  act_write;
    logic [4:0]  act_load;
    logic [4:0]  act_read;
    logic [3:0]  act_entry;
    logic [1:0]  act_index;
    logic [2:0]  psum_speculative;
    logic [2:0]  psum_write;
    logic [2:0]  psum_load;
    logic [2:0]  psum_read;
    logic [1:0]  psum_entry;
    logic [1:0]  psum_index;
    logic [4:0]  target;
    logic [4:0]  act_write_next;
    logic [2:0]  psum_write_next;
    logic [6:0]  act_select;
    logic [6:0]  psum_select;
    logic [6:0]  act_header_select;
    logic [6:0]  psum_header_select;
    logic [63:0] act_word;
    logic [63:0] psum_word;
    logic [1:0]  act_count;
    logic [1:0]  psum_count;
    logic        act_available;
    logic        psum_available;
    logic        act_open;
    logic        psum_open;
    logic        out_valid;
    logic        out_last;
    logic        out_valid_next;
    logic        move;
    logic        swap;
    logic        load_out;
    logic        load_class;
    logic        last_served;
    logic        act_done;
    logic        psum_done;
    logic [4:0]  act_dropped;
    logic [2:0]  psum_dropped;

    // Count committed flits, including the one committed in this cycle
    assign act_write_next = act_write + {4'd0, commit && !commit_class};
    assign psum_write_next = psum_write + {2'd0, commit && commit_class};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_write  <= '0;
            psum_write <= '0;
        end else begin
            act_write  <= act_write_next;
            psum_write <= psum_write_next;
        end
    end

    // Choose the entry written by the arriving flit; an aborted flit gives its entry back
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_speculative  <= '0;
            psum_speculative <= '0;
            act_entry        <= '0;
            psum_entry       <= '0;
        end else if (abort || flush) begin
            act_speculative  <= act_write_next;
            psum_speculative <= psum_write_next;
        end else if (write_valid && (write_word == 2'd0)) begin
            if (write_class) begin
                psum_speculative <= psum_speculative + 3'd1;
                psum_entry       <= psum_speculative[1:0];
            end else begin
                act_speculative <= act_speculative + 5'd1;
                act_entry       <= act_speculative[3:0];
            end
        end
    end

    always_comb begin
        if (write_class) begin
            target = (write_word == 2'd0) ? {3'b100, psum_speculative[1:0]} : {3'b100, psum_entry};
        end else begin
            target = (write_word == 2'd0) ? {1'b0, act_speculative[3:0]} : {1'b0, act_entry};
        end
    end

    // Store each word behind its own clock gate
    for (genvar e = 0; e < 20; e++) begin : g_entry
        for (genvar w = 0; w < 4; w++) begin : g_word
            logic        enable;
            logic        gated_clk;
            logic [63:0] value;

            assign enable = write_valid && (target == e[4:0]) && (write_word == w[1:0]);

            clock_gate u_gate (
                .clk        (clk),
                .rst_n      (rst_n),
                .enable     (enable),
                .test_enable(scan_en),
                .gated_clk  (gated_clk)
            );

            // Entries need no reset because the pointers guard them
            always_ff @(posedge gated_clk) begin
                value <= write_data;
            end

            assign store[(4 * e + w) * 64 +: 64] = value;
        end
    end

    // Report occupancy for the ALIGN words and the framer
    assign act_full = ((act_speculative - act_read) == 5'd16);
    assign psum_full = ((psum_speculative - psum_read) == 3'd4);
    assign act_held = act_write - act_read;
    assign psum_held = psum_write - psum_read;

    // Read the next word of each class
    assign act_available = (act_write != act_load);
    assign psum_available = (psum_write != psum_load);
    assign act_open = (act_index != 2'd0);
    assign psum_open = (psum_index != 2'd0);
    assign act_select = {1'b0, act_load[3:0], act_index};
    assign psum_select = {3'b100, psum_load[1:0], psum_index};
    assign act_header_select = {1'b0, act_load[3:0], 2'd0};
    assign psum_header_select = {3'b100, psum_load[1:0], 2'd0};
    assign act_word = store[act_select * 64 +: 64];
    assign psum_word = store[psum_select * 64 +: 64];
    assign act_count = store[act_header_select * 64 + 28 +: 2];
    assign psum_count = store[psum_header_select * 64 + 28 +: 2];

    // Offer words on ing_* only in the link state; a header that waits may give way to the other class
    assign move = ing_valid && ing_ready[ing_class];
    assign swap = ing_valid && !move && ing_first && (ing_class ? act_available : psum_available);
    assign act_done = move && out_last && !ing_class;
    assign psum_done = move && out_last && ing_class;

    always_comb begin
        load_out = 1'b0;
        load_class = 1'b0;
        if (swap) begin
            load_out = 1'b1;
            load_class = !ing_class;
        end else if ((!out_valid || move) && link_up) begin
            if (act_open) begin
                load_out = 1'b1;
                load_class = 1'b0;
            end else if (psum_open) begin
                load_out = 1'b1;
                load_class = 1'b1;
            end else if (act_available && psum_available) begin
                load_out = 1'b1;
                load_class = !last_served;
            end else if (act_available || psum_available) begin
                load_out = 1'b1;
                load_class = psum_available;
            end
        end
    end

    assign out_valid_next = !flush && (load_out || (out_valid && !move));

    // Pointers and the output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            ing_first   <= 1'b0;
            ing_class   <= 1'b0;
            out_last    <= 1'b0;
            last_served <= 1'b1;
            act_index   <= '0;
            psum_index  <= '0;
            act_load    <= '0;
            psum_load   <= '0;
            act_read    <= '0;
            psum_read   <= '0;
        end else if (flush) begin
            // Drop every flit, so that the freed counts advance by the flits dropped
            out_valid  <= 1'b0;
            act_index  <= '0;
            psum_index <= '0;
            act_load   <= act_write_next;
            psum_load  <= psum_write_next;
            act_read   <= act_write_next;
            psum_read  <= psum_write_next;
        end else begin
            out_valid <= out_valid_next;
            if (psum_done) begin
                psum_read <= psum_read + 3'd1;
            end
            if (act_done) begin
                act_read <= act_read + 5'd1;
            end
            if (swap) begin
                if (ing_class) begin
                    psum_index <= 2'd0;
                end else begin
                    act_index <= 2'd0;
                end
            end
            if (load_out) begin
                ing_class <= load_class;
                if (load_class) begin
                    ing_first <= (psum_index == 2'd0);
                    out_last  <= (psum_index == psum_count);
                    if (psum_index == psum_count) begin
                        psum_index <= 2'd0;
                        psum_load  <= psum_load + 3'd1;
                    end else begin
                        psum_index <= psum_index + 2'd1;
                    end
                end else begin
                    ing_first <= (act_index == 2'd0);
                    out_last  <= (act_index == act_count);
                    if (act_index == act_count) begin
                        act_index <= 2'd0;
                        act_load  <= act_load + 5'd1;
                    end else begin
                        act_index <= act_index + 2'd1;
                    end
                end
                if (!(act_open || psum_open) || swap) begin
                    last_served <= load_class;
                end
            end
        end
    end

    // Count the flits that a held port drops on arrival. They count as freed but never take an entry.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_dropped  <= '0;
            psum_dropped <= '0;
        end else if (drop) begin
            if (commit_class) begin
                psum_dropped <= psum_dropped + 3'd1;
            end else begin
                act_dropped <= act_dropped + 5'd1;
            end
        end
    end

    // Report entries read and flits dropped as freed
    assign act_freed = act_read + act_dropped;
    assign psum_freed = psum_read + psum_dropped;

    // Drop ing_valid at the first edge of rst_n, so that nothing is offered while the top is in reset
    always_ff @(posedge clk) begin
        if (!rst_n || !offer_rst_n) begin
            ing_valid <= 1'b0;
        end else begin
            ing_valid <= out_valid_next && link_up_next;
        end
    end

    always_ff @(posedge clk) begin
        if (load_out) begin
            ing_data <= load_class ? psum_word : act_word;
        end
    end

endmodule
