// Ingress crossbar
module ingress_xbar #(
    parameter int INPUTS = 9
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic [INPUTS-1:0] avail,
    input  logic [1:0]  head_count [INPUTS],
    output logic [INPUTS-1:0] grant,
    input  logic [INPUTS-1:0] in_valid,
    input  logic [INPUTS-1:0] in_first,
    input  logic [63:0] in_data [INPUTS],

    output logic        psum_valid,
    output logic        psum_first,
    output logic [63:0] psum_data,
    input  logic        psum_ready
);

    localparam int SKID_DEPTH = 8;
    localparam int CW = $clog2(SKID_DEPTH) + 1;

    logic [INPUTS-1:0] request;
    logic [INPUTS-1:0] pick;
    logic [3:0]        pick_index;
    logic              pick_found;
    logic [3:0]        last_index;
    logic [1:0]        gap;
    logic [CW-1:0]     reserved;
    logic              take;
    logic              bus_valid;
    logic              bus_first;
    logic [63:0]       bus_data;
    logic              merged_valid;
    logic              merged_first;
    logic [63:0]       merged_data;
    logic [64:0]       skid_head;
    logic [CW-1:0]     skid_count;
    logic              skid_pop;

    // Pick the next input after the last one granted
    assign request = avail & ~grant;

    always_comb begin
        pick = '0;
        pick_index = '0;
        pick_found = 1'b0;
        for (int step = 1; step <= INPUTS; step++) begin
            int candidate;
            candidate = (int'(last_index) + step) % INPUTS;
            if (!pick_found && request[candidate]) begin
                pick_found = 1'b1;
                pick_index = 4'(candidate);
            end
        end
        if (pick_found) begin
            pick[pick_index] = 1'b1;
        end
    end

    // Grant one flit once the skid buffer has room for four words
    assign take = pick_found && gap == 2'd0 && reserved <= CW'(SKID_DEPTH - 4);

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            grant <= '0;
            gap <= '0;
            last_index <= 4'(INPUTS - 1);
            reserved <= '0;
        end else begin
            grant <= take ? pick : '0;
            if (take) begin
                gap <= head_count[pick_index];
                last_index <= pick_index;
            end else if (gap != 2'd0) begin
                gap <= gap - 1'b1;
            end
            reserved <= reserved + (take ? CW'(head_count[pick_index]) + CW'(1) : CW'(0)) - CW'(skid_pop);
        end
    end

    // Merge the and-or bus
    always_comb begin
        bus_valid = 1'b0;
        bus_first = 1'b0;
        bus_data = '0;
        for (int index = 0; index < INPUTS; index++) begin
            bus_valid = bus_valid | in_valid[index];
            bus_first = bus_first | in_first[index];
            bus_data = bus_data | in_data[index];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            merged_valid <= 1'b0;
            merged_first <= 1'b0;
            merged_data <= '0;
        end else begin
            merged_valid <= bus_valid;
            merged_first <= bus_first;
            merged_data <= bus_data;
        end
    end

    // Hold words for the reduction unit's stalls
    flop_fifo #(.WIDTH(65), .DEPTH(SKID_DEPTH)) u_skid (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (flush),
        .push     (merged_valid),
        .push_data({merged_first, merged_data}),
        .pop      (skid_pop),
        .head_data(skid_head),
        .count    (skid_count)
    );

    assign psum_valid = skid_count != '0;
    assign psum_first = skid_head[64];
    assign psum_data = skid_head[63:0];
    assign skid_pop = psum_valid && psum_ready;

endmodule
