// Link partition
module a2a_port (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        rx0_lclk,
    input  logic [31:0] rx0_data,
    input  logic        rx0_valid,
    input  logic        rx1_lclk,
    input  logic [31:0] rx1_data,
    input  logic        rx1_valid,
    output logic        tx0_fclk,
    output logic [31:0] tx0_data,
    output logic        tx0_valid,
    output logic        tx1_fclk,
    output logic [31:0] tx1_data,
    output logic        tx1_valid,

    output logic [63:0] ing_data,
    output logic        ing_valid,
    output logic        ing_first,
    output logic        ing_class,
    input  logic [1:0]  ing_ready,

    input  logic [63:0] egr_data,
    input  logic        egr_valid,
    input  logic        egr_first,
    input  logic        egr_class,
    output logic [1:0]  egr_ready,

    input  logic [5:0]  win_slot_rel,
    input  logic [5:0]  win_group_rel,
    input  logic        win_flush,
    output logic [5:0]  win_peer_slot_rel,
    output logic [5:0]  win_peer_group_rel,
    output logic        win_live,

    input  logic        cfg_wr,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata
);

    logic        clk;
    logic        core_rst_n;
    logic [1:0]  lane_clk;
    logic [1:0]  lane_rst_n;
    logic [1:0]  lane_acked;
    logic [1:0]  lane_reset_bit;
    logic        lanes_acked;
    logic        retrain_request;
    logic        flush;

    // RX lanes
    logic [31:0] capture_data [2];
    logic        capture_valid [2];
    logic [31:0] fifo_head [2];
    logic        fifo_not_empty [2];
    logic [4:0]  fifo_level [2];
    logic [1:0]  fifo_pop;
    logic        aligned;
    logic [63:0] rx_word;
    logic        rx_word_valid;

    // RX framing
    logic        realign;
    logic        flit_abort;
    logic        lane_hold;
    logic        write_valid;
    logic        write_class;
    logic [1:0]  write_word;
    logic [63:0] write_data;
    logic        commit;
    logic        commit_class;
    logic        drop;
    logic        header_valid;
    logic [4:0]  peer_act_freed;
    logic [2:0]  peer_psum_freed;
    logic [5:0]  peer_slot_rel;
    logic [5:0]  peer_group_rel;
    logic [4:0]  align_act_free;
    logic [4:0]  align_act_freed;
    logic [2:0]  align_psum_free;
    logic [2:0]  align_psum_freed;
    logic [5:0]  align_slot_rel;
    logic [5:0]  align_group_rel;
    logic        align_win_flushed;
    logic        load;
    logic        restart;
    logic [2:0]  session;
    logic [2:0]  echo;
    logic [1:0]  link_state;
    logic        link_up;
    logic        link_up_next;
    logic        flit_error;
    logic        training_entry;

    // RX buffer
    logic        act_full;
    logic        psum_full;
    logic [4:0]  act_freed;
    logic [4:0]  act_held;
    logic [2:0]  psum_freed;
    logic [2:0]  psum_held;

    // TX
    logic        act_open;
    logic        psum_open;
    logic [4:0]  act_credit;
    logic [2:0]  psum_credit;
    logic        own_flushed;
    logic        far_flushed;
    logic        accept_act;
    logic        accept_psum;
    logic        send_act;
    logic        send_psum;
    logic        align_sent;
    logic        align_opened;
    logic [63:0] tx_word;
    logic        tx_valid;

    // Clock roots
    clock_mux u_core_clock_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (clk)
    );

    clock_mux u_rx0_clock_mux (
        .clk_func (rx0_lclk),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (lane_clk[0])
    );

    clock_mux u_rx1_clock_mux (
        .clk_func (rx1_lclk),
        .clk_scan (scan_clk),
        .scan_mode(scan_mode),
        .clk_out  (lane_clk[1])
    );

    // Register rst_n once, so that the port's reset tree starts from a flop. The flops that
    // offer transfers on ing_* and egr_*, win_live and the port registers take rst_n directly.
    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // Register win_flush at the boundary, so that the pulse reaches no deep logic. The port discards
    // its state one cycle after the pulse, and the pulse itself clears only the flops that offer
    // transfers on ing_* and egr_* and win_live, so that nothing moves in the cycle between.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            flush <= 1'b0;
        end else begin
            flush <= win_flush;
        end
    end

    // Scan chains are stitched by the flow
    assign scan_out = scan_in;

    // Lane resets
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_reset
        lane_reset u_lane_reset (
            .core_clk      (clk),
            .core_rst_n    (core_rst_n),
            .lane_reset_bit(lane_reset_bit[lane]),
            .lane_clk      (lane_clk[lane]),
            .lane_rst_n    (lane_rst_n[lane]),
            .acknowledged  (lane_acked[lane])
        );
    end

    assign lanes_acked = &lane_acked;

    // RX capture and lane FIFOs
    rx_capture u_rx0_capture (
        .lane_clk  (lane_clk[0]),
        .lane_rst_n(lane_rst_n[0]),
        .pin_data  (rx0_data),
        .pin_valid (rx0_valid),
        .data      (capture_data[0]),
        .valid     (capture_valid[0])
    );

    rx_capture u_rx1_capture (
        .lane_clk  (lane_clk[1]),
        .lane_rst_n(lane_rst_n[1]),
        .pin_data  (rx1_data),
        .pin_valid (rx1_valid),
        .data      (capture_data[1]),
        .valid     (capture_valid[1])
    );

    // The core side of each FIFO stays in reset until its lane has acknowledged
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_fifo
        lane_fifo u_lane_fifo (
            .lane_clk   (lane_clk[lane]),
            .lane_rst_n (lane_rst_n[lane]),
            .write_data (capture_data[lane]),
            .write_valid(capture_valid[lane]),
            .core_clk   (clk),
            .core_rst_n (lane_acked[lane]),
            .pop        (fifo_pop[lane]),
            .head       (fifo_head[lane]),
            .not_empty  (fifo_not_empty[lane]),
            .level      (fifo_level[lane])
        );
    end

    lane_align u_lane_align (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .realign   (lane_hold),
        .head0     (fifo_head[0]),
        .not_empty0(fifo_not_empty[0]),
        .level0    (fifo_level[0]),
        .head1     (fifo_head[1]),
        .not_empty1(fifo_not_empty[1]),
        .level1    (fifo_level[1]),
        .pop0      (fifo_pop[0]),
        .pop1      (fifo_pop[1]),
        .aligned   (aligned),
        .word      (rx_word),
        .word_valid(rx_word_valid)
    );

    // RX framing and link state
    rx_framer u_rx_framer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .word             (rx_word),
        .word_valid       (rx_word_valid),
        .aligned          (aligned),
        .lanes_acked      (lanes_acked),
        .retrain_request  (retrain_request),
        .win_flush        (flush),
        .align_sent       (align_sent),
        .align_opened     (align_opened),
        .own_flushed      (own_flushed),
        .win_live         (win_live),
        .act_full         (act_full),
        .psum_full        (psum_full),
        .realign          (realign),
        .flit_abort       (flit_abort),
        .lane_hold        (lane_hold),
        .write_valid      (write_valid),
        .write_class      (write_class),
        .write_word       (write_word),
        .write_data       (write_data),
        .commit           (commit),
        .commit_class     (commit_class),
        .drop             (drop),
        .header_valid     (header_valid),
        .peer_act_freed   (peer_act_freed),
        .peer_psum_freed  (peer_psum_freed),
        .peer_slot_rel    (peer_slot_rel),
        .peer_group_rel   (peer_group_rel),
        .align_act_free   (align_act_free),
        .align_act_freed  (align_act_freed),
        .align_psum_free  (align_psum_free),
        .align_psum_freed (align_psum_freed),
        .align_slot_rel   (align_slot_rel),
        .align_group_rel  (align_group_rel),
        .align_win_flushed(align_win_flushed),
        .load             (load),
        .restart          (restart),
        .session          (session),
        .echo             (echo),
        .link_state       (link_state),
        .link_up          (link_up),
        .link_up_next     (link_up_next),
        .flit_error       (flit_error),
        .training_entry   (training_entry)
    );

    // RX buffer towards ing_*
    rx_buffer u_rx_buffer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .offer_rst_n (rst_n),
        .scan_en     (scan_en),
        .write_valid (write_valid),
        .write_class (write_class),
        .write_word  (write_word),
        .write_data  (write_data),
        .commit      (commit),
        .commit_class(commit_class),
        .drop        (drop),
        .abort       (flit_abort),
        .flush       (flush),
        .offer_hold  (win_flush),
        .link_up     (link_up),
        .link_up_next(link_up_next),
        .act_full    (act_full),
        .psum_full   (psum_full),
        .act_freed   (act_freed),
        .act_held    (act_held),
        .psum_freed  (psum_freed),
        .psum_held   (psum_held),
        .ing_data    (ing_data),
        .ing_valid   (ing_valid),
        .ing_first   (ing_first),
        .ing_class   (ing_class),
        .ing_ready   (ing_ready)
    );

    // Link credits and window counts
    tx_credit u_tx_credit (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .offer_rst_n       (rst_n),
        .load              (load),
        .align_act_free    (align_act_free),
        .align_act_freed   (align_act_freed),
        .align_psum_free   (align_psum_free),
        .align_psum_freed  (align_psum_freed),
        .align_slot_rel    (align_slot_rel),
        .align_group_rel   (align_group_rel),
        .align_win_flushed (align_win_flushed),
        .header_valid      (header_valid),
        .link_up           (link_up),
        .link_up_next      (link_up_next),
        .peer_act_freed    (peer_act_freed),
        .peer_psum_freed   (peer_psum_freed),
        .peer_slot_rel     (peer_slot_rel),
        .peer_group_rel    (peer_group_rel),
        .accept_act        (accept_act),
        .accept_psum       (accept_psum),
        .send_act          (send_act),
        .send_psum         (send_psum),
        .win_flush         (flush),
        .offer_hold        (win_flush),
        .act_open          (act_open),
        .psum_open         (psum_open),
        .act_credit        (act_credit),
        .psum_credit       (psum_credit),
        .win_peer_slot_rel (win_peer_slot_rel),
        .win_peer_group_rel(win_peer_group_rel),
        .win_live          (win_live),
        .own_flushed       (own_flushed),
        .far_flushed       (far_flushed)
    );

    // TX framing from egr_*
    tx_framer u_tx_framer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .offer_rst_n  (rst_n),
        .egr_data     (egr_data),
        .egr_valid    (egr_valid),
        .egr_first    (egr_first),
        .egr_class    (egr_class),
        .egr_ready    (egr_ready),
        .win_flush    (flush),
        .offer_hold   (win_flush),
        .win_slot_rel (win_slot_rel),
        .win_group_rel(win_group_rel),
        .link_up      (link_up),
        .link_up_next (link_up_next),
        .in_training  (link_state == 2'd1),
        .realign      (realign),
        .restart      (restart),
        .session      (session),
        .echo         (echo),
        .win_live     (win_live),
        .own_flushed  (own_flushed),
        .rx_aligned   (aligned),
        .act_open     (act_open),
        .psum_open    (psum_open),
        .act_freed    (act_freed),
        .act_held     (act_held),
        .psum_freed   (psum_freed),
        .psum_held    (psum_held),
        .accept_act   (accept_act),
        .accept_psum  (accept_psum),
        .send_act     (send_act),
        .send_psum    (send_psum),
        .align_sent   (align_sent),
        .align_opened (align_opened),
        .tx_word      (tx_word),
        .tx_valid     (tx_valid)
    );

    // TX launch and forwarded clocks
    tx_launch u_tx0_launch (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data     (tx_word[31:0]),
        .valid    (tx_valid),
        .pin_data (tx0_data),
        .pin_valid(tx0_valid)
    );

    tx_launch u_tx1_launch (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data     (tx_word[63:32]),
        .valid    (tx_valid),
        .pin_data (tx1_data),
        .pin_valid(tx1_valid)
    );

    clock_forward u_tx0_clock_forward (
        .clk          (clk),
        .forwarded_clk(tx0_fclk)
    );

    clock_forward u_tx1_clock_forward (
        .clk          (clk),
        .forwarded_clk(tx1_fclk)
    );

    // Port registers
    port_regs u_port_regs (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_wr         (cfg_wr),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata),
        .lane_reset     (lane_reset_bit),
        .retrain_request(retrain_request),
        .link_state     (link_state),
        .rx_aligned     (aligned),
        .lanes_acked    (lane_acked),
        .win_live       (win_live),
        .own_flushed    (own_flushed),
        .far_flushed    (far_flushed),
        .act_credit     (act_credit),
        .psum_credit    (psum_credit),
        .flit_error     (flit_error),
        .training_entry (training_entry)
    );

endmodule
