// TX lane launch flops
module tx_launch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] data,
    input  logic        valid,
    output logic [31:0] pin_data,
    output logic        pin_valid
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_data  <= '0;
            pin_valid <= 1'b0;
        end else begin
            pin_data  <= data;
            pin_valid <= valid;
        end
    end

endmodule
