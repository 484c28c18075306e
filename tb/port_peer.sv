// Port bench link peer
`timescale 1ns/1fs
module port_peer (
    output logic        rx0_lclk,
    output logic [31:0] rx0_data,
    output logic        rx0_valid,
    output logic        rx1_lclk,
    output logic [31:0] rx1_data,
    output logic        rx1_valid,
    input  logic        tx0_fclk,
    input  logic [31:0] tx0_data,
    input  logic        tx0_valid,
    input  logic        tx1_fclk,
    input  logic [31:0] tx1_data,
    input  logic        tx1_valid
);

    // PHY and channel latency in core cycles, each way
    localparam int LATENCY = 10;
    localparam logic [5:0] MARKER = 6'h2A;
    localparam int ACT_POOL = 16;
    localparam int PSUM_POOL = 4;
    localparam int WINDOW = 32;

    // Send an idle word after this many link words, inside the 2,048 limit
    localparam int IDLE_INTERVAL = 2000;

    // Ignore received words for this many cycles after the peer's reset
    localparam int RESET_IGNORE = 64;

    // Words sent, by tick, for the check of the far end's alignment
    localparam int SENT_HISTORY = 256;
    localparam logic [1:0] SENT_NONE = 2'd0;
    localparam logic [1:0] SENT_ALIGN = 2'd1;
    localparam logic [1:0] SENT_FLIT = 2'd2;

    typedef struct {
        logic [7:0]  addr;
        int          count;
        logic [63:0] payload [3];
        bit          new_entry;
        int          number;
    } flit_entry_t;

    typedef struct {
        logic [63:0] words [4];
        bit          may_drop;
        bit          corrupted;
        longint      tick;
    } flit_record_t;

    // Bench controls
    bit          clock_enable;
    real         period_ns = 0.888;
    int          clock_ppm;
    real         lane0_phase;
    real         lane1_phase;

    // Lane clocks at the peer clock's rate, unless own_lane_rates gives each its own
    bit          own_lane_rates;
    int          lane_ppm [2];
    int          idle_interval;

    // Send a word every cycle in the link state, with CREDIT flits when nothing else waits
    bit          word_every_cycle;

    int          lane1_skew;
    bit          lane_stopped [2];
    bit          running;
    bit          allow_errors;
    bit          hold_free;
    bit          hold_release;
    int          corrupt_type;
    bit          illegal_credit;
    int          flip_lane;
    int          extra_lane;
    bit          illegal_act;
    bit          drop_window;
    int          expect_act_free;
    int          expect_psum_free;
    int          exit_delay;
    bit          early_exit;
    // Illegal header to send: 1 ACT count 0, 2 PSUM count 0, 3 ACT across a slot,
    // 4 PSUM across a group
    int          illegal_kind;
    bit          send_while_held;
    bit          psum_follows;
    bit          corrupt_first_credit;
    bit          retrain_after_act;
    int          errors;

    // Training and link state
    bit          in_link;
    bit          retrain_pending;
    bit          own_flushed;
    bit          far_flushed;
    bit          held;
    bit          flush_pending;
    bit [3:0]    tx_seq;
    int          align_ok_count;
    int          aligned_words_sent;
    logic [63:0] last_align;
    int          trainings;
    int          link_ups;
    bit [2:0]    session;
    bit [2:0]    echo;
    bit          first_training;
    bit          hunt_enabled;
    int          exit_wait;
    int          ignore_left;
    int          reset_left;
    bit          credit_after_exit;
    bit          far_aligned;
    longint      far_unaligned_tick;
    logic [1:0]  sent_kind [SENT_HISTORY];
    logic [1:0]  word_kind;
    bit          align_echoed_session;
    int          hunt_wait;
    int          restart_after;

    // Receiver state
    logic [32:0] capture_line0 [LATENCY];
    logic [32:0] capture_line1 [LATENCY];
    logic [31:0] lane_queue0 [$];
    logic [31:0] lane_queue1 [$];
    bit          rx_aligned;
    bit          rx_framing;
    logic [63:0] rx_flit [4];
    int          rx_word_index;
    bit          seq_known;
    bit [3:0]    last_seq;
    int          match_count;
    bit [3:0]    match_seq;
    int          crc_errors;
    longint      act_flits_received;
    longint      psum_flits_received;
    longint      credit_flits_received;
    longint      align_words_received;
    int          header_gap;
    int          longest_header_gap;
    logic [63:0] rx_log [$];
    int          act_held;
    int          psum_held;

    // Counts from the far end
    bit [4:0]    far_act_freed;
    bit [2:0]    far_psum_freed;
    bit [5:0]    far_slot_rel;
    bit [5:0]    far_group_rel;

    // Own sent and freed counts
    bit [4:0]    act_sent;
    bit [2:0]    psum_sent;
    bit [5:0]    slots_started;
    bit [5:0]    groups_started;
    bit [4:0]    act_freed;
    bit [2:0]    psum_freed;
    bit [5:0]    slot_rel;
    bit [5:0]    group_rel;
    logic [19:0] last_header_counts;
    int          words_since_header;
    int          words_since_idle;
    longint      idles_sent;

    // Windows held for the far end's traffic
    bit   [3:0]  slot_present [WINDOW];
    int          slot_ring;
    bit   [7:0]  group_present [WINDOW];
    int          group_ring;

    // Transmitter state
    flit_entry_t act_queue [$];
    flit_entry_t psum_queue [$];
    flit_record_t act_log [$];
    flit_record_t psum_log [$];
    logic [63:0] tx_flit [4];
    int          tx_word_index;
    bit          psum_turn;
    longint      tick;
    longint      act_flits_sent;
    longint      psum_flits_sent;
    logic [32:0] lane_out0 [$];
    logic [32:0] lane_out1 [$];
    logic [32:0] launch_line0 [LATENCY];
    logic [32:0] launch_line1 [LATENCY + 1];
    logic        peer_clk;


    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.3f ns in %m: %s", $realtime, message);
    endtask

    // CRC-32 of IEEE 802.3 over the header and three payload words, bit 0 first
    function automatic logic [31:0] flit_crc(input logic [31:0] header, input logic [63:0] w1,
                                             input logic [63:0] w2, input logic [63:0] w3);
        logic [223:0] stream;
        logic [31:0]  crc;
        logic         feedback;
        stream = {w3, w2, w1, header};
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < 224; i++) begin
            feedback = stream[i] ^ crc[0];
            crc = crc >> 1;
            if (feedback)
                crc = crc ^ 32'hEDB88320;
        end
        return ~crc;
    endfunction

    function automatic logic [63:0] pack_align(input bit [3:0] seq, input bit aligned,
                                               input bit flushed, input int act_free,
                                               input bit [4:0] act_count, input int psum_free,
                                               input bit [2:0] psum_count, input bit [5:0] slots,
                                               input bit [5:0] groups, input bit [2:0] own_session,
                                               input bit [2:0] far_session);
        logic [31:0] lane0;
        logic [31:0] lane1;
        lane0 = {2'b00, MARKER, seq, aligned, flushed, 5'(act_free), act_count, 3'(psum_free),
                 psum_count, 2'b00};
        lane1 = {2'b00, MARKER, seq, slots, groups, own_session, far_session, 2'b00};
        return {lane1, lane0};
    endfunction

    function automatic bit is_align_lane(input logic [31:0] lane);
        return lane[31:30] == 2'd0 && lane[29:24] == MARKER;
    endfunction

    function automatic int act_credit();
        return ACT_POOL - int'(5'(act_sent - far_act_freed));
    endfunction

    function automatic int psum_credit();
        return PSUM_POOL - int'(3'(psum_sent - far_psum_freed));
    endfunction

    function automatic int slot_credit();
        return WINDOW - int'(6'(slots_started - far_slot_rel));
    endfunction

    function automatic int group_credit();
        return WINDOW - int'(6'(groups_started - far_group_rel));
    endfunction

    // Queue one token slot as ACT flits of three words and one word
    task automatic send_slot(input int slot, input logic [63:0] words [4]);
        flit_entry_t entry;
        entry.addr = 8'(4 * (slot % WINDOW));
        entry.count = 3;
        entry.payload[0] = words[0];
        entry.payload[1] = words[1];
        entry.payload[2] = words[2];
        entry.new_entry = 1'b1;
        entry.number = slot;
        act_queue.push_back(entry);
        entry.addr = 8'(4 * (slot % WINDOW) + 3);
        entry.count = 1;
        entry.payload[0] = words[3];
        entry.payload[1] = '0;
        entry.payload[2] = '0;
        entry.new_entry = 1'b0;
        act_queue.push_back(entry);
    endtask

    // Queue one reduction group as PSUM flits of three, three and two words
    task automatic send_group(input int group, input logic [63:0] words [8]);
        flit_entry_t entry;
        for (int part = 0; part < 3; part++) begin
            entry.addr = 8'(8 * (group % WINDOW) + 3 * part);
            entry.count = part == 2 ? 2 : 3;
            for (int w = 0; w < 3; w++)
                entry.payload[w] = w < entry.count ? words[3 * part + w] : 64'd0;
            entry.new_entry = part == 0;
            entry.number = group;
            psum_queue.push_back(entry);
        end
    endtask

    // Mark recent and later flits as ones the far end may lose
    task automatic mark_recent(input int ticks);
        foreach (act_log[i])
            if (act_log[i].tick >= tick - ticks)
                act_log[i].may_drop = 1'b1;
        foreach (psum_log[i])
            if (psum_log[i].tick >= tick - ticks)
                psum_log[i].may_drop = 1'b1;
        drop_window = 1'b1;
    endtask

    // Flush this device's windows, as software does on every device
    task automatic flush();
        act_queue.delete();
        psum_queue.delete();
        for (int s = 0; s < WINDOW; s++) begin
            slot_present[s] = '0;
            group_present[s] = '0;
        end
        slot_ring = 0;
        group_ring = 0;
        act_freed = 5'(act_freed + 5'(act_held));
        psum_freed = 3'(psum_freed + 3'(psum_held));
        act_held = 0;
        psum_held = 0;
        own_flushed = 1'b1;
        retrain_pending = 1'b1;
        flush_pending = 1'b1;
        mark_recent(1000000);
    endtask

    // Reset the peer device for a number of cycles; its windows and counts restart at zero
    task automatic device_reset(input int cycles);
        flush();
        act_freed = '0;
        psum_freed = '0;
        act_sent = '0;
        psum_sent = '0;
        far_act_freed = '0;
        far_psum_freed = '0;
        slots_started = '0;
        groups_started = '0;
        slot_rel = '0;
        group_rel = '0;
        far_slot_rel = '0;
        far_group_rel = '0;
        last_header_counts = '0;
        far_flushed = 1'b0;
        held = 1'b0;
        in_link = 1'b0;
        first_training = 1'b1;
        session = '0;
        echo = '0;
        tx_seq = '0;
        tx_word_index = 4;
        rx_aligned = 1'b0;
        hunt_enabled = 1'b0;
        lane_queue0.delete();
        lane_queue1.delete();
        reset_left = cycles;
        ignore_left = cycles + RESET_IGNORE;
    endtask

    // Set the power-up state, at time 0 and again when the bench restarts the link
    task automatic power_up();
        // Restart the windows, counts and link state as a device reset does
        device_reset(0);

        // Clear the bench controls
        clock_enable = 1'b0;
        clock_ppm = 100;
        lane0_phase = 0.125;
        lane1_phase = 0.37;
        own_lane_rates = 1'b0;
        lane_ppm = '{0, 0};
        idle_interval = IDLE_INTERVAL;
        word_every_cycle = 1'b0;
        lane1_skew = 0;
        lane_stopped = '{1'b0, 1'b0};
        running = 1'b0;
        allow_errors = 1'b0;
        hold_free = 1'b0;
        hold_release = 1'b0;
        corrupt_type = 0;
        illegal_credit = 1'b0;
        flip_lane = -1;
        extra_lane = -1;
        illegal_act = 1'b0;
        drop_window = 1'b0;
        expect_act_free = -1;
        expect_psum_free = -1;
        exit_delay = 0;
        early_exit = 1'b0;
        illegal_kind = 0;
        send_while_held = 1'b0;
        psum_follows = 1'b0;
        corrupt_first_credit = 1'b0;
        retrain_after_act = 1'b0;
        errors = 0;

        // Leave the flush that the device reset makes
        flush_pending = 1'b0;
        align_ok_count = 0;
        aligned_words_sent = 0;
        last_align = '0;
        trainings = 0;
        link_ups = 0;
        exit_wait = 0;
        credit_after_exit = 1'b0;
        far_aligned = 1'b0;
        align_echoed_session = 1'b0;
        hunt_wait = 0;
        restart_after = 0;
        far_unaligned_tick = 0;
        for (int i = 0; i < SENT_HISTORY; i++)
            sent_kind[i] = SENT_NONE;

        // Empty the receiver
        rx_framing = 1'b0;
        rx_word_index = 0;
        seq_known = 1'b0;
        last_seq = '0;
        match_count = 0;
        match_seq = '0;
        crc_errors = 0;
        act_flits_received = 0;
        psum_flits_received = 0;
        credit_flits_received = 0;
        align_words_received = 0;
        header_gap = 0;
        longest_header_gap = 0;
        for (int i = 0; i < LATENCY; i++) begin
            capture_line0[i] = '0;
            capture_line1[i] = '0;
        end
        rx_log.delete();

        // Zero the counts
        words_since_header = 0;
        words_since_idle = 0;
        idles_sent = 0;

        // Empty the transmitter and the lanes
        psum_turn = 1'b0;
        tick = 0;
        act_flits_sent = 0;
        psum_flits_sent = 0;
        act_log.delete();
        psum_log.delete();
        lane_out0.delete();
        lane_out1.delete();
        for (int i = 0; i < LATENCY; i++)
            launch_line0[i] = '0;
        for (int i = 0; i <= LATENCY; i++)
            launch_line1[i] = '0;
        peer_clk = 1'b0;
        rx0_lclk = 1'b0;
        rx1_lclk = 1'b0;
        rx0_data = '0;
        rx1_data = '0;
        rx0_valid = 1'b0;
        rx1_valid = 1'b0;
    endtask

    function automatic logic [63:0] align_word();
        return pack_align(tx_seq, rx_aligned && !early_exit, own_flushed, ACT_POOL - act_held,
                          act_freed, PSUM_POOL - psum_held, psum_freed, slot_rel, group_rel,
                          session, echo);
    endfunction

    // Step the training session: 0 only after reset, then 1 to 7
    task automatic next_session();
        session = session == 3'd7 ? 3'd1 : 3'(session + 1);
    endtask

    task automatic enter_training();
        in_link = 1'b0;
        retrain_pending = 1'b0;
        flush_pending = 1'b0;
        align_ok_count = 0;
        aligned_words_sent = 0;
        exit_wait = 0;
        rx_aligned = 1'b0;
        rx_framing = 1'b0;
        rx_word_index = 0;
        seq_known = 1'b0;
        match_count = 0;
        hunt_enabled = 1'b0;
        drop_window = 1'b0;
        tx_word_index = 4;
        if (!first_training)
            next_session();
        first_training = 1'b0;
        trainings++;
    endtask

    function automatic bit exit_ready();
        return rx_aligned && align_ok_count >= 8 && aligned_words_sent >= 8;
    endfunction

    // Load link credits from the last ALIGN word, and window counts by the flush table
    task automatic leave_training();
        int act_free;
        int psum_free;
        act_free = int'(last_align[17:13]);
        psum_free = int'(last_align[7:5]);
        if (act_free > ACT_POOL || psum_free > PSUM_POOL)
            fail($sformatf("far end advertises %0d ACT and %0d PSUM entries", act_free, psum_free));
        if (expect_act_free >= 0 && act_free != expect_act_free)
            fail($sformatf("far end advertises %0d free ACT entries, expected %0d", act_free,
                           expect_act_free));
        if (expect_psum_free >= 0 && psum_free != expect_psum_free)
            fail($sformatf("far end advertises %0d free PSUM entries, expected %0d", psum_free,
                           expect_psum_free));
        expect_act_free = -1;
        expect_psum_free = -1;
        far_flushed = last_align[18];
        far_act_freed = last_align[12:8];
        act_sent = 5'(last_align[12:8] + 5'(ACT_POOL) - 5'(act_free));
        far_psum_freed = last_align[4:2];
        psum_sent = 3'(last_align[4:2] + 3'(PSUM_POOL) - 3'(psum_free));
        if (own_flushed && far_flushed) begin
            slots_started = '0;
            groups_started = '0;
            slot_rel = '0;
            group_rel = '0;
            far_slot_rel = '0;
            far_group_rel = '0;
            own_flushed = 1'b0;
            held = 1'b0;
        end else if (own_flushed || far_flushed) begin
            held = 1'b1;
        end else begin
            far_slot_rel = last_align[32+19:32+14];
            far_group_rel = last_align[32+13:32+8];
            held = 1'b0;
        end
        next_session();
        first_training = 1'b0;
        in_link = 1'b1;
        link_ups++;
        words_since_header = 1000;
        header_gap = 0;
        credit_after_exit = corrupt_first_credit;
        corrupt_first_credit = 1'b0;
    endtask

    function automatic logic [19:0] header_counts();
        return {act_freed, psum_freed, slot_rel, group_rel};
    endfunction

    task automatic start_flit(input logic [1:0] flit_type, input flit_entry_t entry,
                              output logic [63:0] word);
        logic [31:0]  header;
        flit_record_t record;
        record.corrupted = 1'b0;
        header = {flit_type, 2'(entry.count), entry.addr, header_counts()};

        // Give one CREDIT flit a payload count, with a good CRC, on request
        if (illegal_credit && flit_type == 2'd3) begin
            header[29:28] = 2'd1;
            illegal_credit = 1'b0;
            record.corrupted = 1'b1;
            mark_recent(0);
        end

        // Point one ACT flit past the reorder window, with a good CRC, on request
        if (illegal_act && flit_type == 2'd1) begin
            header[27] = 1'b1;
            illegal_act = 1'b0;
            record.corrupted = 1'b1;
            mark_recent(0);
        end
        tx_flit[1] = entry.payload[0];
        tx_flit[2] = entry.payload[1];
        tx_flit[3] = entry.payload[2];
        tx_flit[0] = {flit_crc(header, tx_flit[1], tx_flit[2], tx_flit[3]), header};

        // Corrupt one CRC bit on request, or of the first CREDIT flit after training
        if (corrupt_type == int'(flit_type) || (credit_after_exit && flit_type == 2'd3)) begin
            tx_flit[0][32 + 7] = ~tx_flit[0][32 + 7];
            corrupt_type = 0;
            credit_after_exit = 1'b0;
            record.corrupted = 1'b1;
            mark_recent(0);
        end
        if (flit_type != 2'd3)
            credit_after_exit = 1'b0;
        for (int w = 0; w < 4; w++)
            record.words[w] = tx_flit[w];
        record.may_drop = drop_window || record.corrupted;
        record.tick = tick;
        if (flit_type == 2'd1)
            act_log.push_back(record);
        if (flit_type == 2'd2)
            psum_log.push_back(record);
        last_header_counts = header_counts();
        words_since_header = 0;
        tx_word_index = 1;
        word = tx_flit[0];
    endtask

    // Send one flit with an illegal header under a good CRC
    task automatic send_illegal(output logic [63:0] word);
        flit_entry_t entry;
        logic [1:0]  flit_type;
        entry.payload = '{64'h0123_4567_89AB_CDEF, 64'h0F1E_2D3C_4B5A_6978, 64'd0};
        entry.new_entry = 1'b0;
        entry.number = 0;
        flit_type = illegal_kind == 1 || illegal_kind == 3 ? 2'd1 : 2'd2;
        entry.count = illegal_kind <= 2 ? 0 : 2;
        entry.addr = '0;

        // Let two words start at the last word of a slot or group
        if (illegal_kind == 3)
            entry.addr = 8'd3;
        if (illegal_kind == 4)
            entry.addr = 8'd7;
        for (int w = entry.count; w < 3; w++)
            entry.payload[w] = 64'd0;
        illegal_kind = 0;
        if (flit_type == 2'd1)
            act_sent++;
        if (flit_type == 2'd2)
            psum_sent++;
        start_flit(flit_type, entry, word);
        if (flit_type == 2'd1)
            act_log[$].corrupted = 1'b1;
        if (flit_type == 2'd2)
            psum_log[$].corrupted = 1'b1;
        mark_recent(0);
    endtask

    // Send one ACT and one PSUM flit into a held link, which the far end must drop
    task automatic send_held(input logic [1:0] flit_type, output logic [63:0] word);
        flit_entry_t entry;
        entry.addr = 8'd0;
        entry.count = flit_type == 2'd1 ? 3 : 2;
        entry.payload = '{64'hA5A5_0000_0000_0001, 64'hA5A5_0000_0000_0002,
                          flit_type == 2'd1 ? 64'hA5A5_0000_0000_0003 : 64'd0};
        entry.new_entry = 1'b0;
        entry.number = 0;
        if (flit_type == 2'd1)
            act_sent++;
        else
            psum_sent++;
        start_flit(flit_type, entry, word);
        if (flit_type == 2'd1) begin
            act_log[$].corrupted = 1'b1;
            act_log[$].may_drop = 1'b1;
        end else begin
            psum_log[$].corrupted = 1'b1;
            psum_log[$].may_drop = 1'b1;
        end
    endtask

    function automatic bit psum_ready();
        return !held && psum_queue.size() > 0 && psum_credit() > 0
               && (!psum_queue[0].new_entry || group_credit() > 0);
    endfunction

    function automatic bit act_ready();
        return !held && act_queue.size() > 0 && act_credit() > 0
               && (!act_queue[0].new_entry || slot_credit() > 0);
    endfunction

    // Choose the next link word
    task automatic next_word(output logic [63:0] word, output bit valid);
        flit_entry_t entry;
        word = '0;
        valid = 1'b0;
        word_kind = SENT_FLIT;
        words_since_header++;
        words_since_idle++;
        if (tx_word_index < 4) begin
            word = tx_flit[tx_word_index];
            valid = 1'b1;
            tx_word_index++;

            // Return to training right behind an ACT flit, when the bench asks for it
            if (tx_word_index == 4 && retrain_after_act && tx_flit[0][31:30] == 2'd1) begin
                retrain_after_act = 1'b0;
                retrain_pending = 1'b1;
            end
            return;
        end

        // Idle now and then for a receiver on a slower clock
        if (words_since_idle >= idle_interval) begin
            words_since_idle = 0;
            idles_sent++;
            return;
        end
        if (retrain_pending)
            enter_training();

        // Leave training, after exit_delay more ALIGN words when the bench asks for them
        if (!in_link && exit_ready()) begin
            if (exit_wait >= exit_delay)
                leave_training();
            else
                exit_wait++;
        end

        // Leave as soon as both receivers are aligned, which breaks the rule on request. The
        // ALIGN words show rx_aligned clear until then, so the far end cannot leave as well.
        if (!in_link && early_exit && rx_aligned && far_aligned) begin
            early_exit = 1'b0;
            leave_training();
        end
        if (!in_link) begin
            word = align_word();
            valid = 1'b1;
            word_kind = SENT_ALIGN;
            if (rx_aligned)
                aligned_words_sent++;

            // Start training again after restart_after aligned words, when the bench asks for it
            if (restart_after > 0 && aligned_words_sent == restart_after) begin
                restart_after = 0;
                retrain_pending = 1'b1;
            end

            // Hunt hunt_wait words late when the bench asks for it
            if (hunt_wait > 0)
                hunt_wait--;
            else
                hunt_enabled = 1'b1;
            tx_seq++;
            return;
        end

        // Inject a flit that the far end must drop
        if (illegal_kind != 0 && !held) begin
            send_illegal(word);
            valid = 1'b1;
            return;
        end
        if (send_while_held && held) begin
            send_while_held = 1'b0;
            psum_follows = 1'b1;
            send_held(2'd1, word);
            valid = 1'b1;
            return;
        end
        if (held && psum_follows) begin
            psum_follows = 1'b0;
            send_held(2'd2, word);
            valid = 1'b1;
            return;
        end

        // Alternate the classes while both can go
        if (psum_ready() && (psum_turn || !act_ready())) begin
            entry = psum_queue.pop_front();
            if (entry.new_entry)
                groups_started++;
            psum_sent++;
            psum_flits_sent++;
            psum_turn = 1'b0;
            start_flit(2'd2, entry, word);
            valid = 1'b1;
            return;
        end
        if (act_ready()) begin
            entry = act_queue.pop_front();
            if (entry.new_entry)
                slots_started++;
            act_sent++;
            act_flits_sent++;
            psum_turn = 1'b1;
            start_flit(2'd1, entry, word);
            valid = 1'b1;
            return;
        end
        if (header_counts() != last_header_counts || words_since_header >= 32
            || word_every_cycle) begin
            entry.addr = '0;
            entry.count = 0;
            entry.payload = '{64'd0, 64'd0, 64'd0};
            entry.new_entry = 1'b0;
            entry.number = 0;
            start_flit(2'd3, entry, word);
            valid = 1'b1;
        end
    endtask

    // Free one RX buffer entry of each class per cycle
    task automatic free_entries();
        if (hold_free)
            return;
        if (act_held > 0) begin
            act_held--;
            act_freed++;
        end
        if (psum_held > 0) begin
            psum_held--;
            psum_freed++;
        end
    endtask

    // Release complete window entries in ring order
    task automatic release_entries();
        while (!hold_release && slot_present[slot_ring] == 4'hF) begin
            slot_present[slot_ring] = '0;
            slot_ring = (slot_ring + 1) % WINDOW;
            slot_rel++;
        end
        while (!hold_release && group_present[group_ring] == 8'hFF) begin
            group_present[group_ring] = '0;
            group_ring = (group_ring + 1) % WINDOW;
            group_rel++;
        end
    endtask

    task automatic link_error(input string what);
        crc_errors++;
        if (!allow_errors)
            fail(what);
        retrain_pending = 1'b1;
        rx_framing = 1'b0;
        rx_aligned = 1'b0;
        hunt_enabled = 1'b0;
    endtask

    // Check and take one received flit
    task automatic take_flit();
        logic [31:0] header;
        logic [1:0]  flit_type;
        int          count;
        int          addr;
        header = rx_flit[0][31:0];
        flit_type = header[31:30];
        count = int'(header[29:28]);
        addr = int'(header[27:20]);
        if (flit_crc(header, rx_flit[1], rx_flit[2], rx_flit[3]) != rx_flit[0][63:32]) begin
            link_error($sformatf("bad CRC in flit with header %08h", header));
            return;
        end
        if ((flit_type == 2'd3 && count != 0) || (flit_type != 2'd3 && count == 0)
            || (flit_type == 2'd1 && addr >= 128) || (flit_type == 2'd1 && (addr % 4) + count > 4)
            || (flit_type == 2'd2 && (addr % 8) + count > 8)) begin
            link_error($sformatf("illegal header %08h", header));
            return;
        end
        for (int w = count; w < 3; w++)
            if (rx_flit[1 + w] != 64'd0)
                fail($sformatf("unused payload word %0d of flit %08h is not zero", w, header));
        longest_header_gap = header_gap > longest_header_gap ? header_gap : longest_header_gap;
        header_gap = 0;
        far_act_freed = header[19:15];
        far_psum_freed = header[14:12];
        far_slot_rel = header[11:6];
        far_group_rel = header[5:0];
        if (in_link && act_credit() < 0)
            fail($sformatf("far end frees %0d ACT entries more than were sent", -act_credit()));
        if (in_link && psum_credit() < 0)
            fail($sformatf("far end frees %0d PSUM entries more than were sent", -psum_credit()));
        for (int w = 0; w < 4; w++)
            rx_log.push_back(rx_flit[w]);

        // Drop ACT and PSUM flits while held, or flushed and not yet in training, and free
        // their entries at once
        if ((held || flush_pending) && flit_type != 2'd3) begin
            $display("%0.3f ns: peer drops flit %08h while held", $realtime, header);
            if (flit_type == 2'd1)
                act_freed++;
            else
                psum_freed++;
            return;
        end

        // Hold ACT flits in the RX buffer and write the reorder window
        if (flit_type == 2'd1) begin
            act_flits_received++;
            if (act_held >= ACT_POOL)
                fail("ACT flit beyond the advertised credit");
            act_held++;
            for (int w = 0; w < count; w++) begin
                if (slot_present[((addr + w) / 4) % WINDOW][(addr + w) % 4])
                    fail($sformatf("ACT word %0d written while present", addr + w));
                slot_present[((addr + w) / 4) % WINDOW][(addr + w) % 4] = 1'b1;
            end
        end

        // Hold PSUM flits in the RX buffer and write the reduction window
        if (flit_type == 2'd2) begin
            psum_flits_received++;
            if (psum_held >= PSUM_POOL)
                fail("PSUM flit beyond the advertised credit");
            psum_held++;
            for (int w = 0; w < count; w++) begin
                if (group_present[((addr + w) / 8) % WINDOW][(addr + w) % 8])
                    fail($sformatf("PSUM word %0d received twice", addr + w));
                group_present[((addr + w) / 8) % WINDOW][(addr + w) % 8] = 1'b1;
            end
        end
        if (flit_type == 2'd3)
            credit_flits_received++;
        release_entries();
    endtask

    // The far end aligns only on four ALIGN words of this end in a row. After it showed
    // rx_aligned clear, they must have been sent in time to reach it and come back, so look for
    // them from two round trips before that word up to one round trip before this one.
    function automatic bit aligned_on_align_words();
        int run;
        run = 0;
        for (longint t = far_unaligned_tick - 2 * 2 * LATENCY; t <= tick - 2 * LATENCY; t++) begin
            if (t >= 0 && t > tick - SENT_HISTORY) begin
                if (sent_kind[t % SENT_HISTORY] == SENT_ALIGN)
                    run++;
                else if (sent_kind[t % SENT_HISTORY] == SENT_FLIT)
                    run = 0;
            end
            if (run >= 4)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // Take one aligned link word
    task automatic take_word(input logic [63:0] word);
        if (rx_word_index == 0 && is_align_lane(word[31:0])) begin
            align_words_received++;
            if (!is_align_lane(word[63:32]) || word[55:52] != word[23:20])
                link_error($sformatf("ALIGN word %016h differs between the lanes", word));
            if (seq_known && word[23:20] != 4'(last_seq + 1))
                link_error($sformatf("ALIGN seq %0d after %0d", word[23:20], last_seq));
            if (word[1:0] != 2'd0 || word[33:32] != 2'd0)
                fail($sformatf("ALIGN word %016h has bits set in its zero fields", word));
            seq_known = 1'b1;
            last_seq = word[23:20];
            rx_framing = 1'b0;
            header_gap = 0;

            // Count sent aligned words again from each change of echo
            if (word[32 + 7:32 + 5] != echo)
                aligned_words_sent = 0;
            echo = word[32 + 7:32 + 5];
            if (word[19] && !far_aligned && !aligned_on_align_words())
                fail($sformatf("far end aligned %0d cycles after it showed rx_aligned clear, without four ALIGN words of this end in a row",
                               tick - far_unaligned_tick));
            if (!word[19])
                far_unaligned_tick = tick;
            far_aligned = word[19];
            align_echoed_session = !in_link && !retrain_pending && word[32 + 4:32 + 2] == session;
            if (in_link && !retrain_pending && !word[19]) begin
                // The far end has returned to training
                retrain_pending = 1'b1;
                return;
            end

            // Count only words sent after the far end saw this training
            if (!in_link && !retrain_pending && word[32 + 4:32 + 2] == session) begin
                last_align = word;
                if (word[19])
                    align_ok_count++;
            end
            return;
        end

        // Meet a flit header in training: leave if the rules allow, else drop it and hunt
        if (rx_word_index == 0 && !in_link) begin
            if (!retrain_pending && exit_ready()) begin
                leave_training();
            end else begin
                $display("%0.3f ns: peer drops flit header %08h in training", $realtime,
                         word[31:0]);

                // A far end that leaves after ALIGN words of this session must have sent 8
                // that this end counts, so its first flit never meets this end in training
                if (rx_framing == 1'b0 && align_echoed_session && align_ok_count < 8)
                    fail($sformatf("far end left training after %0d counted ALIGN words",
                                   align_ok_count));
                align_echoed_session = 1'b0;
                rx_aligned = 1'b0;
                align_ok_count = 0;
                aligned_words_sent = 0;
                seq_known = 1'b0;
                return;
            end
        end
        rx_framing = 1'b1;
        seq_known = 1'b0;
        rx_flit[rx_word_index] = word;
        rx_word_index++;
        if (rx_word_index == 4) begin
            rx_word_index = 0;
            take_flit();
        end
    endtask

    // Align the lanes on ALIGN words of equal seq, then pop both together
    task automatic receive();
        logic [31:0] head0;
        logic [31:0] head1;
        bit [3:0]    ahead;
        while (lane_queue0.size() > 0 && lane_queue1.size() > 0) begin
            head0 = lane_queue0[0];
            head1 = lane_queue1[0];

            // Hunt only after the first ALIGN word of this training has gone out
            if (!rx_aligned && (!hunt_enabled || in_link)) begin
                match_count = 0;
                void'(lane_queue0.pop_front());
                void'(lane_queue1.pop_front());
            end else if (!rx_aligned) begin
                if (!is_align_lane(head0)) begin
                    match_count = 0;
                    void'(lane_queue0.pop_front());
                end else if (!is_align_lane(head1)) begin
                    match_count = 0;
                    void'(lane_queue1.pop_front());
                end else if (head0[23:20] == head1[23:20]) begin
                    // Align after four matching pairs with rising seq, because payload on the
                    // lanes can look like ALIGN words
                    if (match_count > 0 && head0[23:20] != 4'(match_seq + 1))
                        match_count = 0;
                    match_seq = head0[23:20];
                    match_count++;
                    void'(lane_queue0.pop_front());
                    void'(lane_queue1.pop_front());
                    if (match_count == 4) begin
                        match_count = 0;
                        rx_aligned = 1'b1;
                        rx_framing = 1'b0;
                        rx_word_index = 0;
                    end
                end else begin
                    match_count = 0;
                    ahead = head1[23:20] - head0[23:20];
                    if (ahead < 4'd8)
                        void'(lane_queue0.pop_front());
                    else
                        void'(lane_queue1.pop_front());
                end
            end else begin
                void'(lane_queue0.pop_front());
                void'(lane_queue1.pop_front());
                take_word({head1, head0});
            end
        end
    endtask

    // Generate the peer clock and its two lane clocks, starting again from each clock_enable
    bit          clocks_running;

    initial begin
        real half;
        real lane_half [2];
        clocks_running = 1'b0;
        power_up();
        forever begin
            wait (clock_enable);
            clocks_running = 1'b1;
            half = period_ns * (1.0 - real'(clock_ppm) * 1.0e-6) / 2.0;
            lane_half[0] = half;
            lane_half[1] = half;
            if (own_lane_rates)
                for (int l = 0; l < 2; l++)
                    lane_half[l] = period_ns * (1.0 - real'(lane_ppm[l]) * 1.0e-6) / 2.0;
            fork
                while (clock_enable) begin
                    peer_clk = 1'b1;
                    #(half);
                    peer_clk = 1'b0;
                    #(half);
                end
                begin
                    #(lane0_phase * 2.0 * lane_half[0]);
                    while (clock_enable) begin
                        rx0_lclk = !lane_stopped[0];
                        #(lane_half[0]);
                        rx0_lclk = 1'b0;
                        #(lane_half[0]);
                    end
                end
                begin
                    #(lane1_phase * 2.0 * lane_half[1]);
                    while (clock_enable) begin
                        rx1_lclk = !lane_stopped[1];
                        #(lane_half[1]);
                        rx1_lclk = 1'b0;
                        #(lane_half[1]);
                    end
                end
            join
            clocks_running = 1'b0;
        end
    end

    // Make one link word a peer cycle and hand each half to its lane
    always @(posedge peer_clk) begin
        logic [63:0] word;
        bit          valid;
        bit          lane_valid [2];
        tick++;
        word = '0;
        valid = 1'b0;
        if (running && ignore_left > 0)
            ignore_left--;
        if (running && reset_left > 0)
            reset_left--;
        else if (running)
            next_word(word, valid);
        sent_kind[tick % SENT_HISTORY] = !valid ? SENT_NONE : word_kind;
        lane_valid = '{valid, valid};

        // Drop one word of one lane in mid-flit, which slips that lane
        if (flip_lane >= 0 && valid && in_link && tx_word_index == 3) begin
            lane_valid[flip_lane] = 1'b0;
            flip_lane = -1;
            foreach (act_log[i])
                if (act_log[i].tick >= tick - 8)
                    act_log[i].may_drop = 1'b1;
            foreach (psum_log[i])
                if (psum_log[i].tick >= tick - 8)
                    psum_log[i].may_drop = 1'b1;
            drop_window = 1'b1;
        end
        // Raise valid on one lane in an idle word, which adds a word to that lane
        if (extra_lane >= 0 && !valid && in_link && tx_word_index == 4) begin
            lane_valid[extra_lane] = 1'b1;
            extra_lane = -1;
            mark_recent(8);
        end
        lane_out0.push_back({lane_valid[0], word[31:0]});
        lane_out1.push_back({lane_valid[1], word[63:32]});
        free_entries();
        release_entries();
    end

    // Send each lane through the channel delay on its own clock
    always @(posedge rx0_lclk) begin
        logic [32:0] lane;
        lane = lane_out0.size() > 0 ? lane_out0.pop_front() : 33'd0;
        for (int i = LATENCY - 1; i > 0; i--)
            launch_line0[i] = launch_line0[i - 1];
        launch_line0[0] = lane;
        #(period_ns * 0.3);
        rx0_data = launch_line0[LATENCY - 1][31:0];
        rx0_valid = launch_line0[LATENCY - 1][32];
    end

    always @(posedge rx1_lclk) begin
        logic [32:0] lane;
        lane = lane_out1.size() > 0 ? lane_out1.pop_front() : 33'd0;
        for (int i = LATENCY; i > 0; i--)
            launch_line1[i] = launch_line1[i - 1];
        launch_line1[0] = lane;
        #(period_ns * 0.3);
        rx1_data = launch_line1[LATENCY - 1 + lane1_skew][31:0];
        rx1_valid = launch_line1[LATENCY - 1 + lane1_skew][32];
    end

    // Drop the words of a stopped lane clock
    always @(posedge peer_clk) begin
        if (lane_stopped[0])
            lane_out0.delete();
        if (lane_stopped[1])
            lane_out1.delete();
    end

    // Capture the far end's lanes in the middle of the eye, then delay them
    always @(negedge tx0_fclk) begin
        logic [32:0] lane;
        lane = capture_line0[LATENCY - 1];
        for (int i = LATENCY - 1; i > 0; i--)
            capture_line0[i] = capture_line0[i - 1];
        capture_line0[0] = {tx0_valid === 1'b1, tx0_data};
        if (in_link)
            header_gap++;
        if (running && ignore_left == 0 && lane[32]) begin
            lane_queue0.push_back(lane[31:0]);
            receive();
        end
    end

    always @(negedge tx1_fclk) begin
        logic [32:0] lane;
        lane = capture_line1[LATENCY - 1];
        for (int i = LATENCY - 1; i > 0; i--)
            capture_line1[i] = capture_line1[i - 1];
        capture_line1[0] = {tx1_valid === 1'b1, tx1_data};
        if (running && ignore_left == 0 && lane[32]) begin
            lane_queue1.push_back(lane[31:0]);
            receive();
        end
    end

endmodule
