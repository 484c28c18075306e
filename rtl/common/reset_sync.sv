// Reset synchronizer
module reset_sync (
    input  logic clk,
    input  logic reset_request_n,
    output logic rst_n
);

    // The request comes from another domain, so both edges pass two stages
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= reset_request_n;
        stage2 <= stage1;
    end

    assign rst_n = stage2;

endmodule
