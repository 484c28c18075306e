// Port registers
module port_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_wr,
    input  logic [3:0]  cfg_addr,
    // Only bits 4 and 1:0 of a PCTRL write are defined
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] cfg_rdata,
    output logic [1:0]  lane_reset,
    output logic        retrain_request,
    input  logic [1:0]  link_state,
    input  logic        rx_aligned,
    input  logic [1:0]  lanes_acked,
    input  logic        win_live,
    input  logic        own_flushed,
    input  logic        far_flushed,
    input  logic [4:0]  act_credit,
    input  logic [2:0]  psum_credit,
    input  logic        flit_error,
    input  logic        training_entry
);

    localparam logic [3:0] AddrControl = 4'd0;
    localparam logic [3:0] AddrStatus = 4'd1;
    localparam logic [3:0] AddrCrcErrors = 4'd2;
    localparam logic [3:0] AddrRetrains = 4'd3;

    logic [31:0] crc_errors;
    logic [31:0] retrains;
    logic [31:0] status;
    logic        control_write;
    logic        error_seen;
    logic        entry_seen;

    // Lane resets and the retrain pulse
    assign control_write = cfg_wr && (cfg_addr == AddrControl);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_reset      <= 2'b00;
            retrain_request <= 1'b0;
        end else begin
            retrain_request <= control_write && cfg_wdata[4];
            if (control_write) begin
                lane_reset <= cfg_wdata[1:0];
            end
        end
    end

    // Count errors and retrains one cycle late, so that the framer's decode does not reach the counters' carry chains
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_seen <= 1'b0;
            entry_seen <= 1'b0;
            crc_errors <= '0;
            retrains   <= '0;
        end else begin
            error_seen <= flit_error;
            entry_seen <= training_entry;
            if (error_seen) begin
                crc_errors <= crc_errors + 32'd1;
            end
            if (entry_seen) begin
                retrains <= retrains + 32'd1;
            end
        end
    end

    assign status = {16'd0, psum_credit, act_credit, far_flushed, own_flushed, win_live,
                     lanes_acked, rx_aligned, link_state};

    // Return read data one cycle after the address
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_rdata <= '0;
        end else begin
            case (cfg_addr)
                AddrControl:   cfg_rdata <= {30'd0, lane_reset};
                AddrStatus:    cfg_rdata <= status;
                AddrCrcErrors: cfg_rdata <= crc_errors;
                AddrRetrains:  cfg_rdata <= retrains;
                default:       cfg_rdata <= '0;
            endcase
        end
    end

endmodule
