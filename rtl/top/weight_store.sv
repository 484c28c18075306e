// Weight store
module weight_store (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         wr_en,
    input  logic [1:0]   wr_bank,
    input  logic [7:0]   wr_row,
    input  logic [127:0] wr_data,

    input  logic [3:0]   rd_en,
    input  logic [7:0]   rd_row,
    output logic [127:0] rd_data [4]
);

    logic [3:0]   ce;
    logic [3:0]   we;
    logic [7:0]   addr [4];
    logic [127:0] wdata;
    logic [127:0] sram_rdata [4];
    logic [3:0]   rd_issued;
    logic [3:0]   rd_pending;

    // Register every macro input; a write never meets a read of its bank
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ce <= '0;
            we <= '0;
            rd_issued <= '0;
            rd_pending <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                ce[bank] <= rd_en[bank] || (wr_en && wr_bank == 2'(bank));
                we[bank] <= wr_en && wr_bank == 2'(bank);
            end
            rd_issued <= rd_en & ~(wr_en ? (4'b0001 << wr_bank) : 4'b0000);
            rd_pending <= rd_issued;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            addr[bank] <= (wr_en && wr_bank == 2'(bank)) ? wr_row : rd_row;
        end
        wdata <= wr_data;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_sp_256x128 u_sram (
            .clk  (clk),
            .ce   (ce[bank]),
            .we   (we[bank]),
            .addr (addr[bank]),
            .wdata(wdata),
            .rdata(sram_rdata[bank])
        );

        // Register the macro output before any logic
        always_ff @(posedge clk) begin
            if (rd_pending[bank]) begin
                rd_data[bank] <= sram_rdata[bank];
            end
        end
    end

endmodule
