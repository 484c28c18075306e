// Flit queue
module flit_queue #(
    parameter int DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        push,
    input  logic        push_first,
    input  logic [63:0] push_data,
    input  logic        pop,
    output logic [63:0] head_data,
    output logic        has_flit,
    output logic [$clog2(DEPTH):0] count
);

    logic [64:0] head_word;
    logic [1:0]  in_left;
    logic [7:0]  complete;
    logic        complete_inc;
    logic        complete_dec;

    flop_fifo #(.WIDTH(65), .DEPTH(DEPTH)) u_fifo (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (clear),
        .push     (push),
        .push_data({push_first, push_data}),
        .pop      (pop),
        .head_data(head_word),
        .count    (count)
    );

    assign head_data = head_word[63:0];

    // Count whole flits on the write side
    assign complete_inc = push && ((push_first && push_data[29:28] == 2'd0) || (!push_first && in_left == 2'd1));
    assign complete_dec = pop && head_word[64];

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            in_left <= '0;
            complete <= '0;
        end else begin
            if (push && push_first) begin
                in_left <= push_data[29:28];
            end else if (push && in_left != 2'd0) begin
                in_left <= in_left - 1'b1;
            end
            complete <= complete + 8'(complete_inc) - 8'(complete_dec);
        end
    end

    assign has_flit = complete != 8'd0;

endmodule
