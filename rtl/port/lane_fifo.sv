// Lane FIFO into core_clk
module lane_fifo (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [31:0] write_data,
    input  logic        write_valid,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        pop,
    output logic [31:0] head,
    output logic        not_empty,
    output logic [4:0]  level
);

    logic [31:0] entry [16];
    logic [4:0]  write_pointer;
    logic [4:0]  write_gray;
    logic [4:0]  read_pointer;
    logic [4:0]  read_gray;
    logic [4:0]  read_gray_lane;
    logic [4:0]  write_gray_core;
    logic [4:0]  write_core;
    logic [4:0]  write_next;
    logic [4:0]  read_next;
    logic        full;

    // Write side on the lane clock
    assign write_next = write_pointer + 5'd1;
    assign full = (write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]});

    always_ff @(posedge lane_clk) begin
        if (!lane_rst_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_valid && !full) begin
            write_pointer <= write_next;
            write_gray    <= write_next ^ (write_next >> 1);
        end
    end

    // Store a word; the entries need no reset because the pointers guard them
    always_ff @(posedge lane_clk) begin
        if (write_valid && !full) begin
            entry[write_pointer[3:0]] <= write_data;
        end
    end

    sync_cell #(.WIDTH(5)) u_read_sync (
        .clk  (lane_clk),
        .rst_n(lane_rst_n),
        .d    (read_gray),
        .q    (read_gray_lane)
    );

    // Read side on core_clk
    sync_cell #(.WIDTH(5)) u_write_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (write_gray),
        .q    (write_gray_core)
    );

    assign read_next = read_pointer + 5'd1;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else if (pop && not_empty) begin
            read_pointer <= read_next;
            read_gray    <= read_next ^ (read_next >> 1);
        end
    end

    assign not_empty = (read_gray != write_gray_core);
    assign head = entry[read_pointer[3:0]];

    // Count the words that the core side can see
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_core
        assign write_core[bit_index] = ^write_gray_core[4:bit_index];
    end

    assign level = write_core - read_pointer;

endmodule
