// Echinus-A2A top
module echinus_a2a #(
    parameter int ARRAY_WIDTH = 8
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic         p0_rx0_lclk,
    input  logic [31:0]  p0_rx0_data,
    input  logic         p0_rx0_valid,
    output logic         p0_tx0_fclk,
    output logic [31:0]  p0_tx0_data,
    output logic         p0_tx0_valid,
    input  logic         p0_rx1_lclk,
    input  logic [31:0]  p0_rx1_data,
    input  logic         p0_rx1_valid,
    output logic         p0_tx1_fclk,
    output logic [31:0]  p0_tx1_data,
    output logic         p0_tx1_valid,

    input  logic         p1_rx0_lclk,
    input  logic [31:0]  p1_rx0_data,
    input  logic         p1_rx0_valid,
    output logic         p1_tx0_fclk,
    output logic [31:0]  p1_tx0_data,
    output logic         p1_tx0_valid,
    input  logic         p1_rx1_lclk,
    input  logic [31:0]  p1_rx1_data,
    input  logic         p1_rx1_valid,
    output logic         p1_tx1_fclk,
    output logic [31:0]  p1_tx1_data,
    output logic         p1_tx1_valid,

    input  logic         p2_rx0_lclk,
    input  logic [31:0]  p2_rx0_data,
    input  logic         p2_rx0_valid,
    output logic         p2_tx0_fclk,
    output logic [31:0]  p2_tx0_data,
    output logic         p2_tx0_valid,
    input  logic         p2_rx1_lclk,
    input  logic [31:0]  p2_rx1_data,
    input  logic         p2_rx1_valid,
    output logic         p2_tx1_fclk,
    output logic [31:0]  p2_tx1_data,
    output logic         p2_tx1_valid,

    input  logic         p3_rx0_lclk,
    input  logic [31:0]  p3_rx0_data,
    input  logic         p3_rx0_valid,
    output logic         p3_tx0_fclk,
    output logic [31:0]  p3_tx0_data,
    output logic         p3_tx0_valid,
    input  logic         p3_rx1_lclk,
    input  logic [31:0]  p3_rx1_data,
    input  logic         p3_rx1_valid,
    output logic         p3_tx1_fclk,
    output logic [31:0]  p3_tx1_data,
    output logic         p3_tx1_valid,

    input  logic         p4_rx0_lclk,
    input  logic [31:0]  p4_rx0_data,
    input  logic         p4_rx0_valid,
    output logic         p4_tx0_fclk,
    output logic [31:0]  p4_tx0_data,
    output logic         p4_tx0_valid,
    input  logic         p4_rx1_lclk,
    input  logic [31:0]  p4_rx1_data,
    input  logic         p4_rx1_valid,
    output logic         p4_tx1_fclk,
    output logic [31:0]  p4_tx1_data,
    output logic         p4_tx1_valid,

    input  logic         p5_rx0_lclk,
    input  logic [31:0]  p5_rx0_data,
    input  logic         p5_rx0_valid,
    output logic         p5_tx0_fclk,
    output logic [31:0]  p5_tx0_data,
    output logic         p5_tx0_valid,
    input  logic         p5_rx1_lclk,
    input  logic [31:0]  p5_rx1_data,
    input  logic         p5_rx1_valid,
    output logic         p5_tx1_fclk,
    output logic [31:0]  p5_tx1_data,
    output logic         p5_tx1_valid,

    input  logic         p6_rx0_lclk,
    input  logic [31:0]  p6_rx0_data,
    input  logic         p6_rx0_valid,
    output logic         p6_tx0_fclk,
    output logic [31:0]  p6_tx0_data,
    output logic         p6_tx0_valid,
    input  logic         p6_rx1_lclk,
    input  logic [31:0]  p6_rx1_data,
    input  logic         p6_rx1_valid,
    output logic         p6_tx1_fclk,
    output logic [31:0]  p6_tx1_data,
    output logic         p6_tx1_valid,

    input  logic         p7_rx0_lclk,
    input  logic [31:0]  p7_rx0_data,
    input  logic         p7_rx0_valid,
    output logic         p7_tx0_fclk,
    output logic [31:0]  p7_tx0_data,
    output logic         p7_tx0_valid,
    input  logic         p7_rx1_lclk,
    input  logic [31:0]  p7_rx1_data,
    input  logic         p7_rx1_valid,
    output logic         p7_tx1_fclk,
    output logic [31:0]  p7_tx1_data,
    output logic         p7_tx1_valid,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic         s_axis_tlast,
    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast
);

    // Select the core clock root
    logic clk;

    clock_mux u_core_clock_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (clk)
    );

    // Register the reset at the input, one copy for each port column and three for the centre.
    // Its budget leaves too little of the cycle for a fanout to every flop, so the device enters
    // and leaves reset one cycle after rst_n. The copies sit in modules of their own, so that
    // synthesis keeps them apart.
    logic reset_n;
    logic array_reset_n;
    logic reduce_reset_n;
    logic column_reset_n [8];

    reset_copy u_reset_host (
        .clk    (clk),
        .rst_n  (rst_n),
        .reset_n(reset_n)
    );

    reset_copy u_reset_array (
        .clk    (clk),
        .rst_n  (rst_n),
        .reset_n(array_reset_n)
    );

    reset_copy u_reset_reduce (
        .clk    (clk),
        .rst_n  (rst_n),
        .reset_n(reduce_reset_n)
    );

    for (genvar n = 0; n < 8; n++) begin : g_reset
        reset_copy u_reset_column (
            .clk    (clk),
            .rst_n  (rst_n),
            .reset_n(column_reset_n[n])
        );
    end

    // Partition-side signals, one entry for each port
    logic [63:0] ing_data [8];
    logic        ing_valid [8];
    logic        ing_first [8];
    logic        ing_class [8];
    logic [1:0]  ing_ready [8];
    logic [63:0] egr_data [8];
    logic        egr_valid [8];
    logic        egr_first [8];
    logic        egr_class [8];
    logic [1:0]  egr_ready [8];
    logic [5:0]  win_slot_rel [8];
    logic [5:0]  win_peer_slot_rel [8];
    logic [5:0]  win_peer_group_rel [8];
    logic [7:0]  win_live;
    logic [7:0]  peer_live;
    logic        credit_hold;
    logic [7:0]  cfg_wr;
    logic [3:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic [31:0] cfg_rdata [8];
    logic [3:0]  chain [9];
    logic [5:0]  group_rel;
    logic        flush;

    // Chain the partitions on chains 0 to 3. Chains 4 to 7 pass straight through until the flow stitches the top's own flops into them.
    assign chain[0] = scan_in[3:0];
    assign scan_out[3:0] = chain[8];
    assign scan_out[7:4] = scan_in[7:4];

    // Link partitions
    // Each partition takes its scan clock from the muxed root with its core clock, so that in shift
    // mode its registers are clocked through the same balanced trunk as the top's own.
    a2a_port u_port0 (
        .core_clk          (clk),
        .rst_n             (column_reset_n[0]),
        .scan_clk          (clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[0]),
        .scan_out          (chain[1]),
        .rx0_lclk          (p0_rx0_lclk),
        .rx0_data          (p0_rx0_data),
        .rx0_valid         (p0_rx0_valid),
        .rx1_lclk          (p0_rx1_lclk),
        .rx1_data          (p0_rx1_data),
        .rx1_valid         (p0_rx1_valid),
        .tx0_fclk          (p0_tx0_fclk),
        .tx0_data          (p0_tx0_data),
        .tx0_valid         (p0_tx0_valid),
        .tx1_fclk          (p0_tx1_fclk),
        .tx1_data          (p0_tx1_data),
        .tx1_valid         (p0_tx1_valid),
        .ing_data          (ing_data[0]),
        .ing_valid         (ing_valid[0]),
        .ing_first         (ing_first[0]),
        .ing_class         (ing_class[0]),
        .ing_ready         (ing_ready[0]),
        .egr_data          (egr_data[0]),
        .egr_valid         (egr_valid[0]),
        .egr_first         (egr_first[0]),
        .egr_class         (egr_class[0]),
        .egr_ready         (egr_ready[0]),
        .win_slot_rel      (win_slot_rel[0]),
        .win_group_rel     (group_rel),
        .win_flush         (flush),
        .win_peer_slot_rel (win_peer_slot_rel[0]),
        .win_peer_group_rel(win_peer_group_rel[0]),
        .win_live          (win_live[0]),
        .cfg_wr            (cfg_wr[0]),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata[0])
    );

    a2a_port u_port1 (
        .core_clk          (clk),
        .rst_n             (column_reset_n[1]),
        .scan_clk          (clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[1]),
        .scan_out          (chain[2]),
        .rx0_lclk          (p1_rx0_lclk),
        .rx0_data          (p1_rx0_data),
        .rx0_valid         (p1_rx0_valid),
        .rx1_lclk          (p1_rx1_lclk),
        .rx1_data          (p1_rx1_data),
        .rx1_valid         (p1_rx1_valid),
        .tx0_fclk          (p1_tx0_fclk),
        .tx0_data          (p1_tx0_data),
        .tx0_valid         (p1_tx0_valid),
        .tx1_fclk          (p1_tx1_fclk),
        .tx1_data          (p1_tx1_data),
        .tx1_valid         (p1_tx1_valid),
        .ing_data          (ing_data[1]),
        .ing_valid         (ing_valid[1]),
        .ing_first         (ing_first[1]),
        .ing_class         (ing_class[1]),
        .ing_ready         (ing_ready[1]),
        .egr_data          (egr_data[1]),
        .egr_valid         (egr_valid[1]),
        .egr_first         (egr_first[1]),
        .egr_class         (egr_class[1]),
        .egr_ready         (egr_ready[1]),
        .win_slot_rel      (win_slot_rel[1]),
        .win_group_rel     (group_rel),
        .win_flush         (flush),
        .win_peer_slot_rel (win_peer_slot_rel[1]),
        .win_peer_group_rel(win_peer_group_rel[1]),
        .win_live          (win_live[1]),
        .cfg_wr            (cfg_wr[1]),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata[1])
    );

    a2a_port u_port2 (
        .core_clk          (clk),
        .rst_n             (column_reset_n[2]),
        .scan_clk          (clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[2]),
        .scan_out          (chain[3]),
        .rx0_lclk          (p2_rx0_lclk),
        .rx0_data          (p2_rx0_data),
        .rx0_valid         (p2_rx0_valid),
        .rx1_lclk          (p2_rx1_lclk),
        .rx1_data          (p2_rx1_data),
        .rx1_valid         (p2_rx1_valid),
        .tx0_fclk          (p2_tx0_fclk),
        .tx0_data          (p2_tx0_data),
        .tx0_valid         (p2_tx0_valid),
        .tx1_fclk          (p2_tx1_fclk),
        .tx1_data          (p2_tx1_data),
        .tx1_valid         (p2_tx1_valid),
        .ing_data          (ing_data[2]),
        .ing_valid         (ing_valid[2]),
        .ing_first         (ing_first[2]),
        .ing_class         (ing_class[2]),
        .ing_ready         (ing_ready[2]),
        .egr_data          (egr_data[2]),
        .egr_valid         (egr_valid[2]),
        .egr_first         (egr_first[2]),
        .egr_class         (egr_class[2]),
        .egr_ready         (egr_ready[2]),
        .win_slot_rel      (win_slot_rel[2]),
        .win_group_rel     (group_rel),
        .win_flush         (flush),
        .win_peer_slot_rel (win_peer_slot_rel[2]),
        .win_peer_group_rel(win_peer_group_rel[2]),
        .win_live          (win_live[2]),
        .cfg_wr            (cfg_wr[2]),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata[2])
    );

    a2a_port u_port3 (
        .core_clk          (clk),
        .rst_n             (column_reset_n[3]),
        .scan_clk          (clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[3]),
        .scan_out          (chain[4]),
        .rx0_lclk          (p3_rx0_lclk),
        .rx0_data          (p3_rx0_data),
        .rx0_valid         (p3_rx0_valid),
        .rx1_lclk          (p3_rx1_lclk),
        .rx1_data          (p3_rx1_data),
        .rx1_valid         (p3_rx1_valid),
        .tx0_fclk          (p3_tx0_fclk),
        .tx0_data          (p3_tx0_data),
        .tx0_valid         (p3_tx0_valid),
        .tx1_fclk          (p3_tx1_fclk),
        .tx1_data          (p3_tx1_data),
        .tx1_valid         (p3_tx1_valid),
        .ing_data          (ing_data[3]),
        .ing_valid         (ing_valid[3]),
        .ing_first         (ing_first[3]),
        .ing_class         (ing_class[3]),
        .ing_ready         (ing_ready[3]),
        .egr_data          (egr_data[3]),
        .egr_valid         (egr_valid[3]),
        .egr_first         (egr_first[3]),
        .egr_class         (egr_class[3]),
        .egr_ready         (egr_ready[3]),
        .win_slot_rel      (win_slot_rel[3]),
        .win_group_rel     (group_rel),
        .win_flush         (flush),
        .win_peer_slot_rel (win_peer_slot_rel[3]),
        .win_peer_group_rel(win_peer_group_rel[3]),
        .win_live          (win_live[3]),
        .cfg_wr            (cfg_wr[3]),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata[3])
    );

    a2a_port u_port4 (
        .core_clk          (clk),
        .rst_n             (column_reset_n[4]),
        .scan_clk          (clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[4]),
        .scan_out          (chain[5]),
        .rx0_lclk          (p4_rx0_lclk),
        .rx0_data          (p4_rx0_data),
        .rx0_valid         (p4_rx0_valid),
        .rx1_lclk          (p4_rx1_lclk),
        .rx1_data          (p4_rx1_data),
        .rx1_valid         (p4_rx1_valid),
        .tx0_fclk          (p4_tx0_fclk),
        .tx0_data          (p4_tx0_data),
        .tx0_valid         (p4_tx0_valid),
        .tx1_fclk          (p4_tx1_fclk),
        .tx1_data          (p4_tx1_data),
        .tx1_valid         (p4_tx1_valid),
        .ing_data          (ing_data[4]),
        .ing_valid         (ing_valid[4]),
        .ing_first         (ing_first[4]),
        .ing_class         (ing_class[4]),
        .ing_ready         (ing_ready[4]),
        .egr_data          (egr_data[4]),
        .egr_valid         (egr_valid[4]),
        .egr_first         (egr_first[4]),
        .egr_class         (egr_class[4]),
        .egr_ready         (egr_ready[4]),
        .win_slot_rel      (win_slot_rel[4]),
        .win_group_rel     (group_rel),
        .win_flush         (flush),
        .win_peer_slot_rel (win_peer_slot_rel[4]),
        .win_peer_group_rel(win_peer_group_rel[4]),
        .win_live          (win_live[4]),
        .cfg_wr            (cfg_wr[4]),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata[4])
    );

    a2a_port u_port5 (
        .core_clk          (clk),
        .rst_n             (column_reset_n[5]),
        .scan_clk          (clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[5]),
        .scan_out          (chain[6]),
        .rx0_lclk          (p5_rx0_lclk),
        .rx0_data          (p5_rx0_data),
        .rx0_valid         (p5_rx0_valid),
        .rx1_lclk          (p5_rx1_lclk),
        .rx1_data          (p5_rx1_data),
        .rx1_valid         (p5_rx1_valid),
        .tx0_fclk          (p5_tx0_fclk),
        .tx0_data          (p5_tx0_data),
        .tx0_valid         (p5_tx0_valid),
        .tx1_fclk          (p5_tx1_fclk),
        .tx1_data          (p5_tx1_data),
        .tx1_valid         (p5_tx1_valid),
        .ing_data          (ing_data[5]),
        .ing_valid         (ing_valid[5]),
        .ing_first         (ing_first[5]),
        .ing_class         (ing_class[5]),
        .ing_ready         (ing_ready[5]),
        .egr_data          (egr_data[5]),
        .egr_valid         (egr_valid[5]),
        .egr_first         (egr_first[5]),
        .egr_class         (egr_class[5]),
        .egr_ready         (egr_ready[5]),
        .win_slot_rel      (win_slot_rel[5]),
        .win_group_rel     (group_rel),
        .win_flush         (flush),
        .win_peer_slot_rel (win_peer_slot_rel[5]),
        .win_peer_group_rel(win_peer_group_rel[5]),
        .win_live          (win_live[5]),
        .cfg_wr            (cfg_wr[5]),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata[5])
    );

    a2a_port u_port6 (
        .core_clk          (clk),
        .rst_n             (column_reset_n[6]),
        .scan_clk          (clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[6]),
        .scan_out          (chain[7]),
        .rx0_lclk          (p6_rx0_lclk),
        .rx0_data          (p6_rx0_data),
        .rx0_valid         (p6_rx0_valid),
        .rx1_lclk          (p6_rx1_lclk),
        .rx1_data          (p6_rx1_data),
        .rx1_valid         (p6_rx1_valid),
        .tx0_fclk          (p6_tx0_fclk),
        .tx0_data          (p6_tx0_data),
        .tx0_valid         (p6_tx0_valid),
        .tx1_fclk          (p6_tx1_fclk),
        .tx1_data          (p6_tx1_data),
        .tx1_valid         (p6_tx1_valid),
        .ing_data          (ing_data[6]),
        .ing_valid         (ing_valid[6]),
        .ing_first         (ing_first[6]),
        .ing_class         (ing_class[6]),
        .ing_ready         (ing_ready[6]),
        .egr_data          (egr_data[6]),
        .egr_valid         (egr_valid[6]),
        .egr_first         (egr_first[6]),
        .egr_class         (egr_class[6]),
        .egr_ready         (egr_ready[6]),
        .win_slot_rel      (win_slot_rel[6]),
        .win_group_rel     (group_rel),
        .win_flush         (flush),
        .win_peer_slot_rel (win_peer_slot_rel[6]),
        .win_peer_group_rel(win_peer_group_rel[6]),
        .win_live          (win_live[6]),
        .cfg_wr            (cfg_wr[6]),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata[6])
    );

    a2a_port u_port7 (
        .core_clk          (clk),
        .rst_n             (column_reset_n[7]),
        .scan_clk          (clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (chain[7]),
        .scan_out          (chain[8]),
        .rx0_lclk          (p7_rx0_lclk),
        .rx0_data          (p7_rx0_data),
        .rx0_valid         (p7_rx0_valid),
        .rx1_lclk          (p7_rx1_lclk),
        .rx1_data          (p7_rx1_data),
        .rx1_valid         (p7_rx1_valid),
        .tx0_fclk          (p7_tx0_fclk),
        .tx0_data          (p7_tx0_data),
        .tx0_valid         (p7_tx0_valid),
        .tx1_fclk          (p7_tx1_fclk),
        .tx1_data          (p7_tx1_data),
        .tx1_valid         (p7_tx1_valid),
        .ing_data          (ing_data[7]),
        .ing_valid         (ing_valid[7]),
        .ing_first         (ing_first[7]),
        .ing_class         (ing_class[7]),
        .ing_ready         (ing_ready[7]),
        .egr_data          (egr_data[7]),
        .egr_valid         (egr_valid[7]),
        .egr_first         (egr_first[7]),
        .egr_class         (egr_class[7]),
        .egr_ready         (egr_ready[7]),
        .win_slot_rel      (win_slot_rel[7]),
        .win_group_rel     (group_rel),
        .win_flush         (flush),
        .win_peer_slot_rel (win_peer_slot_rel[7]),
        .win_peer_group_rel(win_peer_group_rel[7]),
        .win_live          (win_live[7]),
        .cfg_wr            (cfg_wr[7]),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata[7])
    );

    // Register and crossbar signals
    logic        req_valid;
    logic        req_write;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic        resp_valid;
    logic [11:0] resp_addr;
    logic [31:0] resp_data;
    logic        resp_pop;
    logic [15:0] owner_map;
    logic [3:0]  contrib;
    logic [31:0] wait_limit;
    logic [31:0] watchdog;
    logic        sweep_write;
    logic [6:0]  sweep_data;
    logic [1:0]  sweep_count;
    logic        sweep_dropped;
    logic        stalled;
    logic        discarding;
    logic        discard_pulse;
    logic        red_stall_pulse;
    logic        result_pulse;
    logic        sum_pulse;
    logic [8:0]  psum_avail;
    logic [1:0]  psum_head_count [9];
    logic [8:0]  psum_grant;
    logic [8:0]  psum_in_valid;
    logic [8:0]  psum_in_first;
    logic [63:0] psum_in_data [9];

    // Size the DATA queue for two DATA packets and the cycles that freed space takes to return, and the PSUM queue for one group (11 words)
    localparam int DATA_WORDS = 14;
    localparam int PSUM_WORDS = 12;

    // Egress bus, reorder and column signals
    logic        bus_valid;
    logic [2:0]  bus_port;
    logic        bus_class;
    logic        bus_two;
    logic        bus_first_a;
    logic [63:0] bus_data_a;
    logic [63:0] bus_data_b;
    logic        seq_turn;
    logic [2:0]  seq_port;
    logic        seq_two;
    logic        seq_first_a;
    logic [63:0] seq_data_a;
    logic [63:0] seq_data_b;
    logic        decoder_valid;
    logic [2:0]  decoder_port;
    logic        decoder_first_a;
    logic [63:0] decoder_data_a;
    logic [63:0] decoder_data_b;
    logic [7:0]  data_pop_pulse;
    logic [7:0]  psum_pop_pulse;
    logic [4:0]  want_slot;
    logic [7:0]  want_full;
    logic        release_slot;
    logic [7:0]  act_rd_en;
    logic [6:0]  act_rd_addr;
    logic [63:0] act_rd_data [8];
    logic [63:0] act_even;
    logic [63:0] act_odd;

    // Row stages, one set for each half of the row: west (ports 0 to 3) and east (ports 4 to 7)
    logic        egress_valid [2];
    logic [2:0]  egress_port [2];
    logic        egress_class [2];
    logic        egress_two [2];
    logic        egress_first_a [2];
    logic [63:0] egress_data_a [2];
    logic [63:0] egress_data_b [2];
    logic [4:0]  row_want_slot [2];
    logic        row_release [2];
    logic [6:0]  row_rd_addr [2];
    logic [7:0]  row_rd_en;
    logic [7:0]  row_want_full;
    logic [63:0] read_even [2];
    logic [63:0] read_odd [2];

    // Port columns: ingress, egress and reorder bank below each partition
    for (genvar n = 0; n < 8; n++) begin : g_column
        logic        act_wr_en;
        logic [6:0]  act_wr_addr;
        logic [63:0] act_wr_data;

        port_ingress u_ingress (
            .clk        (clk),
            .rst_n      (column_reset_n[n]),
            .scan_en    (scan_en),
            .flush      (flush),
            .ing_data   (ing_data[n]),
            .ing_valid  (ing_valid[n]),
            .ing_first  (ing_first[n]),
            .ing_class  (ing_class[n]),
            .ing_ready  (ing_ready[n]),
            .act_wr_en  (act_wr_en),
            .act_wr_addr(act_wr_addr),
            .act_wr_data(act_wr_data),
            .grant      (psum_grant[n]),
            .avail      (psum_avail[n]),
            .head_count (psum_head_count[n]),
            .out_valid  (psum_in_valid[n]),
            .out_first  (psum_in_first[n]),
            .out_data   (psum_in_data[n])
        );

        reorder_bank u_reorder (
            .clk         (clk),
            .rst_n       (column_reset_n[n]),
            .flush       (flush),
            .wr_en       (act_wr_en),
            .wr_addr     (act_wr_addr),
            .wr_data     (act_wr_data),
            .rd_en       (row_rd_en[n]),
            .rd_addr     (row_rd_addr[n/4]),
            .rd_data     (act_rd_data[n]),
            .want_slot   (row_want_slot[n/4]),
            .want_full   (want_full[n]),
            .release_slot(row_release[n/4]),
            .slot_rel    (win_slot_rel[n])
        );

        port_egress #(
            .PORT      (3'(n)),
            .DATA_WORDS(DATA_WORDS),
            .PSUM_WORDS(PSUM_WORDS)
        ) u_egress (
            .clk           (clk),
            .rst_n         (column_reset_n[n]),
            .scan_en       (scan_en),
            .flush         (flush),
            .bus_valid     (egress_valid[n/4]),
            .bus_port      (egress_port[n/4]),
            .bus_class     (egress_class[n/4]),
            .bus_two       (egress_two[n/4]),
            .bus_first_a   (egress_first_a[n/4]),
            .bus_first_b   (1'b0),
            .bus_data_a    (egress_data_a[n/4]),
            .bus_data_b    (egress_data_b[n/4]),
            .egr_data      (egr_data[n]),
            .egr_valid     (egr_valid[n]),
            .egr_first     (egr_first[n]),
            .egr_class     (egr_class[n]),
            .egr_ready     (egr_ready[n]),
            .data_pop_pulse(data_pop_pulse[n]),
            .psum_pop_pulse(psum_pop_pulse[n])
        );
    end

    // Pass the sequencer's slot, release and read commands through one row stage to each half
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (!reset_n || flush) begin
                row_release[h] <= 1'b0;
            end else begin
                row_release[h] <= release_slot;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            row_want_full <= '0;
            for (int h = 0; h < 2; h++) begin
                row_want_slot[h] <= '0;
            end
        end else begin
            row_want_full <= want_full;
            for (int h = 0; h < 2; h++) begin
                row_want_slot[h] <= want_slot;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            row_rd_en <= '0;
        end else begin
            row_rd_en <= act_rd_en;
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            row_rd_addr[h] <= act_rd_addr;
        end
    end

    // Merge the reorder reads onto the even and odd read buses, with a register in each half
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            read_even[h] <= act_rd_data[4*h] | act_rd_data[4*h+2];
            read_odd[h] <= act_rd_data[4*h+1] | act_rd_data[4*h+3];
        end
    end

    assign act_even = read_even[0] | read_even[1];
    assign act_odd = read_odd[0] | read_odd[1];

    // Register the egress buses at their source, with the sequencer's PSUM pairs first
    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= seq_turn || decoder_valid;
        end
    end

    always_ff @(posedge clk) begin
        bus_port <= seq_turn ? seq_port : decoder_port;
        bus_class <= seq_turn;
        bus_two <= seq_turn ? seq_two : 1'b1;
        bus_first_a <= seq_turn ? seq_first_a : decoder_first_a;
        bus_data_a <= seq_turn ? seq_data_a : decoder_data_a;
        bus_data_b <= seq_turn ? seq_data_b : decoder_data_b;
    end

    // Copy the egress buses into each half of the row
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (!reset_n || flush) begin
                egress_valid[h] <= 1'b0;
            end else begin
                egress_valid[h] <= bus_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            egress_port[h] <= bus_port;
            egress_class[h] <= bus_class;
            egress_two[h] <= bus_two;
            egress_first_a[h] <= bus_first_a;
            egress_data_a[h] <= bus_data_a;
            egress_data_b[h] <= bus_data_b;
        end
    end

    // Local ingress decoder, registers and local egress
    logic         weight_wr_en;
    logic [1:0]   weight_wr_bank;
    logic [7:0]   weight_wr_row;
    logic [127:0] weight_wr_data;
    logic [1:0]   pair_busy;

    cfg_decoder #(.QUEUE_WORDS(DATA_WORDS)) u_decoder (
        .clk           (clk),
        .rst_n         (reset_n),
        .pin_rst_n     (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .seq_turn      (seq_turn),
        .bus_valid     (decoder_valid),
        .bus_port      (decoder_port),
        .bus_first_a   (decoder_first_a),
        .bus_data_a    (decoder_data_a),
        .bus_data_b    (decoder_data_b),
        .peer_slot_rel (win_peer_slot_rel),
        .win_live      (win_live),
        .peer_live     (peer_live),
        .data_pop_pulse(data_pop_pulse),
        .pair_busy     (pair_busy),
        .weight_wr_en  (weight_wr_en),
        .weight_wr_bank(weight_wr_bank),
        .weight_wr_row (weight_wr_row),
        .weight_wr_data(weight_wr_data),
        .req_valid     (req_valid),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_wdata     (req_wdata),
        .resp_pop      (resp_pop),
        .credit_hold   (credit_hold),
        .flush         (flush),
        .sweep_write   (sweep_write),
        .sweep_data    (sweep_data),
        .wait_limit    (wait_limit),
        .discarding    (discarding),
        .discard_pulse (discard_pulse)
    );

    top_regs u_regs (
        .clk            (clk),
        .rst_n          (reset_n),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .resp_valid     (resp_valid),
        .resp_addr      (resp_addr),
        .resp_data      (resp_data),
        .owner_map      (owner_map),
        .contrib        (contrib),
        .wait_limit     (wait_limit),
        .watchdog       (watchdog),
        .stalled        (stalled),
        .discarding     (discarding),
        .sweep_count    (sweep_count),
        .sweep_dropped  (sweep_dropped),
        .discard_pulse  (discard_pulse),
        .red_stall_pulse(red_stall_pulse),
        .result_pulse   (result_pulse),
        .sum_pulse      (sum_pulse),
        .port_cfg_wr    (cfg_wr),
        .port_cfg_addr  (cfg_addr),
        .port_cfg_wdata (cfg_wdata),
        .port_cfg_rdata (cfg_rdata)
    );

    logic        sum_valid;
    logic        sum_first;
    logic [4:0]  sum_group;
    logic [63:0] sum_data;
    logic        sum_last;
    logic        sum_ready;

    axis_egress u_axis_egress (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .resp_valid   (resp_valid),
        .resp_addr    (resp_addr),
        .resp_data    (resp_data),
        .resp_pop     (resp_pop),
        .sum_valid    (sum_valid),
        .sum_first    (sum_first),
        .sum_group    (sum_group),
        .sum_data     (sum_data),
        .sum_last     (sum_last),
        .sum_ready    (sum_ready),
        .sum_pulse    (sum_pulse),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast (m_axis_tlast)
    );

    // Weight store, sequencer and dot-product array
    logic [3:0]               weight_rd_en;
    logic [7:0]               weight_rd_row;
    logic [127:0]             weight_rd_data [4];
    logic                     array_valid;
    logic [ARRAY_WIDTH*8-1:0] array_act;
    logic [ARRAY_WIDTH*8-1:0] array_wgt;
    logic [3:0]               array_col;
    logic                     array_first;
    logic                     array_last;
    logic                     result_valid;
    logic [3:0]               result_col;
    logic [31:0]              result_sum;
    logic                     reduce_waiting;

    weight_store u_weights (
        .clk    (clk),
        .rst_n  (array_reset_n),
        .wr_en  (weight_wr_en),
        .wr_bank(weight_wr_bank),
        .wr_row (weight_wr_row),
        .wr_data(weight_wr_data),
        .rd_en  (weight_rd_en),
        .rd_row (weight_rd_row),
        .rd_data(weight_rd_data)
    );

    array_seq #(
        .ARRAY_WIDTH(ARRAY_WIDTH),
        .QUEUE_WORDS(PSUM_WORDS)
    ) u_seq (
        .clk             (clk),
        .rst_n           (array_reset_n),
        .flush           (flush),
        .sweep_write     (sweep_write),
        .sweep_data      (sweep_data),
        .credit_hold     (credit_hold),
        .owner_map       (owner_map),
        .watchdog        (watchdog),
        .sweep_count     (sweep_count),
        .sweep_dropped   (sweep_dropped),
        .pair_busy       (pair_busy),
        .stalled         (stalled),
        .result_pulse    (result_pulse),
        .want_slot       (want_slot),
        .want_full       (row_want_full),
        .release_slot    (release_slot),
        .act_rd_en       (act_rd_en),
        .act_rd_addr     (act_rd_addr),
        .act_even        (act_even),
        .act_odd         (act_odd),
        .weight_rd_en    (weight_rd_en),
        .weight_rd_row   (weight_rd_row),
        .weight_rd_data  (weight_rd_data),
        .array_valid     (array_valid),
        .array_act       (array_act),
        .array_wgt       (array_wgt),
        .array_col       (array_col),
        .array_first     (array_first),
        .array_last      (array_last),
        .result_valid    (result_valid),
        .result_col      (result_col),
        .result_sum      (result_sum),
        .peer_group_rel  (win_peer_group_rel),
        .peer_live       (peer_live),
        .local_group_rel (group_rel),
        .reduce_waiting  (reduce_waiting),
        .psum_pop_pulse  (psum_pop_pulse),
        .seq_turn        (seq_turn),
        .bus_port        (seq_port),
        .bus_two         (seq_two),
        .bus_first_a     (seq_first_a),
        .bus_data_a      (seq_data_a),
        .bus_data_b      (seq_data_b),
        .local_grant     (psum_grant[8]),
        .local_avail     (psum_avail[8]),
        .local_head_count(psum_head_count[8]),
        .local_valid     (psum_in_valid[8]),
        .local_first     (psum_in_first[8]),
        .local_data      (psum_in_data[8])
    );

    dot_array #(.ARRAY_WIDTH(ARRAY_WIDTH)) u_array (
        .clk      (clk),
        .rst_n    (array_reset_n),
        .in_valid (array_valid),
        .in_act   (array_act),
        .in_wgt   (array_wgt),
        .in_col   (array_col),
        .in_first (array_first),
        .in_last  (array_last),
        .out_valid(result_valid),
        .out_col  (result_col),
        .out_sum  (result_sum)
    );

    // Crossbar and reduction window
    logic        psum_valid;
    logic        psum_first;
    logic [63:0] psum_data;
    logic        psum_ready;

    ingress_xbar #(.INPUTS(9)) u_xbar (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .flush     (flush),
        .avail     (psum_avail),
        .head_count(psum_head_count),
        .grant     (psum_grant),
        .in_valid  (psum_in_valid),
        .in_first  (psum_in_first),
        .in_data   (psum_in_data),
        .psum_valid(psum_valid),
        .psum_first(psum_first),
        .psum_data (psum_data),
        .psum_ready(psum_ready)
    );

    reduce_unit u_reduce (
        .clk        (clk),
        .rst_n      (reduce_reset_n),
        .flush      (flush),
        .contrib    (contrib),
        .psum_valid (psum_valid),
        .psum_first (psum_first),
        .psum_data  (psum_data),
        .psum_ready (psum_ready),
        .sum_valid  (sum_valid),
        .sum_first  (sum_first),
        .sum_group  (sum_group),
        .sum_data   (sum_data),
        .sum_last   (sum_last),
        .sum_ready  (sum_ready),
        .group_rel  (group_rel),
        .stall_pulse(red_stall_pulse),
        .waiting    (reduce_waiting)
    );

endmodule
