// Lane alignment
module lane_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        realign,
    input  logic [31:0] head0,
    input  logic        not_empty0,
    input  logic [31:0] head1,
    input  logic        not_empty1,
    output logic        pop0,
    output logic        pop1,
    output logic        aligned,
    output logic [63:0] word,
    output logic        word_valid
);

    logic       align0;
    logic       align1;
    logic [3:0] seq_ahead;
    logic       lane0_behind;
    logic       lane1_behind;
    logic       heads_match;
    logic       both;
    logic       candidate;
    logic [3:0] candidate_seq;
    logic       next_match;
    logic [1:0] match_count;
    logic       confirmed;
    logic       waiting0;
    logic       waiting1;
    logic [2:0] wait_count;
    logic       stale;
    logic       hold;
    logic       aligned_state;
    logic       word_ready;

    // Register the realign request, because it arrives late from the framer and the win_flush port.
    // Mask the outputs while it is held, so that the framer sees the words of an immediate realign.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= 1'b1;
        end else begin
            hold <= realign;
        end
    end

    assign aligned = aligned_state && !hold;
    assign word_valid = word_ready && !hold;

    // Recognize ALIGN words at the heads
    assign align0 = (head0[31:24] == 8'h2A);
    assign align1 = (head1[31:24] == 8'h2A);
    assign seq_ahead = head1[23:20] - head0[23:20];
    assign both = not_empty0 && not_empty1;
    assign heads_match = both && align0 && align1 && (seq_ahead == 4'd0);

    // A distance of exactly 8 is ambiguous, so lane 0 is popped then
    assign lane0_behind = both && align0 && align1 && (seq_ahead != 4'd0) && !seq_ahead[3];
    assign lane1_behind = both && align0 && align1 && seq_ahead[3] && (seq_ahead != 4'd8);

    // A payload word can look like an ALIGN word, but lane 0 carries at most three such words in a row,
    // because a flit header is never one. A match therefore counts only after four pairs in a row
    // match with consecutive seq values.
    assign next_match = candidate && heads_match && (head0[23:20] == candidate_seq + 4'd1);
    assign confirmed = next_match && (match_count == 2'd3);

    // A lane that has waited four cycles for an ALIGN word on the other lane holds a stale word
    // (a payload word that looks like an ALIGN word), and is popped before its FIFO overflows
    assign waiting0 = !aligned_state && !candidate && both && align0 && !align1;
    assign waiting1 = !aligned_state && !candidate && both && align1 && !align0;
    assign stale = (wait_count == 3'd4);

    // Drain both lanes while realigning, so that a lane kept out of reset holds no stale words.
    // While hunting, pop a lane whenever the other is empty. A lane that waited there would keep the
    // added delay until the far end sends an idle, and at full rate its FIFO has only one or two
    // words to spare, so it would overflow.
    always_comb begin
        if (hold) begin
            pop0 = not_empty0;
            pop1 = not_empty1;
        end else if (aligned_state) begin
            pop0 = both;
            pop1 = both;
        end else if (candidate) begin
            pop0 = both && !confirmed;
            pop1 = both && !confirmed;
        end else if (heads_match) begin
            pop0 = 1'b1;
            pop1 = 1'b1;
        end else begin
            pop0 = not_empty0 && (!align0 || !not_empty1 || lane0_behind || (seq_ahead == 4'd8 && both && align1) || (waiting0 && stale));
            pop1 = not_empty1 && (!align1 || !not_empty0 || lane1_behind || (waiting1 && stale));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || hold) begin
            aligned_state <= 1'b0;
            candidate     <= 1'b0;
            wait_count    <= '0;
            candidate_seq <= '0;
            match_count   <= '0;
            word_ready    <= 1'b0;
        end else begin
            if (candidate && both && next_match && !confirmed) begin
                candidate_seq <= head0[23:20];
                match_count   <= match_count + 2'd1;
            end else if (candidate && both) begin
                aligned_state <= confirmed;
                candidate     <= 1'b0;
            end else if (!aligned_state && !candidate && heads_match) begin
                candidate     <= 1'b1;
                candidate_seq <= head0[23:20];
                match_count   <= 2'd1;
            end
            if ((waiting0 || waiting1) && !stale) begin
                wait_count <= wait_count + 3'd1;
            end else begin
                wait_count <= '0;
            end
            word_ready <= aligned_state && both;
        end
    end

    // Words need no reset because word_valid qualifies them
    always_ff @(posedge clk) begin
        word <= {head1, head0};
    end

endmodule
