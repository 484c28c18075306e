// CRC-32 update step
module crc32 #(
    parameter int WIDTH = 64
) (
    input  logic [31:0]      crc_in,
    input  logic [WIDTH-1:0] data,
    output logic [31:0]      crc_out
);

    // Shift the reflected polynomial once per data bit, bit 0 first
    function automatic logic [31:0] serial(input logic [31:0] state_in, input logic [WIDTH-1:0] data_in);
        logic [31:0] state;
        logic        feedback;
        state = state_in;
        for (int i = 0; i < WIDTH; i++) begin
            feedback = state[0] ^ data_in[i];
            state = {1'b0, state[31:1]};
            if (feedback) begin
                state = state ^ 32'hEDB8_8320;
            end
        end
        return state;
    endfunction

    // Find the state bits that feed output bit
    function automatic logic [31:0] state_mask(input logic [4:0] bit_index);
        logic [31:0] mask;
        for (int i = 0; i < 32; i++) begin
            logic [31:0] result;
            result = serial(32'd1 << i, '0);
            mask[i] = result[bit_index];
        end
        return mask;
    endfunction

    // Find the data bits that feed output bit
    function automatic logic [WIDTH-1:0] data_mask(input logic [4:0] bit_index);
        logic [WIDTH-1:0] mask;
        for (int i = 0; i < WIDTH; i++) begin
            logic [WIDTH-1:0] one_hot;
            logic [31:0]      result;
            one_hot = '0;
            one_hot[i] = 1'b1;
            result = serial(32'd0, one_hot);
            mask[i] = result[bit_index];
        end
        return mask;
    endfunction

    // Each output bit is one balanced XOR of the bits that feed it
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
        localparam logic [31:0] StateMask = state_mask(5'(bit_index));
        localparam logic [WIDTH-1:0] DataMask = data_mask(5'(bit_index));
        assign crc_out[bit_index] = (^(crc_in & StateMask)) ^ (^(data & DataMask));
    end

endmodule
