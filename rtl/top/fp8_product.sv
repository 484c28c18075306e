// FP8 E4M3 exact product
module fp8_product (
    input  logic               clk,
    input  logic [7:0]         act,
    input  logic [7:0]         wgt,
    output logic signed [36:0] product,
    output logic               nan
);

    // Decode both operands into significand and left shift
    logic       act_normal;
    logic       wgt_normal;
    logic [3:0] act_significand;
    logic [3:0] wgt_significand;
    logic [3:0] act_shift;
    logic [3:0] wgt_shift;

    assign act_normal = act[6:3] != 4'd0;
    assign wgt_normal = wgt[6:3] != 4'd0;
    assign act_significand = {act_normal, act[2:0]};
    assign wgt_significand = {wgt_normal, wgt[2:0]};
    assign act_shift = act_normal ? act[6:3] - 4'd1 : 4'd0;
    assign wgt_shift = wgt_normal ? wgt[6:3] - 4'd1 : 4'd0;

    // Multiply the significands
    logic [7:0] magnitude;
    logic [4:0] shift;
    logic       sign;
    logic       nan_stage;

    always_ff @(posedge clk) begin
        magnitude <= act_significand * wgt_significand;
        shift <= {1'b0, act_shift} + {1'b0, wgt_shift};
        sign <= act[7] ^ wgt[7];
        nan_stage <= (act[6:0] == 7'h7F) | (wgt[6:0] == 7'h7F);
    end

    // Apply the sign, then the scale, in units of 2^-18
    logic signed [8:0]  signed_magnitude;
    logic signed [36:0] extended;

    assign signed_magnitude = sign ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    assign extended = {{28{signed_magnitude[8]}}, signed_magnitude};

    always_ff @(posedge clk) begin
        product <= extended << shift;
        nan <= nan_stage;
    end

endmodule
