// RX lane capture
module rx_capture (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [31:0] pin_data,
    input  logic        pin_valid,
    output logic [31:0] data,
    output logic        valid
);

    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            data  <= '0;
            valid <= 1'b0;
        end else begin
            data  <= pin_data;
            valid <= pin_valid;
        end
    end

endmodule
