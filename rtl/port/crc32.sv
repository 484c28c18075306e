// CRC-32 update step
module crc32 #(
    parameter int WIDTH = 64
) (
    input  logic [31:0]      crc_in,
    input  logic [WIDTH-1:0] data,
    output logic [31:0]      crc_out
);

    // Shift the reflected polynomial once per data bit, bit 0 first
    always_comb begin
        logic [31:0] state;
        logic        feedback;
        state = crc_in;
        for (int i = 0; i < WIDTH; i++) begin
            feedback = state[0] ^ data[i];
            state = {1'b0, state[31:1]};
            if (feedback) begin
                state = state ^ 32'hEDB8_8320;
            end
        end
        crc_out = state;
    end

endmodule
