// TX lane launch flops
module tx_launch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] data,
    input  logic        valid,
    output logic [31:0] pin_data,
    output logic        pin_valid
);

    logic [31:0] data_n;
    logic        valid_n;

    // Hold the complement, because the scan flop has only an inverted output. Its QN then drives the
    // pin with no gate between, and the inverter moves to the D side.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_n  <= '1;
            valid_n <= 1'b1;
        end else begin
            data_n  <= ~data;
            valid_n <= ~valid;
        end
    end

    assign pin_data = ~data_n;
    assign pin_valid = ~valid_n;

endmodule
