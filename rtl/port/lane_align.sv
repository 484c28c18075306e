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

    // Recognize ALIGN words at the heads
    assign align0 = (head0[31:24] == 8'h2A);
    assign align1 = (head1[31:24] == 8'h2A);
    assign seq_ahead = head1[23:20] - head0[23:20];
    assign both = not_empty0 && not_empty1;
    assign heads_match = both && align0 && align1 && (seq_ahead == 4'd0);

    // A distance of exactly 8 is ambiguous, so lane 0 is popped then
    assign lane0_behind = both && align0 && align1 && (seq_ahead != 4'd0) && !seq_ahead[3];
    assign lane1_behind = both && align0 && align1 && seq_ahead[3] && (seq_ahead != 4'd8);

    // Pop each lane alone until the heads match, then together
    always_comb begin
        if (aligned) begin
            pop0 = both;
            pop1 = both;
        end else begin
            pop0 = not_empty0 && (!align0 || lane0_behind || (seq_ahead == 4'd8 && both && align1));
            pop1 = not_empty1 && (!align1 || lane1_behind);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || realign) begin
            aligned    <= 1'b0;
            word_valid <= 1'b0;
            word       <= '0;
        end else begin
            if (heads_match) begin
                aligned <= 1'b1;
            end
            word_valid <= aligned && both;
            word       <= {head1, head0};
        end
    end

endmodule
