// Port ingress
module port_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,

    input  logic [63:0] ing_data,
    input  logic        ing_valid,
    input  logic        ing_first,
    input  logic        ing_class,
    output logic [1:0]  ing_ready,

    output logic        act_wr_en,
    output logic [6:0]  act_wr_addr,
    output logic [63:0] act_wr_data,

    input  logic        grant,
    output logic        avail,
    output logic [1:0]  head_count,
    output logic        out_valid,
    output logic        out_first,
    output logic [63:0] out_data
);

    // Hold one PSUM flit for the crossbar. The partition's RX buffer holds the next ones, and a peer
    // sends at most one group (three flits) per 256 cycles at ARRAY_WIDTH = 16.
    localparam int PSUM_DEPTH = 4;

    logic       act_move;
    logic       psum_move;
    logic [6:0] act_next_addr;
    logic [$clog2(PSUM_DEPTH):0] psum_count;
    logic [$clog2(PSUM_DEPTH):0] psum_count_next;
    logic       psum_pop_unused;

    assign act_move = ing_valid && !ing_class && ing_ready[0];
    assign psum_move = ing_valid && ing_class && ing_ready[1];

    // Write ACT payload words to the reorder bank
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            act_wr_en <= 1'b0;
            act_wr_addr <= '0;
            act_wr_data <= '0;
            act_next_addr <= '0;
        end else begin
            act_wr_en <= act_move && !ing_first && !flush;
            act_wr_data <= ing_data;
            if (act_move && ing_first) begin
                act_next_addr <= ing_data[26:20];
            end else if (act_move) begin
                act_wr_addr <= act_next_addr;
                act_next_addr <= act_next_addr + 1'b1;
            end
        end
    end

    // Queue PSUM flits for the crossbar
    psum_queue #(.DEPTH(PSUM_DEPTH)) u_psum_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .flush     (flush),
        .push      (psum_move),
        .push_first(ing_first),
        .push_data (ing_data),
        .count     (psum_count),
        .grant     (grant),
        .avail     (avail),
        .head_count(head_count),
        .pop_pulse (psum_pop_unused),
        .out_valid (out_valid),
        .out_first (out_first),
        .out_data  (out_data)
    );

    // Take ready from the occupancy bound, so that it stays a flop output
    assign psum_count_next = psum_count + ($clog2(PSUM_DEPTH)+1)'(psum_move);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ing_ready <= 2'b00;
        end else begin
            ing_ready[0] <= 1'b1;
            ing_ready[1] <= !flush && psum_count_next < ($clog2(PSUM_DEPTH)+1)'(PSUM_DEPTH);
        end
    end

endmodule
