// Fixed-point to FP32 conversion
module fixed_to_fp32 #(
    parameter int WIDTH = 41
) (
    input  logic                    clk,
    input  logic signed [WIDTH-1:0] value,
    input  logic                    nan,
    output logic [31:0]             result
);

    // Take the magnitude
    logic signed [WIDTH-1:0] magnitude;
    logic        sign_1;
    logic        nan_1;
    logic [63:0] field_1;

    assign magnitude = value[WIDTH-1] ? -value : value;

    always_ff @(posedge clk) begin
        sign_1 <= value[WIDTH-1];
        nan_1 <= nan;
        field_1 <= {{(64-WIDTH){1'b0}}, magnitude};
    end

    // Normalize the upper shift steps
    logic [63:0] step_32;
    logic [63:0] step_16;
    logic [63:0] step_8;
    logic        sign_2;
    logic        nan_2;
    logic [63:0] field_2;
    logic [2:0]  count_2;

    assign step_32 = (field_1[63:32] == 32'd0) ? {field_1[31:0], 32'd0} : field_1;
    assign step_16 = (step_32[63:48] == 16'd0) ? {step_32[47:0], 16'd0} : step_32;
    assign step_8 = (step_16[63:56] == 8'd0) ? {step_16[55:0], 8'd0} : step_16;

    always_ff @(posedge clk) begin
        sign_2 <= sign_1;
        nan_2 <= nan_1;
        field_2 <= step_8;
        count_2 <= {field_1[63:32] == 32'd0, step_32[63:48] == 16'd0, step_16[63:56] == 8'd0};
    end

    // Normalize the lower shift steps
    logic [63:0] step_4;
    logic [63:0] step_2;
    logic [63:0] step_1;
    logic        sign_3;
    logic        nan_3;
    logic        zero_3;
    logic [63:0] field_3;
    logic [7:0]  exponent_3;

    assign step_4 = (field_2[63:60] == 4'd0) ? {field_2[59:0], 4'd0} : field_2;
    assign step_2 = (step_4[63:62] == 2'd0) ? {step_4[61:0], 2'd0} : step_4;
    assign step_1 = (step_2[63] == 1'b0) ? {step_2[62:0], 1'd0} : step_2;

    // Bit 63 of the field weighs 2^45, so the biased exponent is 172 less the shift
    always_ff @(posedge clk) begin
        sign_3 <= sign_2;
        nan_3 <= nan_2;
        zero_3 <= field_2 == 64'd0;
        field_3 <= step_1;
        exponent_3 <= 8'd172 - {2'd0, count_2, field_2[63:60] == 4'd0, step_4[63:62] == 2'd0, step_2[63] == 1'b0};
    end

    // Round to nearest even
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [24:0] rounded;
    logic [7:0]  exponent;
    logic [22:0] fraction;

    assign guard = field_3[39];
    assign sticky = field_3[38:0] != 39'd0;
    assign round_up = guard & (sticky | field_3[40]);
    assign rounded = {1'b0, field_3[63:40]} + {24'd0, round_up};
    assign exponent = rounded[24] ? exponent_3 + 8'd1 : exponent_3;
    assign fraction = rounded[24] ? 23'd0 : rounded[22:0];

    always_ff @(posedge clk) begin
        if (nan_3) begin
            result <= 32'h7FC0_0000;
        end else if (zero_3) begin
            result <= 32'd0;
        end else begin
            result <= {sign_3, exponent, fraction};
        end
    end

endmodule
