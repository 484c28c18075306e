// RX flit buffer
module rx_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic        write_class,
    input  logic [1:0]  write_word,
    input  logic [63:0] write_data,
    input  logic        commit,
    input  logic        commit_class,
    input  logic        abort,
    input  logic        link_up,
    output logic        act_full,
    output logic        psum_full,
    output logic [4:0]  act_free,
    output logic [4:0]  act_freed,
    output logic [2:0]  psum_free,
    output logic [2:0]  psum_freed,
    output logic [63:0] ing_data,
    output logic        ing_valid,
    output logic        ing_first,
    output logic        ing_class,
    input  logic [1:0]  ing_ready
);

    // Entries 0 to 15 hold ACT flits, 16 to 19 PSUM flits
    logic [63:0] entry [20][4];
    logic [19:0] entry_enable;
    logic [19:0] entry_clk;
    logic [4:0]  act_speculative;
    logic [4:0]  act_write;
    logic [4:0]  act_load;
    logic [4:0]  act_read;
    logic [2:0]  psum_speculative;
    logic [2:0]  psum_write;
    logic [2:0]  psum_load;
    logic [2:0]  psum_read;
    logic [3:0]  act_entry;
    logic [1:0]  psum_entry;
    logic [4:0]  target;
    logic [1:0]  act_index;
    logic [1:0]  psum_index;
    logic [63:0] act_word;
    logic [63:0] psum_word;
    logic [1:0]  act_count;
    logic [1:0]  psum_count;
    logic        act_available;
    logic        psum_available;
    logic        out_last;
    logic        move;
    logic        hold;
    logic        swap;
    logic        load_out;
    logic        load_class;
    logic        continue_flit;
    logic        last_served;

    // Choose the entry written by the current flit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_speculative  <= '0;
            psum_speculative <= '0;
            act_entry        <= '0;
            psum_entry       <= '0;
        end else if (abort) begin
            act_speculative  <= act_write + {4'd0, commit && !commit_class};
            psum_speculative <= psum_write + {2'd0, commit && commit_class};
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

    // Gate each entry's clock, open only while its flit is written
    for (genvar e = 0; e < 20; e++) begin : g_entry
        assign entry_enable[e] = write_valid && (target == e[4:0]);

        clock_gate u_gate (
            .clk        (clk),
            .rst_n      (rst_n),
            .enable     (entry_enable[e]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk[e])
        );

        for (genvar w = 0; w < 4; w++) begin : g_word
            always_ff @(posedge entry_clk[e]) begin
                if (write_word == w[1:0]) begin
                    entry[e][w] <= write_data;
                end
            end
        end
    end

    // Commit and free pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_write  <= '0;
            psum_write <= '0;
        end else if (commit) begin
            if (commit_class) begin
                psum_write <= psum_write + 3'd1;
            end else begin
                act_write <= act_write + 5'd1;
            end
        end
    end

    assign act_full = ((act_speculative - act_read) == 5'd16);
    assign psum_full = ((psum_speculative - psum_read) == 3'd4);
    assign act_freed = act_read;
    assign psum_freed = psum_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_free  <= 5'd16;
            psum_free <= 3'd4;
        end else begin
            act_free  <= 5'd16 - (act_write - act_read);
            psum_free <= 3'd4 - (psum_write - psum_read);
        end
    end

    // Read the next word of each class
    assign act_available = (act_write != act_load);
    assign psum_available = (psum_write != psum_load);
    assign act_word = entry[{1'b0, act_load[3:0]}][act_index];
    assign psum_word = entry[{3'b100, psum_load[1:0]}][psum_index];
    assign act_count = entry[{1'b0, act_load[3:0]}][0][29:28];
    assign psum_count = entry[{3'b100, psum_load[1:0]}][0][29:28];

    // Output register towards ing_*; a header that waits may give way to the other class
    assign move = ing_valid && ing_ready[ing_class];
    assign hold = ing_valid && !move;
    assign continue_flit = ing_valid && !out_last;
    assign swap = hold && ing_first && (ing_class ? act_available : psum_available);

    always_comb begin
        load_out = 1'b0;
        load_class = 1'b0;
        if (swap) begin
            load_out = 1'b1;
            load_class = !ing_class;
        end else if (!hold && link_up) begin
            if (continue_flit) begin
                load_out = 1'b1;
                load_class = ing_class;
            end else if (act_available && psum_available) begin
                load_out = 1'b1;
                load_class = !last_served;
            end else if (act_available || psum_available) begin
                load_out = 1'b1;
                load_class = psum_available;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ing_valid   <= 1'b0;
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
        end else begin
            if (move && out_last) begin
                if (ing_class) begin
                    psum_read <= psum_read + 3'd1;
                end else begin
                    act_read <= act_read + 5'd1;
                end
            end
            if (swap) begin
                if (ing_class) begin
                    psum_index <= 2'd0;
                end else begin
                    act_index <= 2'd0;
                end
            end
            if (load_out) begin
                ing_valid <= 1'b1;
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
                if (load_class != ing_class || !continue_flit) begin
                    last_served <= load_class;
                end
            end else if (move) begin
                ing_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_out) begin
            ing_data <= load_class ? psum_word : act_word;
        end
    end

endmodule
