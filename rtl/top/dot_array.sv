// FP8 dot-product array
module dot_array #(
    parameter int ARRAY_WIDTH = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     in_valid,
    input  logic [ARRAY_WIDTH*8-1:0] in_act,
    input  logic [ARRAY_WIDTH*8-1:0] in_wgt,
    input  logic [3:0]               in_col,
    input  logic                     in_first,
    input  logic                     in_last,
    output logic                     out_valid,
    output logic [3:0]               out_col,
    output logic [31:0]              out_sum
);

    // Input register, two product stages, one stage for each tree level,
    // four conversion stages and three adder stages
    localparam int LEVELS = (ARRAY_WIDTH == 32) ? 5 : ((ARRAY_WIDTH == 16) ? 4 : 3);
    localparam int SUM_WIDTH = 37 + LEVELS;
    localparam int TREE_DONE = 3 + LEVELS;
    localparam int CHUNK_DONE = TREE_DONE + 4;
    localparam int LATENCY = CHUNK_DONE + 3;

    // Register the inputs
    logic [ARRAY_WIDTH*8-1:0] act;
    logic [ARRAY_WIDTH*8-1:0] wgt;

    always_ff @(posedge clk) begin
        act <= in_act;
        wgt <= in_wgt;
    end

    // Carry the column controls beside the data
    logic       valid_stage [1:LATENCY];
    logic [3:0] col_stage [1:LATENCY];
    logic       first_stage [1:LATENCY];
    logic       last_stage [1:LATENCY];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 1; s <= LATENCY; s++) begin
                valid_stage[s] <= 1'b0;
            end
        end else begin
            valid_stage[1] <= in_valid;
            for (int s = 2; s <= LATENCY; s++) begin
                valid_stage[s] <= valid_stage[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        col_stage[1] <= in_col;
        first_stage[1] <= in_first;
        last_stage[1] <= in_last;
        for (int s = 2; s <= LATENCY; s++) begin
            col_stage[s] <= col_stage[s-1];
            first_stage[s] <= first_stage[s-1];
            last_stage[s] <= last_stage[s-1];
        end
    end

    // Form the exact products
    logic signed [36:0] product [ARRAY_WIDTH];
    logic [ARRAY_WIDTH-1:0] product_nan;

    for (genvar i = 0; i < ARRAY_WIDTH; i++) begin : g_product
        fp8_product u_product (
            .clk    (clk),
            .act    (act[8*i+7:8*i]),
            .wgt    (wgt[8*i+7:8*i]),
            .product(product[i]),
            .nan    (product_nan[i])
        );
    end

    // Sum the products exactly, one tree level a stage
    logic signed [SUM_WIDTH-1:0] tree_input [2*ARRAY_WIDTH];
    logic signed [SUM_WIDTH-1:0] tree_node [1:ARRAY_WIDTH-1];

    always_comb begin
        tree_input[0] = '0;
        for (int n = 1; n < ARRAY_WIDTH; n++) begin
            tree_input[n] = tree_node[n];
        end
        for (int i = 0; i < ARRAY_WIDTH; i++) begin
            tree_input[ARRAY_WIDTH+i] = SUM_WIDTH'(product[i]);
        end
    end

    always_ff @(posedge clk) begin
        for (int n = 1; n < ARRAY_WIDTH; n++) begin
            tree_node[n] <= tree_input[2*n] + tree_input[2*n+1];
        end
    end

    // Carry the chunk's NaN flag beside the tree
    logic nan_stage [4:TREE_DONE];

    always_ff @(posedge clk) begin
        nan_stage[4] <= product_nan != '0;
        for (int s = 5; s <= TREE_DONE; s++) begin
            nan_stage[s] <= nan_stage[s-1];
        end
    end

    // Round the chunk sum once to FP32
    logic [31:0] chunk_sum;

    fixed_to_fp32 #(
        .WIDTH(SUM_WIDTH)
    ) u_round (
        .clk   (clk),
        .value (tree_node[1]),
        .nan   (nan_stage[TREE_DONE]),
        .result(chunk_sum)
    );

    // Add the chunk sum to its column's accumulator, which starts at +0
    logic [31:0] accumulator [16];
    logic [31:0] previous;
    logic [31:0] total;

    // Read the accumulator a stage early, because a column was last written 12 or more cycles
    // before its next chunk sum arrives
    always_ff @(posedge clk) begin
        previous <= first_stage[CHUNK_DONE-1] ? 32'd0 : accumulator[col_stage[CHUNK_DONE-1]];
    end

    fp32_add u_accumulate (
        .clk(clk),
        .a  (previous),
        .b  (chunk_sum),
        .sum(total)
    );

    // A column's next addend comes 16 cycles later, after the adder's three stages
    always_ff @(posedge clk) begin
        if (valid_stage[LATENCY]) begin
            accumulator[col_stage[LATENCY]] <= total;
        end
    end

    // Emit the column sum after the last chunk
    assign out_valid = valid_stage[LATENCY] & last_stage[LATENCY];
    assign out_col = col_stage[LATENCY];
    assign out_sum = total;

endmodule
