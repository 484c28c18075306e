// Lane reset handshake
module lane_reset (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic lane_reset_bit,
    input  logic lane_clk,
    output logic lane_rst_n,
    output logic acknowledged
);

    logic request_n;
    logic lane_running;
    logic entered;

    // Bring the lane domain's reset state back into core_clk
    sync_cell #(
        .WIDTH      (1),
        .RESET_VALUE(1'b1)
    ) u_state_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (lane_rst_n),
        .q    (lane_running)
    );

    // Hold the request until the lane is seen in reset, so that a lane without a clock never acknowledges
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_n    <= 1'b0;
            entered      <= 1'b0;
            acknowledged <= 1'b0;
        end else if (lane_reset_bit) begin
            request_n    <= 1'b0;
            entered      <= !lane_running;
            acknowledged <= 1'b0;
        end else begin
            request_n    <= entered || !lane_running;
            entered      <= entered || !lane_running;
            acknowledged <= entered && request_n && lane_running;
        end
    end

    // Release the lane domain on its own clock
    reset_sync u_lane_reset_sync (
        .clk            (lane_clk),
        .reset_request_n(request_n),
        .rst_n          (lane_rst_n)
    );

endmodule
