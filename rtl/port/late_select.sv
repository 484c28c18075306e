// Handshake select
module late_select #(
    parameter int WIDTH = 1
) (
    input  logic [1:0]       ready,
    input  logic             ready_class,
    input  logic [WIDTH-1:0] moved,
    input  logic [WIDTH-1:0] held,
    output logic [WIDTH-1:0] value
);

    // Keep this select in its own module, so that synthesis leaves the ready bits one gate from the output
    assign value = ready[ready_class] ? moved : held;

endmodule
