// Reorder bank
module reorder_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        wr_en,
    input  logic [6:0]  wr_addr,
    input  logic [63:0] wr_data,

    input  logic        rd_en,
    input  logic [6:0]  rd_addr,
    output logic [63:0] rd_data,

    input  logic [4:0]  want_slot,
    output logic        want_full,

    input  logic        release_slot,
    output logic [5:0]  slot_rel
);

    logic [127:0] present;
    logic [4:0]   release_ptr;
    logic [63:0]  sram_rdata;
    logic         rd_pending;
    logic         rd_hold;
    logic [63:0]  rd_word;
    logic [3:0]   want_bits;

    sram_1r1w_128x64 u_sram (
        .clk  (clk),
        .ren  (rd_en),
        .raddr(rd_addr),
        .rdata(sram_rdata),
        .wen  (wr_en),
        .waddr(wr_addr),
        .wdata(wr_data)
    );

    // Register the macro output, zero when not selected for the read bus
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_pending <= 1'b0;
            rd_hold <= 1'b0;
            rd_word <= '0;
        end else begin
            rd_pending <= rd_en;
            rd_hold <= rd_pending;
            if (rd_pending) begin
                rd_word <= sram_rdata;
            end
        end
    end

    assign rd_data = rd_hold ? rd_word : 64'd0;

    // Track present words and release slots in ring order
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            present <= '0;
            release_ptr <= '0;
            slot_rel <= '0;
        end else begin
            if (wr_en) begin
                present[wr_addr] <= 1'b1;
            end
            if (release_slot) begin
                present[{release_ptr, 2'b00}] <= 1'b0;
                present[{release_ptr, 2'b01}] <= 1'b0;
                present[{release_ptr, 2'b10}] <= 1'b0;
                present[{release_ptr, 2'b11}] <= 1'b0;
                release_ptr <= release_ptr + 1'b1;
                slot_rel <= slot_rel + 1'b1;
            end
        end
    end

    // Report the slot that the sequencer waits for
    assign want_bits = present[{want_slot, 2'b00} +: 4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            want_full <= 1'b0;
        end else begin
            want_full <= &want_bits;
        end
    end

endmodule
