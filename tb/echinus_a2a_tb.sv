// Echinus-A2A top testbench
`timescale 1ns/1fs
module echinus_a2a_tb;

    // Must equal the ARRAY_WIDTH parameter of echinus_a2a
    localparam int ARRAY_WIDTH = 8;

    // Array-wide dot products, one a cycle, in one slot and tile: 16 columns by 256 / ARRAY_WIDTH chunks
    localparam int SLOT_TILE_DOTS = 16 * 256 / ARRAY_WIDTH;

    localparam int SETS = 40;
    localparam int WORKLOAD_SETS = 5;
    localparam int EXACT_SET = 32;
    localparam int REDUCE_GROUPS = 5;
    localparam int ROUND_GROUPS = 32;
    localparam int LATE_WORD_GAP = 12;
    localparam int LATE_PORT_GAP = 1000;

    // WAIT_LIMIT for packets that must wait for a held peer
    localparam int HELD_WAIT_LIMIT = 100;

    // Cycles from queueing a one-word PSUM flit on every peer until the words are issued into the
    // reduction pipeline, one every two or three cycles, for about 16 cycles with one flit a peer
    localparam int STREAM_PULSE_DELAY = 22;

    typedef struct {
        int          index;
        logic [63:0] words [8];
    } group_t;

    // Vectors from tests/cases/gen_top_cases.py
    logic [127:0] weight_image [1024];
    logic [63:0]  act_image [SETS * 32];
    logic [63:0]  expect_image [4 * SETS * 8];
    logic [63:0]  reduce_image [REDUCE_GROUPS * 24];
    logic [63:0]  round_image [ROUND_GROUPS * 24];
    logic [63:0]  flit_image [32];

    // Clocks, reset and test inputs
    real          period_ns = 0.888;
    string        test_name = "sweep";
    string        next_test = "";
    logic         core_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         scan_clk = 1'b0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    longint       cycle = 0;
    int           errors = 0;

    // PHY lanes
    logic         rx_lclk [8][2];
    logic [31:0]  rx_data [8][2];
    logic         rx_valid [8][2];
    logic         tx_fclk [8][2];
    logic [31:0]  tx_data [8][2];
    logic         tx_valid [8][2];

    // Local streams
    logic [127:0] s_axis_tdata = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tready;
    logic         s_axis_tlast = 1'b0;
    logic [127:0] m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    logic         m_axis_tlast;

    // DUT core-side pins
    logic         pin_rst_n = 1'b0;
    logic         pin_scan_mode = 1'b0;
    logic         pin_scan_en = 1'b0;
    logic [7:0]   pin_scan_in = '0;
    logic [7:0]   pin_scan_out;
    logic [127:0] pin_s_axis_tdata = '0;
    logic         pin_s_axis_tvalid = 1'b0;
    logic         pin_s_axis_tready;
    logic         pin_s_axis_tlast = 1'b0;
    logic [127:0] pin_m_axis_tdata;
    logic         pin_m_axis_tvalid;
    logic         pin_m_axis_tready = 1'b0;
    logic         pin_m_axis_tlast;

    echinus_a2a dut (
        .core_clk      (core_clk),
        .rst_n         (pin_rst_n),
        .scan_clk      (scan_clk),
        .scan_mode     (pin_scan_mode),
        .scan_en       (pin_scan_en),
        .scan_in       (pin_scan_in),
        .scan_out      (pin_scan_out),
        .p0_rx0_lclk   (rx_lclk[0][0]),
        .p0_rx0_data   (rx_data[0][0]),
        .p0_rx0_valid  (rx_valid[0][0]),
        .p0_tx0_fclk   (tx_fclk[0][0]),
        .p0_tx0_data   (tx_data[0][0]),
        .p0_tx0_valid  (tx_valid[0][0]),
        .p0_rx1_lclk   (rx_lclk[0][1]),
        .p0_rx1_data   (rx_data[0][1]),
        .p0_rx1_valid  (rx_valid[0][1]),
        .p0_tx1_fclk   (tx_fclk[0][1]),
        .p0_tx1_data   (tx_data[0][1]),
        .p0_tx1_valid  (tx_valid[0][1]),
        .p1_rx0_lclk   (rx_lclk[1][0]),
        .p1_rx0_data   (rx_data[1][0]),
        .p1_rx0_valid  (rx_valid[1][0]),
        .p1_tx0_fclk   (tx_fclk[1][0]),
        .p1_tx0_data   (tx_data[1][0]),
        .p1_tx0_valid  (tx_valid[1][0]),
        .p1_rx1_lclk   (rx_lclk[1][1]),
        .p1_rx1_data   (rx_data[1][1]),
        .p1_rx1_valid  (rx_valid[1][1]),
        .p1_tx1_fclk   (tx_fclk[1][1]),
        .p1_tx1_data   (tx_data[1][1]),
        .p1_tx1_valid  (tx_valid[1][1]),
        .p2_rx0_lclk   (rx_lclk[2][0]),
        .p2_rx0_data   (rx_data[2][0]),
        .p2_rx0_valid  (rx_valid[2][0]),
        .p2_tx0_fclk   (tx_fclk[2][0]),
        .p2_tx0_data   (tx_data[2][0]),
        .p2_tx0_valid  (tx_valid[2][0]),
        .p2_rx1_lclk   (rx_lclk[2][1]),
        .p2_rx1_data   (rx_data[2][1]),
        .p2_rx1_valid  (rx_valid[2][1]),
        .p2_tx1_fclk   (tx_fclk[2][1]),
        .p2_tx1_data   (tx_data[2][1]),
        .p2_tx1_valid  (tx_valid[2][1]),
        .p3_rx0_lclk   (rx_lclk[3][0]),
        .p3_rx0_data   (rx_data[3][0]),
        .p3_rx0_valid  (rx_valid[3][0]),
        .p3_tx0_fclk   (tx_fclk[3][0]),
        .p3_tx0_data   (tx_data[3][0]),
        .p3_tx0_valid  (tx_valid[3][0]),
        .p3_rx1_lclk   (rx_lclk[3][1]),
        .p3_rx1_data   (rx_data[3][1]),
        .p3_rx1_valid  (rx_valid[3][1]),
        .p3_tx1_fclk   (tx_fclk[3][1]),
        .p3_tx1_data   (tx_data[3][1]),
        .p3_tx1_valid  (tx_valid[3][1]),
        .p4_rx0_lclk   (rx_lclk[4][0]),
        .p4_rx0_data   (rx_data[4][0]),
        .p4_rx0_valid  (rx_valid[4][0]),
        .p4_tx0_fclk   (tx_fclk[4][0]),
        .p4_tx0_data   (tx_data[4][0]),
        .p4_tx0_valid  (tx_valid[4][0]),
        .p4_rx1_lclk   (rx_lclk[4][1]),
        .p4_rx1_data   (rx_data[4][1]),
        .p4_rx1_valid  (rx_valid[4][1]),
        .p4_tx1_fclk   (tx_fclk[4][1]),
        .p4_tx1_data   (tx_data[4][1]),
        .p4_tx1_valid  (tx_valid[4][1]),
        .p5_rx0_lclk   (rx_lclk[5][0]),
        .p5_rx0_data   (rx_data[5][0]),
        .p5_rx0_valid  (rx_valid[5][0]),
        .p5_tx0_fclk   (tx_fclk[5][0]),
        .p5_tx0_data   (tx_data[5][0]),
        .p5_tx0_valid  (tx_valid[5][0]),
        .p5_rx1_lclk   (rx_lclk[5][1]),
        .p5_rx1_data   (rx_data[5][1]),
        .p5_rx1_valid  (rx_valid[5][1]),
        .p5_tx1_fclk   (tx_fclk[5][1]),
        .p5_tx1_data   (tx_data[5][1]),
        .p5_tx1_valid  (tx_valid[5][1]),
        .p6_rx0_lclk   (rx_lclk[6][0]),
        .p6_rx0_data   (rx_data[6][0]),
        .p6_rx0_valid  (rx_valid[6][0]),
        .p6_tx0_fclk   (tx_fclk[6][0]),
        .p6_tx0_data   (tx_data[6][0]),
        .p6_tx0_valid  (tx_valid[6][0]),
        .p6_rx1_lclk   (rx_lclk[6][1]),
        .p6_rx1_data   (rx_data[6][1]),
        .p6_rx1_valid  (rx_valid[6][1]),
        .p6_tx1_fclk   (tx_fclk[6][1]),
        .p6_tx1_data   (tx_data[6][1]),
        .p6_tx1_valid  (tx_valid[6][1]),
        .p7_rx0_lclk   (rx_lclk[7][0]),
        .p7_rx0_data   (rx_data[7][0]),
        .p7_rx0_valid  (rx_valid[7][0]),
        .p7_tx0_fclk   (tx_fclk[7][0]),
        .p7_tx0_data   (tx_data[7][0]),
        .p7_tx0_valid  (tx_valid[7][0]),
        .p7_rx1_lclk   (rx_lclk[7][1]),
        .p7_rx1_data   (rx_data[7][1]),
        .p7_rx1_valid  (rx_valid[7][1]),
        .p7_tx1_fclk   (tx_fclk[7][1]),
        .p7_tx1_data   (tx_data[7][1]),
        .p7_tx1_valid  (tx_valid[7][1]),
        .s_axis_tdata  (pin_s_axis_tdata),
        .s_axis_tvalid (pin_s_axis_tvalid),
        .s_axis_tready (pin_s_axis_tready),
        .s_axis_tlast  (pin_s_axis_tlast),
        .m_axis_tdata  (pin_m_axis_tdata),
        .m_axis_tvalid (pin_m_axis_tvalid),
        .m_axis_tready (pin_m_axis_tready),
        .m_axis_tlast  (pin_m_axis_tlast)
    );

    // Apply core-side inputs a quarter period after the rising edge
    // The flops take core_clk through a clock mux, so an input changed on the edge itself
    // could be taken in either cycle. Outputs are read at the falling edge for the same reason.
    always @(posedge core_clk) begin
        #(period_ns / 4.0);
        pin_rst_n = rst_n;
        pin_scan_mode = scan_mode;
        pin_scan_en = scan_en;
        pin_scan_in = scan_in;
        pin_s_axis_tdata = s_axis_tdata;
        pin_s_axis_tvalid = s_axis_tvalid;
        pin_s_axis_tlast = s_axis_tlast;
        pin_m_axis_tready = m_axis_tready;
    end

    // Sample outputs at the falling edge
    logic         tx_valid_sampled [8][2];

    always @(negedge core_clk) begin
        scan_out = pin_scan_out;
        s_axis_tready = pin_s_axis_tready;
        m_axis_tdata = pin_m_axis_tdata;
        m_axis_tvalid = pin_m_axis_tvalid;
        m_axis_tlast = pin_m_axis_tlast;
        tx_valid_sampled = tx_valid;
    end

    // Peer commands and results, moved by the glue below each peer
    typedef struct {
        logic [63:0] words [4];
        int          slot;
    } slot_command_t;

    typedef struct {
        logic [7:0]  addr;
        int          count;
        logic [63:0] words [3];
        bit          new_group;
        int          number;
        int          gap;
    } psum_command_t;

    slot_command_t slot_commands [8][$];
    psum_command_t psum_commands [8][$];
    group_t        act_done [8][$];
    group_t        psum_done [8][$];
    bit            peer_running [8];
    bit            peer_allow_errors [8];
    bit            peer_hold_release [8];
    bit            peer_hold_act_credit [8];
    bit            peer_hold_psum_credit [8];
    bit            peer_flush_request [8];
    int            peer_device_reset [8];
    int            peer_corrupt [8];
    int            peer_retrain_after_act [8];
    bit            peer_early_exit [8];
    int            peer_retrain_delay [8];
    int            peer_trainings [8];
    bit            peer_held [8];
    bit            peer_shows_flushed [8];
    bit            peer_link [8];
    bit            peer_trained [8];
    bit            peer_busy [8];
    int            peer_act_credit [8];
    int            peer_psum_credit [8];
    int            peer_slot_credit [8];
    int            peer_far_slot_rel [8];
    int            peer_crc_errors [8];
    longint        peer_data_flits [8];
    longint        peer_psum_flits_sent [8];
    longint        peer_lane_words [8];

    for (genvar n = 0; n < 8; n++) begin : g_peer
        top_peer #(.PORT(n)) u_peer (
            .rx0_lclk (rx_lclk[n][0]),
            .rx0_data (rx_data[n][0]),
            .rx0_valid(rx_valid[n][0]),
            .rx1_lclk (rx_lclk[n][1]),
            .rx1_data (rx_data[n][1]),
            .rx1_valid(rx_valid[n][1]),
            .tx0_fclk (tx_fclk[n][0]),
            .tx0_data (tx_data[n][0]),
            .tx0_valid(tx_valid[n][0]),
            .tx1_fclk (tx_fclk[n][1]),
            .tx1_data (tx_data[n][1]),
            .tx1_valid(tx_valid[n][1])
        );

        always @(posedge core_clk) begin
            slot_command_t slot_command;
            psum_command_t psum_command;
            group_t        done;

            // Pass controls and commands to the peer
            u_peer.running = peer_running[n];
            u_peer.allow_errors = peer_allow_errors[n];
            u_peer.hold_release = peer_hold_release[n];
            u_peer.hold_act_credit = peer_hold_act_credit[n];
            u_peer.hold_psum_credit = peer_hold_psum_credit[n];
            if (peer_corrupt[n] != 0) begin
                u_peer.corrupt_type = peer_corrupt[n];
                peer_corrupt[n] = 0;
            end
            if (peer_retrain_after_act[n] != 0) begin
                u_peer.retrain_after_act = peer_retrain_after_act[n];
                peer_retrain_after_act[n] = 0;
            end
            if (peer_early_exit[n]) begin
                u_peer.early_exit = 1'b1;
                peer_early_exit[n] = 1'b0;
            end
            u_peer.retrain_delay = peer_retrain_delay[n];
            if (peer_flush_request[n]) begin
                u_peer.flush();
                peer_flush_request[n] = 1'b0;
            end
            if (peer_device_reset[n] != 0) begin
                u_peer.device_reset(peer_device_reset[n]);
                peer_device_reset[n] = 0;
            end
            while (slot_commands[n].size() > 0) begin
                slot_command = slot_commands[n].pop_front();
                u_peer.send_slot(slot_command.words[0], slot_command.words[1],
                                 slot_command.words[2], slot_command.words[3], slot_command.slot);
            end
            while (psum_commands[n].size() > 0) begin
                psum_command = psum_commands[n].pop_front();
                u_peer.send_psum(psum_command.addr, psum_command.count, psum_command.words[0],
                                 psum_command.words[1], psum_command.words[2],
                                 psum_command.new_group, psum_command.number, psum_command.gap);
            end

            // Collect what the peer received
            while (u_peer.act_done.size() > 0) begin
                done.index = u_peer.act_done[0].index;
                for (int w = 0; w < 8; w++)
                    done.words[w] = u_peer.act_done[0].words[w];
                void'(u_peer.act_done.pop_front());
                act_done[n].push_back(done);
            end
            while (u_peer.psum_done.size() > 0) begin
                done.index = u_peer.psum_done[0].index;
                for (int w = 0; w < 8; w++)
                    done.words[w] = u_peer.psum_done[0].words[w];
                void'(u_peer.psum_done.pop_front());
                psum_done[n].push_back(done);
            end
            peer_link[n] = u_peer.in_link && !u_peer.held && !u_peer.retrain_pending;
            peer_trained[n] = u_peer.in_link && !u_peer.retrain_pending;
            peer_busy[n] = u_peer.act_queue.size() > 0 || u_peer.psum_queue.size() > 0
                           || u_peer.tx_word_index < 4;
            peer_act_credit[n] = u_peer.act_credit();
            peer_psum_credit[n] = u_peer.psum_credit();
            peer_slot_credit[n] = u_peer.slot_credit();
            peer_far_slot_rel[n] = int'(u_peer.far_slot_rel);
            peer_crc_errors[n] = u_peer.crc_errors;
            peer_trainings[n] = u_peer.trainings;
            peer_held[n] = u_peer.in_link && u_peer.held && !u_peer.retrain_pending;
            peer_shows_flushed[n] = u_peer.far_flushed && !u_peer.own_flushed;
            peer_data_flits[n] = longint'(u_peer.act_flits_received + u_peer.psum_flits_received);
            peer_psum_flits_sent[n] = u_peer.psum_flits_sent;
        end
    end

    // Host state mirrored by the bench
    logic [63:0]  reduce_source [8];
    // Ingress entries: beat (128:0), idle cycle in place of a beat (129), record its cycles (130)
    logic [130:0] ingress_queue [$];
    longint       beats_accepted = 0;
    bit           head_offered = 1'b0;
    longint       marked_offers [$];
    longint       marked_cycles [$];
    bit           reset_request = 1'b1;
    bit           rst_n_sampled = 1'b0;
    logic [15:0]  owner_map = 16'h8888;
    int           contrib = 1;
    int           group_count [9];
    int           slot_sets [$];
    int           data_sequence [8];
    int           act_slot_sequence = 0;
    group_t       expected_sums [$];
    group_t       expected_psums [8][$];
    group_t       expected_data [8][$];
    bit           ignore_sums = 1'b0;
    bit           ignore_peer_traffic = 1'b0;
    logic [43:0]  responses [$];
    longint       sum_cycles [$];
    int           sums_seen = 0;
    int           m_ready_mode = 1;

    // Vector access
    function automatic logic [63:0] act_word(input int set, input int port, input int w);
        return act_image[set * 32 + port * 4 + w];
    endfunction

    function automatic logic [63:0] expect_word(input int pair, input int tile, input int set,
                                                input int w);
        return expect_image[((pair * 2 + tile) * SETS + set) * 8 + w];
    endfunction

    function automatic logic [63:0] data_word(input int port, input int sequence_number,
                                              input int w);
        return 64'h9E37_79B9_7F4A_7C15 * 64'(1 + port * 100003 + sequence_number * 4 + w)
               ^ 64'(sequence_number);
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
        $error("%s", message);
    endtask

    // Count core cycles and stop a test that hangs
    string phase = "start";
    longint watchdog_end = 24000;

    always @(posedge core_clk) begin
        cycle++;
        if (cycle > watchdog_end) begin
            $display("watchdog expired in phase '%s'", phase);

            // Show what is still awaited
            $display("awaiting %0d SUM packets", expected_sums.size());
            for (int n = 0; n < 8; n++)
                $display("port %0d: awaiting %0d PSUM groups and %0d DATA slots, peer link %0b held %0b",
                         n, expected_psums[n].size(), expected_data[n].size(), peer_link[n],
                         peer_held[n]);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // Drive the reset and s_axis, one beat a cycle from the ingress queue
    always @(posedge core_clk) begin
        if (s_axis_tvalid && s_axis_tready) begin
            if (!rst_n)
                fail("s_axis accepted a beat while rst_n is low");
            if (ingress_queue[0][130])
                marked_cycles.push_back(cycle);
            void'(ingress_queue.pop_front());
            head_offered = 1'b0;
            beats_accepted++;
        end
        if (cycle > 2 && (!rst_n || !rst_n_sampled) && s_axis_tready)
            fail("s_axis_tready high during reset or in the first cycle after it");
        rst_n_sampled = rst_n;
        rst_n <= !reset_request;
        if (!reset_request && ingress_queue.size() > 0 && ingress_queue[0][129]) begin
            void'(ingress_queue.pop_front());
            s_axis_tvalid <= 1'b0;
        end else if (!reset_request && ingress_queue.size() > 0) begin
            if (ingress_queue[0][130] && !head_offered)
                marked_offers.push_back(cycle);
            head_offered = 1'b1;
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= ingress_queue[0][127:0];
            s_axis_tlast <= ingress_queue[0][128];
        end else begin
            s_axis_tvalid <= 1'b0;
        end
    end

    // Receive m_axis packets and check SUM packets in order
    int           m_beat = 0;
    group_t       current_sum;
    longint       current_sum_cycle;
    logic         m_held = 1'b0;
    logic [128:0] m_held_beat;

    task automatic check_sum(input group_t sum, input longint started);
        group_t expected;
        sums_seen++;
        if (ignore_sums)
            return;
        sum_cycles.push_back(started);
        if (expected_sums.size() == 0) begin
            fail($sformatf("unexpected SUM packet for group %0d", sum.index));
            return;
        end
        expected = expected_sums.pop_front();
        if (sum.index != expected.index)
            fail($sformatf("SUM for group %0d, expected group %0d", sum.index, expected.index));
        for (int w = 0; w < 8; w++)
            if (sum.words[w] !== expected.words[w])
                fail($sformatf("SUM group %0d word %0d is %016h, expected %016h", sum.index, w,
                               sum.words[w], expected.words[w]));
    endtask

    task automatic take_beat(input logic [127:0] data, input logic last);
        if (m_beat == 0) begin
            if (data[127:124] == 4'd1) begin
                if (!last)
                    fail("CONFIG response without tlast");
                responses.push_back({data[107:96], data[31:0]});
            end else if (data[127:124] == 4'd4) begin
                if (last)
                    fail("SUM header with tlast");
                current_sum.index = int'(data[100:96]);
                current_sum_cycle = cycle;
                m_beat = 1;
            end else begin
                fail($sformatf("m_axis packet of type %0d", data[127:124]));
            end
        end else begin
            current_sum.words[2 * (m_beat - 1)] = data[63:0];
            current_sum.words[2 * (m_beat - 1) + 1] = data[127:64];
            if (m_beat == 4) begin
                if (!last)
                    fail("SUM packet without tlast on its fifth beat");
                m_beat = 0;
                check_sum(current_sum, current_sum_cycle);
            end else begin
                if (last)
                    fail("SUM packet ends early");
                m_beat++;
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (!rst_n) begin
            m_beat = 0;
            m_held = 1'b0;
        end else begin
            if (m_held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== m_held_beat))
                fail("m_axis beat changed before it was taken");
            if (m_axis_tvalid && m_axis_tready) begin
                take_beat(m_axis_tdata, m_axis_tlast);
                m_held = 1'b0;
            end else begin
                m_held = m_axis_tvalid === 1'b1;
                m_held_beat = {m_axis_tlast, m_axis_tdata};
            end
        end
        case (m_ready_mode)
            0: m_axis_tready <= 1'b1;
            1: m_axis_tready <= 1'b0;
            default: m_axis_tready <= ($urandom % 4) != 0;
        endcase
    end

    // Check what the peers received against the expected traffic
    task automatic compare_group(input string what, input int port, input group_t got,
                                 input bit present, input group_t expected, input int words);
        if (!present) begin
            fail($sformatf("peer %0d: unexpected %s entry %0d", port, what, got.index));
            return;
        end
        if (got.index != expected.index)
            fail($sformatf("peer %0d: %s entry %0d, expected %0d", port, what, got.index,
                           expected.index));
        for (int w = 0; w < words; w++)
            if (got.words[w] !== expected.words[w])
                fail($sformatf("peer %0d: %s entry %0d word %0d is %016h, expected %016h", port,
                               what, got.index, w, got.words[w], expected.words[w]));
    endtask

    always @(posedge core_clk) begin
        group_t got;
        group_t expected;
        bit     present;
        for (int n = 0; n < 8; n++) begin
            while (act_done[n].size() > 0) begin
                got = act_done[n].pop_front();
                if (!ignore_peer_traffic) begin
                    present = expected_data[n].size() > 0;
                    if (present)
                        expected = expected_data[n].pop_front();
                    compare_group("ACT slot", n, got, present, expected, 4);
                end
            end
            while (psum_done[n].size() > 0) begin
                got = psum_done[n].pop_front();
                if (!ignore_peer_traffic) begin
                    present = expected_psums[n].size() > 0;
                    if (present)
                        expected = expected_psums[n].pop_front();
                    compare_group("PSUM group", n, got, present, expected, 8);
                end
            end
        end
    end

    // Count TX lane words for the workload figure
    longint tx_lane_words = 0;

    always @(posedge core_clk) begin
        for (int n = 0; n < 8; n++)
            for (int l = 0; l < 2; l++)
                if (tx_valid_sampled[n][l] === 1'b1)
                    tx_lane_words++;
    end

    // Host operations
    task automatic push_beat(input logic [127:0] data, input logic last);
        ingress_queue.push_back({2'b00, last, data});
    endtask

    // Leave s_axis idle for some cycles between the beats around it
    task automatic push_idle(input int cycles);
        for (int i = 0; i < cycles; i++)
            ingress_queue.push_back({2'b01, 129'd0});
    endtask

    // Record the cycles in which the beat pushed last is first offered and taken
    task automatic mark_last_beat();
        ingress_queue[ingress_queue.size() - 1][130] = 1'b1;
    endtask

    task automatic clear_marks();
        marked_offers.delete();
        marked_cycles.delete();
    endtask

    task automatic wait_ingress();
        while (ingress_queue.size() > 0)
            @(posedge core_clk);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    function automatic logic [127:0] config_beat(input int addr, input bit write,
                                                 input logic [31:0] data);
        return {4'd1, write, 11'd0, 4'd0, 12'(addr), 64'd0, data};
    endfunction

    task automatic cfg_write(input int addr, input logic [31:0] data);
        push_beat(config_beat(addr, 1'b1, data), 1'b1);
    endtask

    // Wait for the response to a read that is already queued
    task automatic take_response(input int addr, output logic [31:0] data);
        logic [43:0] response;
        while (responses.size() == 0)
            @(posedge core_clk);
        response = responses.pop_front();
        if (response[43:32] != 12'(addr))
            fail($sformatf("read response for %03h, expected %03h", response[43:32], addr));
        data = response[31:0];
    endtask

    task automatic cfg_read(input int addr, output logic [31:0] data);
        push_beat(config_beat(addr, 1'b0, 32'd0), 1'b1);
        take_response(addr, data);
    endtask

    task automatic check_read(input int addr, input logic [31:0] expected, input string name,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        cfg_read(addr, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s (%03h) reads %08h, expected %08h (mask %08h)", name, addr, value,
                           expected, mask));
    endtask

    function automatic int port_reg(input int port, input int r);
        return 'h100 + 'h10 * port + r;
    endfunction

    task automatic set_owner_map(input logic [15:0] value);
        owner_map = value;
        cfg_write('h001, {16'd0, value});
    endtask

    task automatic set_contrib(input int value);
        contrib = value;
        cfg_write('h002, 32'(value));
    endtask

    // Write every row of one weight pair by two WEIGHT packets
    task automatic load_pair(input int pair);
        for (int bank = 2 * pair; bank < 2 * pair + 2; bank++) begin
            push_beat({4'd2, 10'd0, 2'(bank), 8'd0, 8'd0, 96'd0}, 1'b0);
            for (int row = 0; row < 256; row++)
                push_beat(weight_image[bank * 256 + row], row == 255);
        end
    endtask

    // Send activation sets from all eight peers, one token slot each
    task automatic send_sets(input int first, input int count);
        slot_command_t command;
        for (int i = 0; i < count; i++) begin
            for (int port = 0; port < 8; port++) begin
                for (int w = 0; w < 4; w++)
                    command.words[w] = act_word(first + i, port, w);
                command.slot = act_slot_sequence;
                slot_commands[port].push_back(command);
            end
            slot_sets.push_back(first + i);
            act_slot_sequence++;
        end
    endtask

    // Queue a sweep and the results that it must give
    task automatic start_sweep(input int pair, input int tiles, input int slots);
        group_t result;
        int     set;
        int     owner;
        cfg_write('h003, 32'((slots << 8) | ((tiles - 1) << 1) | pair));
        for (int n = 0; n < slots; n++) begin
            set = slot_sets.pop_front();
            for (int t = 0; t < tiles; t++) begin
                owner = int'((owner_map >> (4 * (2 * pair + t))) & 16'hF);
                result.index = group_count[owner] % 32;
                group_count[owner] = (group_count[owner] + 1) % 64;
                for (int w = 0; w < 8; w++)
                    result.words[w] = expect_word(pair, t, set, w);
                if (owner == 8) begin
                    if (contrib == 1)
                        expected_sums.push_back(result);
                end else begin
                    expected_psums[owner].push_back(result);
                end
            end
        end
    endtask

    // Send one DATA packet: a token slot for the peer on one port
    task automatic send_data(input int port);
        group_t expected;
        logic [63:0] words [4];
        for (int w = 0; w < 4; w++)
            words[w] = data_word(port, data_sequence[port], w);
        push_beat({4'd3, 9'd0, 3'(port), 112'd0}, 1'b0);
        push_beat({words[1], words[0]}, 1'b0);
        push_beat({words[3], words[2]}, 1'b1);
        expected.index = data_sequence[port] % 32;
        for (int w = 0; w < 8; w++)
            expected.words[w] = w < 4 ? words[w] : 64'd0;
        expected_data[port].push_back(expected);
        data_sequence[port]++;
    endtask

    function automatic bit traffic_done();
        if (expected_sums.size() > 0)
            return 1'b0;
        for (int n = 0; n < 8; n++)
            if (expected_psums[n].size() > 0 || expected_data[n].size() > 0)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic wait_traffic(input string name);
        phase = name;
        while (!traffic_done())
            @(posedge core_clk);
    endtask

    // Wait for every link, from both ends
    task automatic wait_links();
        logic [31:0] value;
        bit          up;
        phase = "link training";
        for (int n = 0; n < 8; n++)
            while (!peer_link[n])
                @(posedge core_clk);
        for (int n = 0; n < 8; n++) begin
            up = 1'b0;
            while (!up) begin
                cfg_read(port_reg(n, 1), value);
                up = value[1:0] == 2'd2 && value[5];
            end
        end
    endtask

    // Forget the host's window state, as after a flush of every device
    task automatic clear_host_state();
        for (int o = 0; o < 9; o++)
            group_count[o] = 0;
        for (int n = 0; n < 8; n++) begin
            data_sequence[n] = 0;
            expected_psums[n].delete();
            expected_data[n].delete();
        end
        slot_sets.delete();
        expected_sums.delete();
        act_slot_sequence = 0;
    endtask

    task automatic flush_peers();
        for (int n = 0; n < 8; n++)
            peer_flush_request[n] = 1'b1;
    endtask

    // Act as software after a flush: once every link has left training, read PSTATUS and
    // flush again each device with a port that shows peer_flushed
    task automatic settle_flush();
        logic [31:0] status;
        bit          device_again;
        bit          peer_again [8];
        int          peers_again;
        for (int round = 1; round <= 6; round++) begin
            phase = $sformatf("training after flush round %0d", round);
            wait_ingress();
            wait_cycles(50);

            // Wait for both ends of every link to leave training
            for (int n = 0; n < 8; n++)
                while (!peer_trained[n])
                    @(posedge core_clk);
            device_again = 1'b0;
            for (int n = 0; n < 8; n++) begin
                status = '0;
                while (status[1:0] != 2'd2)
                    cfg_read(port_reg(n, 1), status);
                if (status[7] && !status[6])
                    device_again = 1'b1;
            end
            peers_again = 0;
            for (int n = 0; n < 8; n++) begin
                peer_again[n] = peer_held[n] && peer_shows_flushed[n];
                if (peer_again[n])
                    peers_again++;
            end
            if (!device_again && peers_again == 0) begin
                $display("flush settled after %0d rounds at cycle %0d", round, cycle);
                wait_links();
                return;
            end

            // Flush the devices that face a flushed far end
            $display("flush round %0d: %0d device and %0d peers flushed again", round,
                     device_again, peers_again);
            if (device_again)
                cfg_write('h004, 32'd1);
            for (int n = 0; n < 8; n++)
                if (peer_again[n])
                    peer_flush_request[n] = 1'b1;
        end
        fail("links still held after six rounds of flushes");
    endtask

    task automatic allow_link_errors(input bit allow);
        for (int n = 0; n < 8; n++)
            peer_allow_errors[n] = allow;
    endtask

    // Withdraw every request and fault of the bench to the peers
    task automatic clear_peer_controls();
        for (int n = 0; n < 8; n++) begin
            peer_allow_errors[n] = 1'b0;
            peer_hold_release[n] = 1'b0;
            peer_hold_act_credit[n] = 1'b0;
            peer_hold_psum_credit[n] = 1'b0;
            peer_flush_request[n] = 1'b0;
            peer_device_reset[n] = 0;
            peer_corrupt[n] = 0;
            peer_retrain_after_act[n] = 0;
            peer_early_exit[n] = 1'b0;
            peer_retrain_delay[n] = 0;
        end
    endtask

    // Reset the device from the first cycle of the run, or before a second test
    task automatic start_up();
        for (int n = 0; n < 8; n++)
            peer_running[n] = 1'b1;
        clear_host_state();
        reset_request = 1'b1;
        wait_cycles(24);
        reset_request = 1'b0;
        m_ready_mode = 0;
        wait_links();
    endtask

    // Reset the device and every peer together, so that a second test starts as from power-up
    task automatic restart();
        phase = "restart";
        reset_request = 1'b1;
        @(posedge core_clk);
        ingress_queue.delete();
        responses.delete();
        clear_marks();
        head_offered = 1'b0;
        ignore_sums = 1'b0;
        sums_seen = 0;
        sum_cycles.delete();
        owner_map = 16'h8888;
        contrib = 1;
        clear_peer_controls();
        for (int n = 0; n < 8; n++)
            peer_device_reset[n] = 24;

        // Drop what the peers received before the reset
        ignore_peer_traffic = 1'b1;
        wait_cycles(2);
        ignore_peer_traffic = 1'b0;
        start_up();
    endtask

    // Registers by CONFIG packets
    task automatic test_config();
        logic [31:0] value;
        phase = "top register reset values";
        check_read('h000, 32'hEC4A_2A01, "ID");
        check_read('h001, 32'h0000_8888, "OWNER_MAP");
        check_read('h002, 32'd1, "CONTRIB");
        check_read('h003, 32'd0, "SWEEP");
        check_read('h005, 32'd4096, "WAIT_LIMIT");
        check_read('h006, 32'd65536, "WATCHDOG");
        check_read('h007, 32'd0, "STATUS");
        check_read('h008, 32'd0, "DISCARDED");
        check_read('h009, 32'd0, "RED_STALLS");
        check_read('h00A, 32'd0, "RESULTS");
        check_read('h00B, 32'd0, "SUMS");
        check_read('h00C, 32'd0, "unused 00C");
        check_read('h0FF, 32'd0, "unused 0FF");
        check_read('h180, 32'd0, "unused 180");
        check_read('hFFF, 32'd0, "unused FFF");

        phase = "top register writes";
        cfg_write('h001, 32'h0000_3812);
        check_read('h001, 32'h0000_3812, "OWNER_MAP after write", 32'h0000_FFFF);
        cfg_write('h002, 32'd5);
        check_read('h002, 32'd5, "CONTRIB after write");
        cfg_write('h002, 32'd0);
        check_read('h002, 32'd1, "CONTRIB written 0");
        cfg_write('h002, 32'd12);
        check_read('h002, 32'd9, "CONTRIB written 12");
        cfg_write('h005, 32'd1234);
        check_read('h005, 32'd1234, "WAIT_LIMIT after write");
        cfg_write('h006, 32'd777);
        check_read('h006, 32'd777, "WATCHDOG after write");
        cfg_write('h006, 32'd65536);
        cfg_write('h000, 32'h1234_5678);
        check_read('h000, 32'hEC4A_2A01, "ID after write");
        cfg_write('h008, 32'h55);
        check_read('h008, 32'd0, "DISCARDED after write");
        cfg_write('h0FE, 32'hFFFF_FFFF);
        check_read('h0FE, 32'd0, "unused 0FE after write");

        // Write and read in back-to-back beats
        cfg_write('h001, 32'h0000_8765);
        check_read('h001, 32'h0000_8765, "OWNER_MAP read in the cycle after its write", 32'h0000_FFFF);

        // Issue reads back to back: responses in request order
        phase = "read order";
        for (int a = 0; a < 12; a++)
            push_beat(config_beat(a == 4 ? 'h00C : a, 1'b0, 32'd0), 1'b1);
        for (int a = 0; a < 12; a++) begin
            while (responses.size() == 0)
                @(posedge core_clk);
            value = responses.pop_front()[43:32];
            if (value != 32'(a == 4 ? 'h00C : a))
                fail($sformatf("response %0d for address %03h", a, value));
        end

        // Hold m_axis over three reads, so that responses wait in the output and skid registers.
        // None of them is a SUM packet, so SUMS must stay 0.
        phase = "reads behind a held m_axis";
        m_ready_mode = 1;
        for (int a = 0; a < 3; a++)
            push_beat(config_beat(a, 1'b0, 32'd0), 1'b1);
        wait_ingress();
        wait_cycles(20);
        m_ready_mode = 0;
        for (int a = 0; a < 3; a++) begin
            logic [43:0] response;
            while (responses.size() == 0)
                @(posedge core_clk);
            response = responses.pop_front();
            if (response[43:32] != 12'(a))
                fail($sformatf("held response %0d for address %03h", a, response[43:32]));
            if (a == 0 && response[31:0] != 32'hEC4A_2A01)
                fail($sformatf("held ID response reads %08h", response[31:0]));
        end
        check_read('h00B, 32'd0, "SUMS after responses held on m_axis");

        phase = "port registers";
        for (int n = 0; n < 8; n++) begin
            check_read(port_reg(n, 0), 32'd0, $sformatf("PCTRL %0d", n));
            check_read(port_reg(n, 1), 32'h0000_003E, $sformatf("PSTATUS %0d state", n), 32'h0000_00FF);
            check_read(port_reg(n, 2), 32'd0, $sformatf("CRC_ERRORS %0d", n));
            check_read(port_reg(n, 3), 32'd0, $sformatf("RETRAINS %0d", n));
            check_read(port_reg(n, 5), 32'd0, $sformatf("unused port register 5 of %0d", n));
        end

        // Wait for credits to settle, then read them
        wait_cycles(200);
        for (int n = 0; n < 8; n++)
            check_read(port_reg(n, 1), {16'd0, 3'd4, 5'd16, 8'h3E}, $sformatf("PSTATUS %0d credits", n),
                       32'h0000_FFFF);

        // Retrain one port
        phase = "retrain";
        cfg_write(port_reg(3, 0), 32'h10);
        check_read(port_reg(3, 0), 32'd0, "PCTRL retrain bit reads 0", 32'h0000_0013);
        wait_cycles(50);
        wait_links();
        check_read(port_reg(3, 3), 32'd1, "RETRAINS 3 after retrain");
        check_read(port_reg(4, 3), 32'd0, "RETRAINS 4 after retrain of 3");
        check_read(port_reg(3, 2), 32'd0, "CRC_ERRORS 3 after retrain");

        // Retrain every port through its own PCTRL. Each peer leaves training too early, so the
        // port meets a flit header in training, hunts again and sends the far end back to training.
        phase = "retrain every port";
        for (int n = 0; n < 8; n++)
            peer_early_exit[n] = 1'b1;
        for (int n = 0; n < 8; n++)
            cfg_write(port_reg(n, 0), 32'h10);
        wait_ingress();
        wait_cycles(50);
        wait_links();
        for (int n = 0; n < 8; n++)
            check_read(port_reg(n, 3), n == 3 ? 32'd2 : 32'd1,
                       $sformatf("RETRAINS %0d after a retrain of every port", n));

        // Queue two sweeps that wait for data; a third is dropped
        phase = "sweep queue";
        cfg_write('h003, 32'h0000_0100);
        cfg_write('h003, 32'h0000_0101);
        check_read('h003, 32'd2, "SWEEP with two queued", 32'h0000_001F);
        check_read('h007, 32'h0000_000C, "STATUS with two sweeps queued");
        cfg_write('h003, 32'h0000_0100);
        check_read('h003, 32'd2, "SWEEP after a third write", 32'h0000_001F);
        check_read('h007, 32'h0000_001C, "STATUS after a dropped sweep");

        // Flush the queued sweeps
        phase = "flush of queued sweeps";
        cfg_write('h004, 32'd1);
        flush_peers();
        check_read('h003, 32'd0, "SWEEP after FLUSH", 32'h0000_001F);
        check_read('h007, 32'd0, "STATUS after FLUSH", 32'h0000_000F);
        check_read('h001, 32'h0000_8765, "OWNER_MAP kept by FLUSH", 32'h0000_FFFF);
        settle_flush();
        for (int n = 0; n < 8; n++)
            check_read(port_reg(n, 1), 32'h0000_003E, $sformatf("PSTATUS %0d after FLUSH", n),
                       32'h0000_00FF);
    endtask

    // Sweep with results to a remote owner and to local egress
    task automatic test_sweep();
        phase = "weights";
        load_pair(0);
        set_owner_map(16'h8882);

        // Every peer returns to training one idle word after its first ACT flit, so each
        // port trains while its RX buffer still holds that flit
        for (int n = 0; n < 8; n++)
            peer_retrain_after_act[n] = 1;
        send_sets(0, 2);
        start_sweep(0, 2, 2);
        for (int i = 0; i < 6; i++) begin
            send_data(2);
            send_data(7);
        end
        wait_traffic("sweep results");
        check_read('h00A, 32'd4, "RESULTS");
        check_read('h00B, 32'd2, "SUMS");
        check_read('h007, 32'd0, "STATUS after the sweep", 32'h0000_000F);
        check_read('h008, 32'd0, "DISCARDED after the sweep");

        // Hold back port s's words of slot s, so that each port in turn is the last one
        // present. The gap lets the slot before finish and the array reach every bank.
        phase = "one port late";
        set_owner_map(16'h8888);
        for (int s = 0; s < 8; s++)
            send_set_ports(16 + s, act_slot_sequence + s, ~(8'd1 << s));
        for (int s = 0; s < 8; s++)
            slot_sets.push_back(16 + s);
        start_sweep(0, 1, 8);
        for (int s = 0; s < 8; s++) begin
            wait_cycles(LATE_PORT_GAP);
            send_set_ports(16 + s, act_slot_sequence + s, 8'd1 << s);
        end
        act_slot_sequence += 8;
        wait_traffic("sums with one port late");
    endtask

    task automatic send_set_ports(input int set, input int slot, input logic [7:0] ports);
        slot_command_t command;
        for (int port = 0; port < 8; port++) begin
            if (ports[port]) begin
                for (int w = 0; w < 4; w++)
                    command.words[w] = act_word(set, port, w);
                command.slot = slot;
                slot_commands[port].push_back(command);
            end
        end
    endtask

    // Reduction of peer contributions with the local result
    task automatic push_psum(input int port, input int addr, input int count, input int words_base,
                             input int first_word, input bit new_group, input int gap);
        psum_command_t command;
        command.addr = 8'(addr);
        command.count = count;
        for (int w = 0; w < 3; w++)
            command.words[w] = w < count ? reduce_image[words_base + first_word + w] : 64'd0;
        command.new_group = new_group;
        command.number = addr / 8;
        command.gap = gap;
        psum_commands[port].push_back(command);
    endtask

    task automatic wait_psum_credit(input int port);
        while (peer_psum_credit[port] < 4 || peer_busy[port])
            @(posedge core_clk);
    endtask

    // Send contribution 0 or 1 of a rounding case to one group, as flits of 3, 3 and 2 words
    task automatic send_round_group(input int port, input int group, input int contribution);
        int base;
        base = group * 24 + contribution * 8;
        for (int w = 0; w < 8; w++)
            reduce_source[w] = round_image[base + w];
        push_psum_words(port, 8 * group, 3, 0, 1'b1);
        push_psum_words(port, 8 * group + 3, 3, 3, 1'b0);
        push_psum_words(port, 8 * group + 6, 2, 6, 1'b0);
    endtask

    // Send one word of a rounding case as a one-word flit, gap idle words after the last flit
    task automatic send_round_word(input int port, input int group, input int contribution,
                                   input int w, input int gap);
        psum_command_t command;
        command.addr = 8'(8 * group + w);
        command.count = 1;
        command.words[0] = round_image[group * 24 + contribution * 8 + w];
        command.words[1] = 64'd0;
        command.words[2] = 64'd0;
        command.new_group = w == 0;
        command.number = group;
        command.gap = gap;
        psum_commands[port].push_back(command);
    endtask

    // Stream word 7 of groups 2 and up, and wait until the words issue into the reduction
    // pipeline, which they do for about 60 cycles
    task automatic stream_last_words();
        for (int g = 2; g < ROUND_GROUPS; g++)
            send_round_word(g % 8, g, 0, 7, 0);
        wait_cycles(STREAM_PULSE_DELAY + 8);
    endtask

    // Send a contribution with word 7 last, after a gap, so that a group drained without
    // word 7's contribution shows in its sum
    task automatic send_round_late(input int port, input int group, input int contribution);
        int base;
        base = group * 24 + contribution * 8;
        for (int w = 0; w < 8; w++)
            reduce_source[w] = round_image[base + w];
        push_psum_words(port, 8 * group, 3, 0, 1'b1);
        push_psum_words(port, 8 * group + 3, 3, 3, 1'b0);
        push_psum_words(port, 8 * group + 6, 1, 6, 1'b0);
        send_round_word(port, group, contribution, 7, LATE_WORD_GAP);
    endtask

    task automatic push_psum_words(input int port, input int addr, input int count,
                                   input int first_word, input bit new_group);
        psum_command_t command;
        command.addr = 8'(addr);
        command.count = count;
        for (int w = 0; w < 3; w++)
            command.words[w] = w < count ? reduce_source[first_word + w] : 64'd0;
        command.new_group = new_group;
        command.number = addr / 8;
        command.gap = 0;
        psum_commands[port].push_back(command);
    endtask

    // Reduce both contributions of the rounding cases into groups first to last, from
    // peers that change from word to word, and expect each sum from +0
    task automatic reduce_rounding(input int first, input int last);
        group_t total;
        set_contrib(2);
        wait_ingress();
        wait_cycles(8);
        for (int g = first; g <= last; g++) begin
            total.index = g;
            for (int w = 0; w < 8; w++)
                total.words[w] = round_image[g * 24 + 16 + w];
            expected_sums.push_back(total);
            send_round_group((2 * g) % 8, g, 0);
            send_round_late(((2 * g + 1) % 8), g, 1);
        end
        wait_traffic("rounded sums");
    endtask

    // Complete words 0 to 6 of the first groups with both contributions, then send word 7 of
    // one group at a time and wait for its sum. No group may drain before its word 7 is sent.
    task automatic reduce_word7_last(input int groups);
        group_t total;
        set_contrib(2);
        wait_ingress();
        wait_cycles(8);
        for (int g = 0; g < groups; g++) begin
            for (int c = 0; c < 2; c++) begin
                for (int w = 0; w < 8; w++)
                    reduce_source[w] = round_image[g * 24 + c * 8 + w];
                push_psum_words((2 * g + c) % 8, 8 * g, 3, 0, 1'b1);
                push_psum_words((2 * g + c) % 8, 8 * g + 3, 3, 3, 1'b0);
                push_psum_words((2 * g + c) % 8, 8 * g + 6, 1, 6, 1'b0);
            end
        end
        for (int n = 0; n < 8; n++)
            while (peer_busy[n])
                @(posedge core_clk);
        wait_cycles(100);
        for (int g = 0; g < groups; g++) begin
            total.index = g;
            for (int w = 0; w < 8; w++)
                total.words[w] = round_image[g * 24 + 16 + w];
            expected_sums.push_back(total);
            send_round_word((2 * g) % 8, g, 0, 7, 0);
            send_round_word((2 * g + 1) % 8, g, 1, 7, 0);
            wait_traffic($sformatf("sum of group %0d after its word 7", g));
        end
    endtask

    task automatic test_reduce();
        group_t      total;
        logic [31:0] stalls;
        int          a;
        int          b;
        phase = "weights";
        load_pair(1);
        set_contrib(3);
        wait_ingress();

        // Send both contributions of groups 0 to 2 from peer 1, flits 0, 1 and 2 idle words apart
        phase = "peer contributions";
        for (int g = 0; g < 3; g++) begin
            a = g * 24;
            b = g * 24 + 8;
            wait_psum_credit(1);
            push_psum(1, 8 * g, 3, a, 0, 1'b1, 0);
            push_psum(1, 8 * g, 3, b, 0, 1'b0, g);
            push_psum(1, 8 * g + 3, 3, a, 3, 1'b0, g);
            push_psum(1, 8 * g + 3, 3, b, 3, 1'b0, g);
            wait_cycles(2);
            wait_psum_credit(1);
            push_psum(1, 8 * g + 6, 2, a, 6, 1'b0, 0);
            push_psum(1, 8 * g + 6, 2, b, 6, 1'b0, g);
            wait_cycles(2);
        end

        // Send group 3 as one-word flits, so that accesses to one word are 2 apart
        a = 3 * 24;
        b = 3 * 24 + 8;
        for (int w = 0; w < 8; w += 2) begin
            wait_psum_credit(1);
            push_psum(1, 24 + w, 1, a, w, w == 0, 0);
            push_psum(1, 24 + w, 1, b, w, 1'b0, 0);
            push_psum(1, 24 + w + 1, 1, a, w + 1, 1'b0, 0);
            push_psum(1, 24 + w + 1, 1, b, w + 1, 1'b0, 0);
            wait_cycles(2);
        end

        // Send group 4 from two peers at once
        a = 4 * 24;
        b = 4 * 24 + 8;
        wait_psum_credit(1);
        wait_psum_credit(2);
        push_psum(1, 32, 3, a, 0, 1'b1, 0);
        push_psum(2, 32, 3, b, 0, 1'b1, 0);
        push_psum(1, 35, 3, a, 3, 1'b0, 0);
        push_psum(2, 35, 3, b, 3, 1'b0, 0);
        push_psum(1, 38, 2, a, 6, 1'b0, 0);
        push_psum(2, 38, 2, b, 6, 1'b0, 0);

        // Let the local results complete every group
        phase = "local results";
        for (int g = 0; g < REDUCE_GROUPS; g++) begin
            total.index = g;
            for (int w = 0; w < 8; w++)
                total.words[w] = reduce_image[g * 24 + 16 + w];
            expected_sums.push_back(total);
        end
        send_sets(EXACT_SET, REDUCE_GROUPS);
        start_sweep(1, 1, REDUCE_GROUPS);
        wait_traffic("reduced sums");
        cfg_read('h009, stalls);
        $display("RED_STALLS %0d", stalls);
        check_read('h00B, 32'(REDUCE_GROUPS), "SUMS after reduction");
        check_read('h007, 32'd0, "STATUS after reduction", 32'h0000_000F);
    endtask

    // Hold m_axis, then release it: every sum arrives
    task automatic test_backpressure();
        phase = "weights";
        load_pair(0);
        send_sets(4, 2);
        m_ready_mode = 1;
        start_sweep(0, 2, 2);
        phase = "m_axis held";
        wait_cycles(4 * SLOT_TILE_DOTS + 600);
        if (sums_seen != 0)
            fail("a SUM packet moved while tready was low");
        if (m_axis_tvalid !== 1'b1)
            fail("no SUM packet waiting while tready is low");
        m_ready_mode = 2;
        wait_traffic("sums after release");
        check_read('h00B, 32'd4, "SUMS after backpressure");

        // Withhold every peer's ACT credit: the link takes 8 slots a port and the DATA
        // queue 2 more, so the eleventh DATA packet to a port must wait for its credit
        phase = "DATA queues full";
        for (int n = 0; n < 8; n++)
            peer_hold_act_credit[n] = 1'b1;
        for (int i = 0; i < 10; i++)
            for (int n = 0; n < 8; n++)
                send_data(n);
        for (int n = 0; n < 8; n++)
            send_data(n);
        wait_cycles(400);

        // The decoder may take the header beat of the packet that waits, so allow one beat less
        if (ingress_queue.size() < 23 || ingress_queue.size() > 24)
            fail($sformatf("%0d beats left on s_axis with every DATA queue full, expected 24",
                           ingress_queue.size()));

        // Return the credit one port at a time
        for (int n = 0; n < 8; n++) begin
            peer_hold_act_credit[n] = 1'b0;
            wait_cycles(120);
            if (n < 7 && (ingress_queue.size() < 20 - 3 * n || ingress_queue.size() > 21 - 3 * n))
                fail($sformatf("%0d beats left on s_axis after the credit of port %0d returned, expected %0d",
                               ingress_queue.size(), n, 21 - 3 * n));
        end
        wait_traffic("DATA after the credit returned");

        // Withhold peer 1's PSUM credit while four results for it are issued
        phase = "PSUM queue full";
        peer_hold_psum_credit[1] = 1'b1;
        set_owner_map(16'h8881);
        send_sets(6, 4);
        start_sweep(0, 1, 4);
        wait_cycles(5 * SLOT_TILE_DOTS);
        if (expected_psums[1].size() != 3)
            fail($sformatf("peer 1 took %0d results with four PSUM flits of credit, expected 1",
                           4 - expected_psums[1].size()));
        peer_hold_psum_credit[1] = 1'b0;
        wait_traffic("PSUM after the credit returned");
    endtask

    // Fill the reorder and reduction windows, then wrap both rings
    task automatic test_wrap();
        bit full;
        phase = "weights";
        load_pair(0);
        m_ready_mode = 1;
        send_sets(0, 33);
        phase = "reorder window full";
        full = 1'b0;
        while (!full) begin
            @(posedge core_clk);
            full = 1'b1;
            for (int n = 0; n < 8; n++)
                if (peer_slot_credit[n] != 0 || peer_link[n] == 1'b0)
                    full = 1'b0;
        end
        wait_cycles(100);
        for (int n = 0; n < 8; n++)
            if (peer_far_slot_rel[n] != 0)
                fail($sformatf("peer %0d saw slots released before any sweep", n));
        start_sweep(0, 1, 16);
        start_sweep(0, 1, 16);

        // Queue the third sweep once the first has issued its last tile
        phase = "first sweep";
        while (peer_far_slot_rel[0] < 16)
            @(posedge core_clk);
        wait_cycles(600);
        start_sweep(0, 1, 1);
        phase = "reduction window full";
        while (peer_far_slot_rel[0] < 32)
            @(posedge core_clk);
        wait_cycles(2 * SLOT_TILE_DOTS + 200);
        if (sums_seen != 0)
            fail("a SUM packet moved while tready was low");
        for (int n = 0; n < 8; n++)
            if (peer_far_slot_rel[n] != 32)
                fail($sformatf("peer %0d saw %0d slots released with the reduction window full",
                               n, peer_far_slot_rel[n]));
        m_ready_mode = 0;
        wait_traffic("sums after the wrap");
        for (int n = 0; n < 8; n++)
            if (peer_far_slot_rel[n] != 33)
                fail($sformatf("peer %0d saw %0d slots released, expected 33", n, peer_far_slot_rel[n]));
        check_read('h00B, 32'd33, "SUMS after the wrap");
    endtask

    // Start traffic of every kind for the reset runs
    task automatic start_traffic(input int data_port0, input int data_port1);
        load_pair(0);
        set_owner_map(16'h8882);
        send_sets(0, 2);
        start_sweep(0, 2, 2);
        for (int i = 0; i < 16; i++) begin
            send_data(data_port0);
            send_data(data_port1);
        end
        phase = "first sum";
        while (sums_seen == 0)
            @(posedge core_clk);
        wait_cycles(40);
    endtask

    // Check the device end to end after a reset
    task automatic run_again(input int first_set, input int data_port0, input int data_port1);
        load_pair(0);
        set_owner_map(16'h8882);
        send_sets(first_set, 1);
        start_sweep(0, 2, 1);
        for (int i = 0; i < 4; i++) begin
            send_data(data_port0);
            send_data(data_port1);
        end
        wait_traffic("traffic after the reset");
    endtask

    // Device reset in mid-traffic, with an access in the first cycle after it
    task automatic test_reset();
        logic [43:0] value;
        start_traffic(0, 3);

        // Leave groups 2 and 3 part-filled: one of the two contributions of every word
        phase = "part-filled groups";
        set_contrib(2);
        send_round_group(1, 2, 1);
        send_round_group(4, 3, 0);
        wait_ingress();
        wait_cycles(4);
        while (peer_busy[1] || peer_busy[4])
            @(posedge core_clk);
        wait_cycles(80);

        // Pulse rst_n for less than a lane round trip, then hold it for longer than 64 cycles
        phase = "short rst_n";
        allow_link_errors(1'b1);
        reset_request = 1'b1;
        @(posedge core_clk);
        ingress_queue.delete();
        ignore_sums = 1'b1;
        ignore_peer_traffic = 1'b1;
        clear_host_state();
        owner_map = 16'h8888;
        contrib = 1;
        wait_cycles(2);
        reset_request = 1'b0;
        wait_cycles(6);
        phase = "rst_n";
        reset_request = 1'b1;
        wait_cycles(80);
        ignore_sums = 1'b0;
        push_beat(config_beat('h001, 1'b0, 32'd0), 1'b1);
        reset_request = 1'b0;
        @(posedge core_clk);
        #(period_ns / 4.0);
        if (rst_n !== 1'b1 || s_axis_tvalid !== 1'b1)
            fail("bench did not offer a beat in the first cycle after reset");
        while (responses.size() == 0)
            @(posedge core_clk);
        value = responses.pop_front();
        if (value != {12'h001, 32'h0000_8888})
            fail($sformatf("read in the first cycle after reset returned %011h", value));
        check_read('h00A, 32'd0, "RESULTS after reset");

        // Every running peer must end held and show peer_flushed
        phase = "peers facing a reset device";
        for (int n = 0; n < 8; n++) begin
            longint deadline;
            deadline = cycle + 3000;
            while (!(peer_held[n] && peer_shows_flushed[n]) && cycle < deadline)
                @(posedge core_clk);
            if (!(peer_held[n] && peer_shows_flushed[n]))
                fail($sformatf("peer %0d is not held with peer_flushed after the device reset", n));
        end
        for (int n = 0; n < 8; n++) begin
            logic [31:0] status;
            cfg_read(port_reg(n, 1), status);
            if (status[1:0] != 2'd2 || status[7:5] != 3'b010)
                fail($sformatf("PSTATUS %0d reads %08h facing a running peer", n, status));
        end

        // Flush the peers, as software does for every device that shows peer_flushed
        phase = "peer flush";
        settle_flush();
        ignore_peer_traffic = 1'b0;
        allow_link_errors(1'b0);
        run_again(8, 0, 3);
        check_read('h00A, 32'd2, "RESULTS after the run that followed reset");

        // Each word of the groups left part-filled must start again from +0
        phase = "sums on part-filled groups";
        reduce_rounding(1, 4);

        // Pulse rst_n for one cycle while one-word PSUM flits stream through the reduction
        // pipeline, at three consecutive offsets from the stream's start. Each flit completes
        // word 7 of one of groups 0 to 7, so a word that outlived the reset in the pipeline would
        // mark that word complete, and its group would drain before its word 7 is sent again.
        for (int offset = 0; offset < 3; offset++) begin
            phase = $sformatf("one-cycle rst_n at offset %0d", offset);
            set_contrib(1);
            wait_ingress();
            wait_cycles(8);
            for (int g = 0; g < 8; g++)
                send_round_word(g, g, 0, 7, 0);
            wait_cycles(STREAM_PULSE_DELAY + offset);
            allow_link_errors(1'b1);
            ignore_sums = 1'b1;
            ignore_peer_traffic = 1'b1;
            @(negedge core_clk);
            reset_request = 1'b1;
            @(negedge core_clk);
            reset_request = 1'b0;
            $display("one-cycle rst_n at cycle %0d", cycle);
            clear_host_state();
            owner_map = 16'h8888;
            contrib = 1;
            wait_cycles(80);
            ignore_sums = 1'b0;
            settle_flush();
            ignore_peer_traffic = 1'b0;
            allow_link_errors(1'b0);
            check_read('h002, 32'd1, "CONTRIB after a one-cycle rst_n");
            phase = $sformatf("sums after a one-cycle rst_n at offset %0d", offset);
            reduce_word7_last(8);
        end
    endtask

    // Lane reset through the port registers in mid-traffic
    task automatic test_lane_reset();
        logic [31:0] value;
        start_traffic(5, 2);
        phase = "peers idle";
        for (int n = 0; n < 8; n++)
            while (peer_busy[n])
                @(posedge core_clk);
        phase = "lane reset";
        cfg_write(port_reg(5, 0), 32'h1);
        wait_ingress();
        wait_cycles(40);
        cfg_write(port_reg(5, 0), 32'h0);
        cfg_read(port_reg(5, 1), value);
        if (value[1:0] == 2'd2)
            fail("port 5 link up in the cycle after its lane reset ended");
        send_sets(8, 1);
        start_sweep(0, 2, 1);
        for (int i = 0; i < 4; i++)
            send_data(5);
        wait_links();
        check_read(port_reg(5, 3), 32'd1, "RETRAINS 5 after the lane reset");
        check_read(port_reg(5, 2), 32'd0, "CRC_ERRORS 5 after the lane reset");
        check_read(port_reg(5, 1), 32'h0000_0020, "PSTATUS 5 flags after the lane reset",
                   32'h0000_00E0);
        check_read(port_reg(4, 3), 32'd0, "RETRAINS 4 after the lane reset of 5");
        wait_traffic("traffic after the lane reset");
        check_read('h00A, 32'd6, "RESULTS after the lane reset");

        // Reset every other lane alone. Read PSTATUS in the first cycle after the reset ends and
        // offer DATA for the port right behind the read. The packet waits while the port trains,
        // so a read behind it would come too late.
        phase = "every lane reset";
        for (int n = 0; n < 8; n++) begin
            for (int l = 0; l < 2; l++) begin
                if (n != 5 || l != 0) begin
                    $display("lane reset of port %0d lane %0d at cycle %0d", n, l, cycle);
                    cfg_write(port_reg(n, 0), 32'(1 << l));
                    wait_ingress();
                    wait_cycles(40);
                    clear_marks();
                    cfg_write(port_reg(n, 0), 32'h0);
                    mark_last_beat();
                    push_beat(config_beat(port_reg(n, 1), 1'b0, 32'd0), 1'b1);
                    mark_last_beat();
                    send_data(n);
                    take_response(port_reg(n, 1), value);
                    if (marked_cycles[1] != marked_cycles[0] + 1)
                        fail($sformatf("PSTATUS %0d read taken %0d cycles after the write that ends its lane %0d reset",
                                       n, marked_cycles[1] - marked_cycles[0], l));
                    if (value[1:0] == 2'd2)
                        fail($sformatf("port %0d link up in the cycle after its lane %0d reset ended", n, l));
                    wait_links();
                    check_read(port_reg(n, 3), n == 5 ? 32'd2 : 32'd1 + 32'(l),
                               $sformatf("RETRAINS %0d after the reset of lane %0d", n, l));
                    check_read(port_reg(n, 2), 32'd0, $sformatf("CRC_ERRORS %0d after the reset of lane %0d", n, l));
                end
            end
        end
        wait_traffic("DATA after every lane reset");
    endtask

    // Window flush in mid-traffic
    task automatic test_flush();
        logic [31:0] value;
        start_traffic(1, 6);
        send_sets(2, 2);
        phase = "flush";
        wait_ingress();
        allow_link_errors(1'b1);
        ignore_sums = 1'b1;
        ignore_peer_traffic = 1'b1;

        // Write FLUSH while the peers stream one-word PSUM flits into the reduction pipeline.
        // Each completes word 7 of its group, so a word left in flight would mark that word
        // complete after the flush.
        stream_last_words();
        cfg_write('h004, 32'd1);
        push_beat(config_beat('h003, 1'b0, 32'd0), 1'b1);
        wait_ingress();
        flush_peers();
        clear_host_state();
        while (responses.size() == 0)
            @(posedge core_clk);
        value = responses.pop_front()[31:0];
        if (value[4:0] != 5'd0)
            fail($sformatf("SWEEP reads %0d in the cycle after FLUSH", value[4:0]));
        ignore_sums = 1'b0;
        check_read('h007, 32'd0, "STATUS after FLUSH", 32'h0000_000B);
        settle_flush();
        wait_cycles(20);
        ignore_peer_traffic = 1'b0;
        allow_link_errors(1'b0);
        run_again(12, 1, 6);

        // Words that were in the pipeline at the flush must not count
        phase = "sums after the flush";
        reduce_rounding(1, ROUND_GROUPS - 1);
    endtask

    // Decoder discard state after the wait limit
    task automatic test_discard();
        longint offered;
        longint waited;
        phase = "malformed packets";
        load_pair(0);
        push_beat({4'd6, 124'd0}, 1'b0);
        push_beat(128'd1, 1'b1);
        push_beat({4'd3, 9'd0, 3'd4, 112'd0}, 1'b1);
        push_beat(config_beat('h001, 1'b1, 32'h0000_1111), 1'b0);
        push_beat(128'd2, 1'b1);
        push_beat({4'd2, 10'd0, 2'd1, 8'd0, 8'd0, 96'd0}, 1'b1);
        push_beat({4'd3, 9'd0, 3'd4, 112'd0}, 1'b0);
        push_beat(128'd3, 1'b0);
        push_beat(128'd4, 1'b0);
        push_beat(128'd5, 1'b1);
        check_read('h008, 32'd5, "DISCARDED after five malformed packets");
        check_read('h001, 32'h0000_8888, "OWNER_MAP after a malformed write", 32'h0000_FFFF);
        send_data(4);
        wait_traffic("DATA after malformed packets");

        // Block a WEIGHT packet behind a sweep that has no data
        phase = "wait limit";
        cfg_write('h005, 32'd64);
        cfg_write('h003, 32'h0000_0100);
        wait_ingress();
        offered = cycle;
        push_beat({4'd2, 10'd0, 2'd0, 8'd0, 8'd0, 96'd0}, 1'b0);
        push_beat(weight_image[0], 1'b1);
        wait_ingress();
        waited = cycle - offered;
        $display("blocked WEIGHT packet waited %0d cycles", waited);
        if (waited < 64 || waited > 64 + 24)
            fail($sformatf("WEIGHT packet waited %0d cycles with WAIT_LIMIT 64", waited));
        push_beat({4'd3, 9'd0, 3'd4, 112'd0}, 1'b0);
        push_beat(128'd6, 1'b0);
        push_beat(128'd7, 1'b1);
        check_read('h007, 32'h0000_000A, "STATUS in the discard state", 32'h0000_000B);
        check_read('h008, 32'd7, "DISCARDED in the discard state");
        wait_cycles(200);
        if (act_done[4].size() > 0)
            fail("a discarded DATA packet reached its peer");

        // End the discard state by FLUSH
        phase = "flush ends discarding";
        cfg_write('h004, 32'd1);
        flush_peers();
        clear_host_state();
        check_read('h007, 32'd0, "STATUS after FLUSH", 32'h0000_000B);
        settle_flush();
        load_pair(0);
        send_data(4);
        wait_traffic("DATA after the discard state");
        check_read('h008, 32'd7, "DISCARDED after FLUSH");
    endtask

    // Queue token slots for one peer whose payload words look like ALIGN words on both lanes,
    // with seq rising by one along each flit
    task automatic send_align_like_slots(input int port, input int count);
        slot_command_t command;
        logic [31:0]   lane;
        for (int i = 0; i < count; i++) begin
            for (int w = 0; w < 4; w++) begin
                lane = {8'h2A, 4'(3 * i + w), 20'(i * 16 + w)};
                command.words[w] = {lane ^ 32'h0000_5000, lane};
            end
            command.slot = act_slot_sequence;
            slot_commands[port].push_back(command);
            act_slot_sequence++;
        end
    endtask

    // Bad flits: a CREDIT flit retrains the port, a lost ACT flit stalls the sequencer
    task automatic test_link_error();
        logic [31:0] value;
        int          trainings;
        load_pair(0);
        phase = "bad CREDIT flit";
        trainings = peer_trainings[3];
        peer_corrupt[3] = 3;
        while (peer_trainings[3] == trainings)
            @(posedge core_clk);
        wait_links();
        check_read(port_reg(3, 2), 32'd1, "CRC_ERRORS 3 after a bad CREDIT flit");
        check_read(port_reg(3, 3), 32'd1, "RETRAINS 3 after a bad CREDIT flit");
        check_read(port_reg(3, 1), 32'h0000_0020, "PSTATUS 3 flags after a bad CREDIT flit",
                   32'h0000_00E0);
        send_sets(0, 1);
        start_sweep(0, 2, 1);
        wait_traffic("sweep after a bad CREDIT flit");

        // Lose one ACT flit: the slot never completes and the watchdog reports it
        phase = "bad ACT flit";
        cfg_write('h006, 32'd300);
        peer_corrupt[6] = 1;
        send_sets(2, 1);
        cfg_write('h003, 32'h0000_0100);
        value = 0;
        for (int i = 0; i < 40 && !value[0]; i++) begin
            wait_cycles(50);
            cfg_read('h007, value);
        end
        if (!value[0])
            fail("STATUS.stalled not set with a slot missing a flit");
        check_read(port_reg(6, 2), 32'd1, "CRC_ERRORS 6 after a bad ACT flit");
        check_read('h00A, 32'd2, "RESULTS with a slot missing a flit");

        // Break port 4's link inside a stream of ACT payload words that look like ALIGN words on
        // both lanes, three in a row at most. Peer 4 keeps sending for 48 more words, as over a
        // long channel, so the port hunts over them, and it must not report itself aligned.
        phase = "hunt over payload that looks like ALIGN words";
        trainings = peer_trainings[4];
        peer_retrain_delay[4] = 48;
        peer_corrupt[4] = 1;
        send_align_like_slots(4, 12);
        while (peer_trainings[4] == trainings)
            @(posedge core_clk);
        wait_links();
        peer_retrain_delay[4] = 0;
        check_read(port_reg(4, 2), 32'd1, "CRC_ERRORS 4 after a bad flit among ALIGN-like words");

        // Recover by a flush of every device
        phase = "flush after the lost flit";
        cfg_write('h004, 32'd1);
        flush_peers();
        clear_host_state();
        check_read('h007, 32'd0, "STATUS after FLUSH", 32'h0000_000B);
        settle_flush();
        cfg_write('h006, 32'd65536);
        run_again(8, 2, 4);
    endtask

    // Far end returns to training right behind an ACT flit, with no idle word between. The flit
    // is complete and good, so its words must reach the reorder bank and the slot must run.
    task automatic test_far_retrain();
        longint deadline;
        phase = "weights";
        load_pair(0);
        wait_ingress();
        phase = "far end trains right behind an ACT flit";
        for (int n = 0; n < 8; n++)
            peer_retrain_after_act[n] = 2;
        send_sets(0, 1);
        start_sweep(0, 1, 1);
        deadline = cycle + 2000;
        while (!traffic_done() && cycle < deadline)
            @(posedge core_clk);
        if (!traffic_done())
            fail("no sum for a slot whose first flits arrived right before each far end's ALIGN words");
        check_read('h00A, 32'd1, "RESULTS after the far ends trained behind an ACT flit");
        for (int n = 0; n < 8; n++)
            check_read(port_reg(n, 2), 32'd0, $sformatf("CRC_ERRORS %0d after the far end trained", n));
    endtask

    // Write rows 0 to count - 1 of one bank with the rows that the image gives another bank
    task automatic load_rows(input int bank, input int source_bank, input int count);
        push_beat({4'd2, 10'd0, 2'(bank), 8'd0, 8'd0, 96'd0}, 1'b0);
        for (int row = 0; row < count; row++)
            push_beat(weight_image[source_bank * 256 + row], row == count - 1);
    endtask

    // Wait a bounded time for the expected traffic, then report and forget what is missing
    task automatic wait_traffic_within(input string name, input int cycles);
        longint deadline;
        phase = name;
        deadline = cycle + cycles;
        while (!traffic_done() && cycle < deadline)
            @(posedge core_clk);
        if (traffic_done())
            return;
        if (expected_sums.size() > 0)
            fail($sformatf("%s: %0d SUM packets missing after %0d cycles", name,
                           expected_sums.size(), cycles));
        for (int n = 0; n < 8; n++) begin
            if (expected_psums[n].size() > 0)
                fail($sformatf("%s: peer %0d misses %0d PSUM groups after %0d cycles", name, n,
                               expected_psums[n].size(), cycles));
            if (expected_data[n].size() > 0)
                fail($sformatf("%s: peer %0d misses %0d DATA slots after %0d cycles", name, n,
                               expected_data[n].size(), cycles));
        end
        expected_sums.delete();
        for (int n = 0; n < 8; n++) begin
            expected_psums[n].delete();
            expected_data[n].delete();
        end
    endtask

    // Flush this device and every peer, and wait until every link is live again
    task automatic flush_all();
        cfg_write('h004, 32'd1);
        flush_peers();
        clear_host_state();
        settle_flush();
    endtask

    // Check that a marked beat was offered the intended number of cycles after the write beat was taken
    task automatic check_offset(input int write, input int packet, input int expected,
                                input string what);
        int offset;
        offset = int'(marked_offers[packet] - marked_cycles[write]) + 1;
        $display("write beat taken in cycle %0d, %s offered in cycle t+%0d", marked_cycles[write],
                 what, offset);
        if (offset != expected)
            fail($sformatf("bench offered %s in cycle t+%0d, intended t+%0d", what, offset, expected));
    endtask

    // Offer one DATA packet for a port whose peer must not be given window credit. The packet must
    // wait until WAIT_LIMIT starts the discard state, which drops and counts it. A FLUSH can follow.
    task automatic expect_data_held(input int port, input string what, input bit flush_behind,
                                    input logic [31:0] discarded);
        logic [31:0] status;
        int          waited;
        send_data(port);
        ingress_queue[ingress_queue.size() - 3][130] = 1'b1;
        mark_last_beat();
        expected_data[port].pop_back();
        data_sequence[port]--;
        if (flush_behind) begin
            cfg_write('h004, 32'd1);
            clear_host_state();
        end
        wait_ingress();
        waited = int'(marked_cycles[marked_cycles.size() - 1] - marked_offers[marked_offers.size() - 2]);
        $display("DATA packet for port %0d %s: last beat taken %0d cycles after the header", port,
                 what, waited);
        if (waited < HELD_WAIT_LIMIT)
            fail($sformatf("DATA packet for port %0d %s taken %0d cycles after its header, before WAIT_LIMIT (%0d)",
                           port, what, waited, HELD_WAIT_LIMIT));
        cfg_read('h007, status);
        if (!flush_behind && !status[1])
            fail($sformatf("STATUS reads %08h after a DATA packet for port %0d %s, expected discarding",
                           status, port, what));
        check_read('h008, discarded + 1, $sformatf("DISCARDED after a DATA packet for port %0d %s", port, what));
    endtask

    // A SWEEP write for pair 0 with a WEIGHT packet for bank 0 right behind it. The sweep's slot
    // data comes later, so the packet must wait, and the sum must use the rows from before it.
    task automatic weight_behind_sweep(input int offset);
        int     set;
        longint data_sent;
        phase = $sformatf("WEIGHT header in cycle t+%0d after a SWEEP write in cycle t", offset);
        $display("%s, from cycle %0d", phase, cycle);
        set = 10 + offset;
        wait_ingress();
        clear_marks();
        slot_sets.push_back(set);
        start_sweep(0, 1, 1);
        mark_last_beat();
        push_idle(offset - 1);
        push_beat({4'd2, 10'd0, 2'd0, 8'd0, 8'd0, 96'd0}, 1'b0);
        mark_last_beat();

        // Send rows of another bank, so that a sum computed with them is wrong
        for (int row = 0; row < 128; row++) begin
            push_beat(weight_image[2 * 256 + row], row == 127);
            if (row == 0)
                mark_last_beat();
        end
        wait_cycles(200);
        check_offset(0, 1, offset, "WEIGHT header");
        if (marked_cycles.size() > 2)
            fail($sformatf("first WEIGHT row for bank 0 taken %0d cycles after the SWEEP beat, while the sweep waits for its slot data",
                           marked_cycles[2] - marked_cycles[0]));
        data_sent = cycle;
        send_set_ports(set, act_slot_sequence, 8'hFF);
        act_slot_sequence++;
        wait_traffic_within("sum of a sweep with a WEIGHT packet behind it", 2000);
        wait_ingress();
        $display("first WEIGHT row taken in cycle %0d, slot data sent in cycle %0d", marked_cycles[2],
                 data_sent);

        // Restore the rows of bank 0
        load_rows(0, 0, 128);
    endtask

    // Enter the discard state by a DATA packet that waits past WAIT_LIMIT, then write FLUSH with
    // a DATA or WEIGHT packet offset cycles behind it. The flush ends the discard state, so the
    // packet must be taken.
    task automatic packet_after_flush(input int offset, input bit weight);
        logic [31:0] discarded;
        string       kind;
        kind = weight ? "WEIGHT" : "DATA";
        phase = $sformatf("%s header in cycle t+%0d after a FLUSH write in cycle t", kind, offset);
        $display("%s, from cycle %0d", phase, cycle);

        // Give bank 0 wrong rows, which the packet under test must replace
        if (weight)
            load_rows(0, 2, 128);

        // Fill port 2's window while its far end holds its releases, and send one packet more
        cfg_write('h005, 32'(HELD_WAIT_LIMIT));
        peer_hold_release[2] = 1'b1;
        for (int i = 0; i < 33; i++)
            send_data(2);
        wait_ingress();
        check_read('h007, 32'h0000_0002, "STATUS after a DATA packet waited past WAIT_LIMIT",
                   32'h0000_0002);

        // Allow the packet under test to wait for the links to retrain after the flush
        cfg_write('h005, 32'd4096);
        cfg_read('h008, discarded);

        clear_marks();
        peer_hold_release[2] = 1'b0;
        flush_peers();
        clear_host_state();
        cfg_write('h004, 32'd1);
        mark_last_beat();
        push_idle(offset - 1);
        if (weight) begin
            load_rows(0, 0, 128);
            ingress_queue[ingress_queue.size() - 129][130] = 1'b1;
        end else begin
            send_data(2);
            ingress_queue[ingress_queue.size() - 3][130] = 1'b1;
        end
        settle_flush();
        check_offset(0, 1, offset, $sformatf("%s header", kind));
        if (weight) begin
            send_sets(offset, 1);
            start_sweep(0, 1, 1);
        end
        wait_traffic_within($sformatf("%s packet in cycle t+%0d after FLUSH", kind, offset), 2000);
        check_read('h008, discarded,
                   $sformatf("DISCARDED after a %s packet in cycle t+%0d after FLUSH", kind, offset));
        check_read('h007, 32'd0, "STATUS after FLUSH", 32'h0000_0002);
    endtask

    // Packets right behind CONFIG writes that change what the decoder or the sequencer checks
    task automatic test_config_order();
        logic [31:0] discarded;
        phase = "weights";
        load_rows(0, 0, 128);
        load_rows(1, 1, 128);

        for (int offset = 1; offset <= 2; offset++)
            weight_behind_sweep(offset);
        check_read('h008, 32'd0, "DISCARDED after WEIGHT packets behind SWEEP");

        // Hold both lanes of port 5 in reset with a DATA packet for it one cycle behind
        phase = "DATA header in cycle t+1 after a PCTRL write in cycle t that holds both lanes of its port in reset";
        $display("%s, from cycle %0d", phase, cycle);
        cfg_write('h005, 32'(HELD_WAIT_LIMIT));
        cfg_read('h008, discarded);
        clear_marks();
        cfg_write(port_reg(5, 0), 32'h3);
        mark_last_beat();
        expect_data_held(5, "behind the write that holds its lanes in reset", 1'b0, discarded);
        check_offset(0, 1, 1, "DATA header");
        cfg_write(port_reg(5, 0), 32'h0);
        flush_all();

        for (int offset = 1; offset <= 3; offset++)
            packet_after_flush(offset, 1'b0);
        for (int offset = 1; offset <= 3; offset++)
            packet_after_flush(offset, 1'b1);
    endtask

    // Wait until a peer's link is up with the peer held, and check the port's PSTATUS flags
    task automatic wait_port_held(input int port, input string what);
        longint      deadline;
        logic [31:0] status;
        deadline = cycle + 3000;
        while (!peer_held[port] && cycle < deadline)
            @(posedge core_clk);
        if (!peer_held[port])
            fail($sformatf("peer %0d not held %s", port, what));
        wait_cycles(20);
        cfg_read(port_reg(port, 1), status);
        $display("PSTATUS %0d reads %08h %s", port, status, what);
        if (status[1:0] != 2'd2 || status[7:5] != 3'b100)
            fail($sformatf("PSTATUS %0d reads %08h %s, expected link up, win_live 0, far win_flushed 1",
                           port, status, what));
    endtask

    // No window credit for a peer that is held or in training
    task automatic test_window_live();
        logic [31:0] status;
        logic [31:0] discarded;
        int          released [8];
        phase = "weights";
        load_rows(0, 0, 128);
        load_rows(1, 1, 128);
        cfg_write('h005, 32'(HELD_WAIT_LIMIT));

        // Port 3 with both lanes held in reset
        phase = "DATA for a port with both lanes in reset";
        $display("%s, from cycle %0d", phase, cycle);
        cfg_write(port_reg(3, 0), 32'h3);
        wait_ingress();
        wait_cycles(40);
        cfg_read(port_reg(3, 1), status);
        if (status[1:0] == 2'd2 || status[5])
            fail($sformatf("PSTATUS 3 reads %08h with both lanes in reset", status));
        cfg_read('h008, discarded);
        expect_data_held(3, "with both lanes in reset", 1'b0, discarded);
        cfg_write(port_reg(3, 0), 32'h0);
        flush_all();

        // Port 6 facing a far end that alone was flushed
        phase = "DATA for a port whose far end alone was flushed";
        $display("%s, from cycle %0d", phase, cycle);
        peer_flush_request[6] = 1'b1;
        wait_port_held(6, "after a flush of its far end alone");
        cfg_read('h008, discarded);
        expect_data_held(6, "facing a flushed far end", 1'b0, discarded);
        flush_all();

        // The owner of the sweep's tile with both lanes in reset, once the slot is present
        phase = "sweep for an owner with both lanes in reset";
        $display("%s, from cycle %0d", phase, cycle);
        set_owner_map(16'h8884);
        send_sets(20, 1);
        wait_ingress();
        for (int n = 0; n < 8; n++)
            while (peer_busy[n])
                @(posedge core_clk);
        wait_cycles(100);
        cfg_write(port_reg(4, 0), 32'h3);
        wait_ingress();
        wait_cycles(40);
        for (int n = 0; n < 8; n++)
            released[n] = peer_far_slot_rel[n];
        start_sweep(0, 1, 1);
        wait_ingress();
        wait_cycles(2 * SLOT_TILE_DOTS);
        check_read('h00A, 32'd0, "RESULTS with the owner's lanes in reset");
        check_read('h003, 32'd1, "SWEEP with the owner's lanes in reset", 32'h0000_001F);
        for (int n = 0; n < 8; n++)
            if (n != 4 && peer_far_slot_rel[n] != released[n])
                fail($sformatf("peer %0d saw the slot released with the owner's lanes in reset", n));
        cfg_write(port_reg(4, 0), 32'h0);
        wait_traffic_within("result after the owner's lanes left reset", 2000);
        check_read('h00A, 32'd1, "RESULTS after the owner's lanes left reset");

        // The owner facing a far end that alone was flushed
        phase = "sweep for an owner whose far end alone was flushed";
        $display("%s, from cycle %0d", phase, cycle);
        set_owner_map(16'h8881);
        send_sets(21, 1);
        for (int n = 0; n < 8; n++)
            while (peer_busy[n])
                @(posedge core_clk);
        wait_cycles(100);
        peer_flush_request[1] = 1'b1;
        wait_port_held(1, "after a flush of its far end alone");
        start_sweep(0, 1, 1);
        wait_ingress();
        wait_cycles(2 * SLOT_TILE_DOTS);
        check_read('h00A, 32'd1, "RESULTS with the owner's far end flushed");
        flush_all();

        // The far end's device reset after 43 DATA slots, then the flush that the recovery rule asks for
        phase = "DATA for a port whose far end's device was reset";
        $display("%s, from cycle %0d", phase, cycle);
        for (int i = 0; i < 43; i++)
            send_data(5);
        wait_traffic_within("43 DATA slots to port 5", 3000);
        peer_allow_errors[5] = 1'b1;
        ignore_peer_traffic = 1'b1;
        peer_device_reset[5] = 80;
        wait_cycles(100);
        wait_port_held(5, "after a device reset of its far end");
        cfg_read('h008, discarded);
        expect_data_held(5, "facing a reset far end", 1'b1, discarded);
        settle_flush();
        ignore_peer_traffic = 1'b0;
        peer_allow_errors[5] = 1'b0;

        // Every port takes DATA again
        phase = "DATA to every port after the flush";
        for (int n = 0; n < 8; n++)
            send_data(n);
        wait_traffic_within(phase, 3000);
    endtask

    // Sustained workload: throughput of the array and of the links
    task automatic test_workload();
        longint first_cycle;
        longint last_cycle;
        longint flits_start;
        longint flits_end;
        longint words_start;
        longint window_start;
        longint window_end;
        real    dot_per_cycle;
        real    tx_bits;
        real    lane_bits;
        phase = "weights";
        load_pair(0);
        set_owner_map(16'h8858);
        send_sets(0, WORKLOAD_SETS);
        wait_ingress();
        start_sweep(0, 2, WORKLOAD_SETS);
        wait_ingress();

        // Stream DATA to two ports for the link figure
        phase = "DATA to two ports";
        window_start = cycle;
        flits_start = 0;
        for (int n = 0; n < 8; n++)
            flits_start += peer_data_flits[n];
        words_start = tx_lane_words;
        for (int i = 0; i < 250; i++) begin
            send_data(0);
            send_data(1);
        end
        while (expected_data[0].size() > 0 || expected_data[1].size() > 0)
            @(posedge core_clk);
        window_end = cycle;
        flits_end = 0;
        for (int n = 0; n < 8; n++)
            flits_end += peer_data_flits[n];
        wait_traffic("workload results");

        // Count array-wide dot products from the first local result to the last. Each
        // local result is one slot, and two slot-and-tile issues lie between consecutive
        // ones, so the count covers issues of equal pipeline latency.
        first_cycle = sum_cycles[0];
        last_cycle = sum_cycles[sum_cycles.size() - 1];
        dot_per_cycle = real'((sum_cycles.size() - 1) * 2 * SLOT_TILE_DOTS)
                        / real'(last_cycle - first_cycle);
        $display("local results %0d from cycle %0d to %0d", sum_cycles.size(), first_cycle, last_cycle);
        $display("FIGURE dot_per_cycle %0.4f", dot_per_cycle);

        // TX figure: ACT and PSUM flit words (four words of 64 bits each) leaving
        // all 16 lanes while the host sends DATA to ports 0 and 1
        tx_bits = real'((flits_end - flits_start) * 256) / real'(window_end - window_start);
        lane_bits = real'((tx_lane_words - words_start) * 32) / real'(window_end - window_start);
        $display("valid TX lane bits per cycle, CREDIT flits included: %0.2f", lane_bits);
        $display("FIGURE tx_bits_per_cycle %0.2f", tx_bits);
        if (dot_per_cycle < 1.0)
            $display("dot_per_cycle %0.4f is below the goal of 1.0", dot_per_cycle);
    endtask

    // With all traffic done, every link must give back its whole credit pool at both ends
    task automatic check_link_credits();
        phase = "link credits";
        wait_cycles(200);
        for (int n = 0; n < 8; n++) begin
            if (!peer_link[n])
                continue;
            if (peer_act_credit[n] != 16 || peer_psum_credit[n] != 4)
                fail($sformatf("peer %0d holds %0d ACT and %0d PSUM credits after the traffic, expected 16 and 4",
                               n, peer_act_credit[n], peer_psum_credit[n]));
            check_read(port_reg(n, 1), {16'd0, 3'd4, 5'd16, 8'd0},
                       $sformatf("PSTATUS %0d credits after the traffic", n), 32'h0000_FF00);
        end
    endtask

    // Check the bench's own CRC against the model's flits
    task automatic check_bench_crc();
        logic [31:0] crc;
        for (int f = 0; f < 8; f++) begin
            crc = g_peer[0].u_peer.flit_crc(flit_image[4 * f][31:0], flit_image[4 * f + 1],
                                            flit_image[4 * f + 2], flit_image[4 * f + 3]);
            if (crc != flit_image[4 * f][63:32])
                fail($sformatf("bench CRC %08h for reference flit %0d, expected %08h", crc, f,
                               flit_image[4 * f][63:32]));
        end
    endtask

    // Set the watchdog to about twice each test's length, so that a hung test ends early
    function automatic int watchdog_cycles(input string name);
        case (name)
            "config": return 4000;
            "sweep": return 20000;
            "reduce": return 8000;
            "backpressure": return 15000;
            "wrap": return 24000;
            "reset": return 12000;
            "lanereset": return 12000;
            "flush": return 9000;
            "discard": return 4000;
            "linkerror": return 8000;
            "workload": return 12000;
            "farretrain": return 4000;
            "configorder": return 24000;
            "winlive": return 10000;
            default: return 24000;
        endcase
    endfunction

    // Run one test from reset, the second of a run after a reset of the device and its peers
    task automatic run_test(input string name, input bit second);
        int errors_before;
        errors_before = errors;
        watchdog_end = cycle + watchdog_cycles(name);
        $display("test %s, core clock period %0.3f ns, from cycle %0d", name, period_ns, cycle);
        if (second)
            restart();
        else
            start_up();
        $display("links up at cycle %0d", cycle);
        // Start each test in a fork of its own, which Verilator compiles as a function of its own.
        // One process holding every test compiles for minutes.
        case (name)
            "config": fork test_config(); join
            "sweep": fork test_sweep(); join
            "reduce": fork test_reduce(); join
            "backpressure": fork test_backpressure(); join
            "wrap": fork test_wrap(); join
            "reset": fork test_reset(); join
            "lanereset": fork test_lane_reset(); join
            "flush": fork test_flush(); join
            "discard": fork test_discard(); join
            "linkerror": fork test_link_error(); join
            "workload": fork test_workload(); join
            "farretrain": fork test_far_retrain(); join
            "configorder": fork test_config_order(); join
            "winlive": fork test_window_live(); join
            default: fail($sformatf("unknown test %s", name));
        endcase
        check_link_credits();
        for (int n = 0; n < 8; n++)
            if (peer_crc_errors[n] != 0 && !peer_allow_errors[n])
                $display("peer %0d saw %0d bad flits", n, peer_crc_errors[n]);
        $display("test %s finished at cycle %0d with %0d errors", name, cycle, errors - errors_before);
    endtask

    // Call run_test from one place, because Verilator copies a task's body into every call
    initial begin
        real   value;
        string names [2];
        if ($value$plusargs("period_ns=%f", value))
            period_ns = value;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("then=%s", next_test));

        $readmemh("tests/cases/top_weights.hex", weight_image);
        $readmemh("tests/cases/top_acts.hex", act_image);
        $readmemh("tests/cases/top_expect.hex", expect_image);
        $readmemh("tests/cases/top_reduce.hex", reduce_image);
        $readmemh("tests/cases/top_round.hex", round_image);
        $readmemh("tests/cases/top_flits.hex", flit_image);
        for (int n = 0; n < 8; n++)
            peer_running[n] = 1'b0;
        clear_peer_controls();
        fork
            forever begin
                #(period_ns / 2.0);
                core_clk = ~core_clk;
            end
        join_none
        check_bench_crc();
        names = '{test_name, next_test};
        for (int i = 0; i < 2; i++) begin
            if (names[i] != "")
                run_test(names[i], i == 1);
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
