// Forwarded TX clock
module clock_forward (
    input  logic clk,
    output logic forwarded_clk
);

    // Keep this buffer as its own cell so that the flow can move its tap on the tree
    BUFx4_ASAP7_75t_L u_forward_buffer (
        .A(clk),
        .Y(forwarded_clk)
    );

endmodule
