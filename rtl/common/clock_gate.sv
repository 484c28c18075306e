// Clock gate
module clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Open the gate during reset so that synchronous resets reach the registers behind it
    logic open;

    assign open = enable | ~rst_n;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK (clk),
        .ENA (open),
        .SE  (test_enable),
        .GCLK(gated_clk)
    );

endmodule
