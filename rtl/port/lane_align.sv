// Lane alignment
module lane_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        realign,
    input  logic [31:0] head0,
    input  logic        not_empty0,
    input  logic [4:0]  level0,
    input  logic [31:0] head1,
    input  logic        not_empty1,
    input  logic [4:0]  level1,
    output logic        pop0,
    output logic        pop1,
    output logic        aligned,
    output logic [63:0] word,
    output logic        word_valid
);

    // A hunting lane that is behind shows one visible word, or two after a slip of a faster lane
    // clock. The lane ahead shows up to three more for two word periods of skew and one write
    // pointer that its synchronizer takes a cycle late.
    localparam logic [4:0] LEVEL_LIMIT = 5'd4;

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
    logic       crowded0;
    logic       crowded1;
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
    assign lane1_behind = both && align0 && align1 && seq_ahead[3] && (seq_ahead != 4'd8);
    assign lane0_behind = both && align0 && align1 && (seq_ahead != 4'd0) && !lane1_behind;

    // A payload word can look like an ALIGN word, but lane 0 carries at most three such words in a row,
    // because a flit header is never one. A match therefore counts only after four pairs in a row
    // match with consecutive seq values.
    assign next_match = candidate && heads_match && (head0[23:20] == candidate_seq + 4'd1);
    assign confirmed = next_match && (match_count == 2'd3);

    // Pop a crowded lane while hunting, even where the hunt would hold it. A lane held while its
    // FIFO fills keeps each added word until the far end's next idle word. The pop costs the hunt
    // one ALIGN word at most, because the far end repeats them until this end is aligned.
    assign crowded0 = (level0 > LEVEL_LIMIT);
    assign crowded1 = (level1 > LEVEL_LIMIT);

    // Drain both lanes while realigning, so that a lane kept out of reset holds no stale words.
    // While hunting, hold a lane only while its ALIGN word is ahead of the other lane's, and pop
    // it in every other case, the confirming cycle included.
    always_comb begin
        if (hold) begin
            pop0 = not_empty0;
            pop1 = not_empty1;
        end else if (aligned_state || candidate) begin
            pop0 = both;
            pop1 = both;
        end else if (heads_match) begin
            pop0 = 1'b1;
            pop1 = 1'b1;
        end else begin
            pop0 = not_empty0 && (!lane1_behind || crowded0);
            pop1 = not_empty1 && (!lane0_behind || crowded1);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || hold) begin
            aligned_state <= 1'b0;
            candidate     <= 1'b0;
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
            word_ready <= aligned_state && both;
        end
    end

    // Words need no reset because word_valid qualifies them
    always_ff @(posedge clk) begin
        word <= {head1, head0};
    end

endmodule
