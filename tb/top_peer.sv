// Peer device link end
`timescale 1ns/1fs
module top_peer #(
    parameter int PORT = 0
) (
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

    localparam logic [5:0] MARKER = 6'h2A;
    localparam int ACT_POOL = 16;
    localparam int PSUM_POOL = 4;
    localparam int WINDOW = 32;

    // Ignore received words for this many cycles after the peer's reset
    localparam int RESET_IGNORE = 64;

    typedef struct {
        logic [7:0]  addr;
        int          count;
        logic [63:0] words [3];
        bit          new_entry;
        int          number;
        int          gap;
    } flit_entry_t;

    typedef struct {
        int          index;
        logic [63:0] words [8];
        longint      cycle;
    } done_entry_t;

    // Bench controls
    bit          running = 1'b0;
    bit          allow_errors = 1'b0;
    bit          hold_release = 1'b0;
    bit          hold_act_credit = 1'b0;
    bit          hold_psum_credit = 1'b0;
    int          act_credit_held = 0;
    int          psum_credit_held = 0;
    int          corrupt_type = 0;
    int          retrain_after_act = 0;
    bit          early_exit = 1'b0;
    bit          far_aligned = 1'b0;
    int          retrain_delay = 0;
    real         period_ns = 0.888;
    longint      word_clock = 0;

    // Training and link state
    bit          in_link = 1'b0;
    bit          retrain_pending = 1'b0;
    bit          own_flushed = 1'b1;
    bit          far_flushed = 1'b0;
    bit          held = 1'b0;
    bit [3:0]    tx_seq = 4'd0;
    int          align_ok_count = 0;
    int          aligned_words_sent = 0;
    logic [63:0] last_align;
    int          trainings = 0;
    int          link_ups = 0;
    bit [2:0]    session = '0;
    bit [2:0]    echo = '0;
    bit          first_training = 1'b1;
    bit          hunt_enabled = 1'b0;
    int          ignore_left = RESET_IGNORE;
    int          reset_left = 0;
    bit          far_fell = 1'b0;
    int          retrain_wait = 0;
    bit          idle_then_train = 1'b0;

    // Receiver state
    logic [31:0] lane_queue0 [$];
    logic [31:0] lane_queue1 [$];
    bit          rx_aligned = 1'b0;
    bit          rx_framing = 1'b0;
    logic [63:0] rx_flit [4];
    int          rx_word_index = 0;
    int          crc_errors = 0;
    int          flits_received = 0;
    int          act_flits_received = 0;
    int          psum_flits_received = 0;
    int          credit_flits_received = 0;
    int          align_words_received = 0;

    // Counts from the far end
    bit [4:0]    far_act_freed = '0;
    bit [2:0]    far_psum_freed = '0;
    bit [5:0]    far_slot_rel = '0;
    bit [5:0]    far_group_rel = '0;

    // Own sent and freed counts
    bit [4:0]    act_sent = '0;
    bit [2:0]    psum_sent = '0;
    bit [5:0]    slots_started = '0;
    bit [5:0]    groups_started = '0;
    bit [4:0]    act_freed = '0;
    bit [2:0]    psum_freed = '0;
    bit [5:0]    slot_rel = '0;
    bit [5:0]    group_rel = '0;
    logic [31:0] last_header_counts = '0;
    int          words_since_header = 0;
    int          words_since_idle = 0;

    // Windows of this peer for the far end's traffic
    logic [63:0] slot_words [WINDOW][4];
    bit   [3:0]  slot_present [WINDOW];
    int          slot_ring = 0;
    logic [63:0] group_words [WINDOW][8];
    bit   [7:0]  group_present [WINDOW];
    int          group_ring = 0;

    // Queues between the bench and this peer
    flit_entry_t act_queue [$];
    flit_entry_t psum_queue [$];
    done_entry_t act_done [$];
    done_entry_t psum_done [$];

    // Transmitter state
    logic [63:0] tx_flit [4];
    int          tx_word_index = 4;
    int          gap_left = 0;
    logic [32:0] lane0_next = '0;
    logic [32:0] lane1_next [$];
    longint      act_flits_sent = 0;
    longint      psum_flits_sent = 0;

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

    function automatic logic [31:0] header_counts();
        return {12'd0, act_freed, psum_freed, slot_rel, group_rel};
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

    function automatic bit group_open(input int group_number);
        return int'(6'(6'(group_number) - far_group_rel)) < WINDOW;
    endfunction

    // Queue one token slot as an ACT flit of three words and one of one
    task automatic send_slot(input logic [63:0] w0, input logic [63:0] w1,
                             input logic [63:0] w2, input logic [63:0] w3, input int slot);
        flit_entry_t entry;
        entry.addr = 8'(4 * (slot % WINDOW));
        entry.count = 3;
        entry.words[0] = w0;
        entry.words[1] = w1;
        entry.words[2] = w2;
        entry.new_entry = 1'b1;
        entry.number = slot;
        entry.gap = 0;
        act_queue.push_back(entry);
        entry.addr = 8'(4 * (slot % WINDOW) + 3);
        entry.count = 1;
        entry.words[0] = w3;
        entry.words[1] = '0;
        entry.words[2] = '0;
        entry.new_entry = 1'b0;
        entry.number = slot;
        act_queue.push_back(entry);
    endtask

    // Queue one PSUM flit, gap idle words after the previous flit
    task automatic send_psum(input logic [7:0] addr, input int count, input logic [63:0] w0,
                             input logic [63:0] w1, input logic [63:0] w2, input bit new_group,
                             input int group_number, input int gap);
        flit_entry_t entry;
        entry.addr = addr;
        entry.count = count;
        entry.words[0] = w0;
        entry.words[1] = count > 1 ? w1 : 64'd0;
        entry.words[2] = count > 2 ? w2 : 64'd0;
        entry.new_entry = new_group;
        entry.number = group_number;
        entry.gap = gap;
        psum_queue.push_back(entry);
    endtask

    // Flush this device's windows, as software does on every device of the complex
    task automatic flush();
        act_queue.delete();
        psum_queue.delete();
        for (int s = 0; s < WINDOW; s++) begin
            slot_present[s] = '0;
            group_present[s] = '0;
        end
        slot_ring = 0;
        group_ring = 0;
        own_flushed = 1'b1;
        retrain_pending = 1'b1;
    endtask

    // Reset the peer device for a number of cycles; its windows and counts restart at zero
    task automatic device_reset(input int cycles);
        flush();
        act_sent = '0;
        psum_sent = '0;
        act_freed = '0;
        psum_freed = '0;
        far_act_freed = '0;
        far_psum_freed = '0;
        slots_started = '0;
        groups_started = '0;
        slot_rel = '0;
        group_rel = '0;
        far_slot_rel = '0;
        far_group_rel = '0;
        act_credit_held = 0;
        psum_credit_held = 0;
        retrain_wait = 0;
        last_header_counts = '0;
        far_flushed = 1'b0;
        held = 1'b0;
        in_link = 1'b0;
        first_training = 1'b1;
        session = '0;
        echo = '0;
        tx_seq = '0;
        tx_word_index = 4;
        gap_left = 0;
        rx_aligned = 1'b0;
        rx_framing = 1'b0;
        rx_word_index = 0;
        hunt_enabled = 1'b0;
        far_fell = 1'b0;
        idle_then_train = 1'b0;
        lane_queue0.delete();
        lane_queue1.delete();
        reset_left = cycles;
        ignore_left = cycles + RESET_IGNORE;
    endtask

    function automatic logic [63:0] align_word();
        logic [31:0] lane0;
        logic [31:0] lane1;
        lane0 = {2'b00, MARKER, tx_seq, rx_aligned && !early_exit, own_flushed, 5'(ACT_POOL), act_freed,
                 3'(PSUM_POOL), psum_freed, 2'b00};
        lane1 = {2'b00, MARKER, tx_seq, slot_rel, group_rel, session, echo, 2'b00};
        return {lane1, lane0};
    endfunction

    // Step the training session: 0 only after reset, then 1 to 7
    task automatic next_session();
        session = session == 3'd7 ? 3'd1 : 3'(session + 1);
    endtask

    task automatic enter_training();
        in_link = 1'b0;
        retrain_pending = 1'b0;
        far_fell = 1'b0;
        far_aligned = 1'b0;
        align_ok_count = 0;
        aligned_words_sent = 0;
        rx_aligned = 1'b0;
        rx_framing = 1'b0;
        rx_word_index = 0;
        hunt_enabled = 1'b0;
        if (!first_training)
            next_session();
        first_training = 1'b0;
        trainings++;
    endtask

    function automatic bit exit_ready();
        return rx_aligned && align_ok_count >= 8 && aligned_words_sent >= 8;
    endfunction

    // Leave training: load link credits, and window counts by the flush table
    task automatic leave_training();
        far_flushed = last_align[18];
        act_sent = 5'(last_align[12:8] + 5'(ACT_POOL) - last_align[17:13]);
        far_act_freed = last_align[12:8];
        psum_sent = 3'(last_align[4:2] + 3'(PSUM_POOL) - last_align[7:5]);
        far_psum_freed = last_align[4:2];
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
        early_exit = 1'b0;
        in_link = 1'b1;
        link_ups++;
        words_since_header = 1000;
    endtask

    function automatic logic [63:0] start_flit(input logic [1:0] ftype, input flit_entry_t entry);
        logic [31:0] header;
        header = {ftype, 2'(entry.count), entry.addr, act_freed, psum_freed, slot_rel, group_rel};
        tx_flit[1] = entry.words[0];
        tx_flit[2] = entry.words[1];
        tx_flit[3] = entry.words[2];
        tx_flit[0] = {flit_crc(header, tx_flit[1], tx_flit[2], tx_flit[3]), header};

        // Corrupt one flit's CRC on request
        if (corrupt_type == int'(ftype)) begin
            tx_flit[0][32] = ~tx_flit[0][32];
            corrupt_type = 0;
        end
        last_header_counts = header_counts();
        words_since_header = 0;
        tx_word_index = 1;
        return tx_flit[0];
    endfunction

    // Choose the next link word; returns valid
    task automatic next_word(output logic [63:0] word, output bit valid);
        flit_entry_t entry;
        flit_entry_t credit_entry;
        word = '0;
        valid = 1'b0;
        words_since_header++;
        words_since_idle++;
        // Return credit that was withheld, once the bench allows it
        if (!hold_act_credit && act_credit_held > 0) begin
            act_freed = 5'(act_freed + 5'(act_credit_held));
            act_credit_held = 0;
        end
        if (!hold_psum_credit && psum_credit_held > 0) begin
            psum_freed = 3'(psum_freed + 3'(psum_credit_held));
            psum_credit_held = 0;
        end
        // Go to training some words after the far end did, as over a longer channel
        if (far_fell && !retrain_pending) begin
            if (retrain_wait > 0)
                retrain_wait--;
            else
                retrain_pending = 1'b1;
        end
        if (tx_word_index < 4) begin
            word = tx_flit[tx_word_index];
            valid = 1'b1;
            tx_word_index++;
            return;
        end

        // Send one idle word after the flit that asked for a retrain, then train
        if (idle_then_train) begin
            idle_then_train = 1'b0;
            retrain_pending = 1'b1;
            return;
        end
        if (retrain_pending)
            enter_training();
        // Leave only after sending 8 aligned ALIGN words with the current echo too, so
        // that the far end can meet the same rule whichever end aligned first. On request,
        // break the rule as a faulty far end: never report aligned, and leave once the far
        // end's receiver is aligned.
        if (!in_link && (exit_ready() || (early_exit && rx_aligned && far_aligned)))
            leave_training();
        if (!in_link) begin
            word = align_word();
            valid = 1'b1;
            if (rx_aligned)
                aligned_words_sent++;
            hunt_enabled = 1'b1;
            tx_seq++;
            return;
        end

        // Insert an idle word now and then, for a core clock that is slower
        if (words_since_idle >= 1000) begin
            words_since_idle = 0;
            return;
        end
        if (gap_left > 0) begin
            gap_left--;
            return;
        end
        if (!held && psum_queue.size() > 0 && psum_credit() > 0
            && (!psum_queue[0].new_entry || group_open(psum_queue[0].number))) begin
            entry = psum_queue.pop_front();
            if (entry.gap > 0) begin
                gap_left = entry.gap - 1;
                entry.gap = 0;
                psum_queue.push_front(entry);
                return;
            end
            if (entry.new_entry)
                groups_started = 6'(entry.number + 1);
            psum_sent++;
            psum_flits_sent++;
            word = start_flit(2'd2, entry);
            valid = 1'b1;
            return;
        end
        if (!held && act_queue.size() > 0 && act_credit() > 0
            && (!act_queue[0].new_entry || slot_credit() > 0)) begin
            entry = act_queue.pop_front();
            if (entry.new_entry)
                slots_started++;
            act_sent++;
            act_flits_sent++;
            // Train after this flit, behind one idle word (1) or at once (2)
            if (retrain_after_act == 1)
                idle_then_train = 1'b1;
            else if (retrain_after_act == 2)
                retrain_pending = 1'b1;
            retrain_after_act = 0;
            word = start_flit(2'd1, entry);
            valid = 1'b1;
            return;
        end
        if (header_counts() != last_header_counts || words_since_header >= 32) begin
            credit_entry.addr = '0;
            credit_entry.count = 0;
            credit_entry.words[0] = '0;
            credit_entry.words[1] = '0;
            credit_entry.words[2] = '0;
            credit_entry.new_entry = 1'b0;
            credit_entry.number = 0;
            credit_entry.gap = 0;
            word = start_flit(2'd3, credit_entry);
            valid = 1'b1;
        end
    endtask

    // Release complete entries in ring order
    task automatic release_entries();
        done_entry_t done;
        while (!hold_release && slot_present[slot_ring] == 4'hF) begin
            done.index = slot_ring;
            for (int w = 0; w < 4; w++)
                done.words[w] = slot_words[slot_ring][w];
            for (int w = 4; w < 8; w++)
                done.words[w] = '0;
            done.cycle = word_clock;
            act_done.push_back(done);
            slot_present[slot_ring] = '0;
            slot_ring = (slot_ring + 1) % WINDOW;
            slot_rel++;
        end
        while (group_present[group_ring] == 8'hFF) begin
            done.index = group_ring;
            for (int w = 0; w < 8; w++)
                done.words[w] = group_words[group_ring][w];
            done.cycle = word_clock;
            psum_done.push_back(done);
            group_present[group_ring] = '0;
            group_ring = (group_ring + 1) % WINDOW;
            group_rel++;
        end
    endtask

    task automatic link_error(input string what);
        crc_errors++;
        if (!allow_errors)
            $error("peer %0d: %s", PORT, what);
        retrain_pending = 1'b1;
        rx_framing = 1'b0;
        rx_aligned = 1'b0;
        rx_word_index = 0;
        hunt_enabled = 1'b0;
    endtask

    // Check and take one received flit
    task automatic take_flit();
        logic [31:0] header;
        logic [1:0]  ftype;
        int          count;
        int          addr;
        header = rx_flit[0][31:0];
        ftype = header[31:30];
        count = int'(header[29:28]);
        addr = int'(header[27:20]);
        if (flit_crc(header, rx_flit[1], rx_flit[2], rx_flit[3]) != rx_flit[0][63:32]) begin
            link_error($sformatf("bad CRC in flit with header %08h", header));
            return;
        end
        if ((ftype == 2'd3 && count != 0) || (ftype != 2'd3 && count == 0)
            || (ftype == 2'd1 && addr >= 128) || (ftype == 2'd1 && (addr % 4) + count > 4)
            || (ftype == 2'd2 && (addr % 8) + count > 8)) begin
            link_error($sformatf("illegal header %08h", header));
            return;
        end
        flits_received++;
        far_act_freed = header[19:15];
        far_psum_freed = header[14:12];
        far_slot_rel = header[11:6];
        far_group_rel = header[5:0];

        // Drop ACT and PSUM flits while held, and free their entries at once
        if (held && ftype != 2'd3) begin
            $display("%0.3f ns: peer %0d drops flit %08h while held", $realtime, PORT, header);
            if (ftype == 2'd1)
                act_freed++;
            else
                psum_freed++;
            return;
        end

        // Write ACT words into this peer's reorder window
        if (ftype == 2'd1) begin
            act_flits_received++;
            if (hold_act_credit)
                act_credit_held++;
            else
                act_freed++;
            for (int w = 0; w < count; w++) begin
                if (slot_present[((addr + w) / 4) % WINDOW][(addr + w) % 4])
                    $error("peer %0d: ACT word %0d written while present", PORT, addr + w);
                slot_words[((addr + w) / 4) % WINDOW][(addr + w) % 4] = rx_flit[1 + w];
                slot_present[((addr + w) / 4) % WINDOW][(addr + w) % 4] = 1'b1;
            end
        end

        // Write PSUM words into this peer's reduction window
        if (ftype == 2'd2) begin
            psum_flits_received++;
            if (hold_psum_credit)
                psum_credit_held++;
            else
                psum_freed++;
            for (int w = 0; w < count; w++) begin
                if (group_present[((addr + w) / 8) % WINDOW][(addr + w) % 8])
                    $error("peer %0d: PSUM word %0d received twice", PORT, addr + w);
                group_words[((addr + w) / 8) % WINDOW][(addr + w) % 8] = rx_flit[1 + w];
                group_present[((addr + w) / 8) % WINDOW][(addr + w) % 8] = 1'b1;
            end
        end
        if (ftype == 2'd3)
            credit_flits_received++;
        release_entries();
    endtask

    // Take one aligned link word
    task automatic take_word(input logic [63:0] word);
        if (rx_word_index == 0 && is_align_lane(word[31:0])) begin
            rx_framing = 1'b0;
            align_words_received++;
            far_aligned = word[19];

            // Count sent aligned words again from each change of echo
            if (word[32 + 7:32 + 5] != echo)
                aligned_words_sent = 0;
            echo = word[32 + 7:32 + 5];

            // An ALIGN word with rx_aligned clear returns a running link to training
            if (in_link && !retrain_pending && !far_fell && !word[19]) begin
                far_fell = 1'b1;
                retrain_wait = retrain_delay;
                if (retrain_delay == 0)
                    retrain_pending = 1'b1;
            end

            // The far end can align only on ALIGN words, and this end sends none while in the link
            if (in_link && far_fell && word[19])
                $error("peer %0d: far end reports its receiver aligned while this end still sends flits",
                       PORT);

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
                $display("%0.3f ns: peer %0d drops flit header %08h in training", $realtime, PORT,
                         word[31:0]);
                rx_aligned = 1'b0;
                align_ok_count = 0;
                aligned_words_sent = 0;
                return;
            end
        end
        rx_framing = 1'b1;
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
                void'(lane_queue0.pop_front());
                void'(lane_queue1.pop_front());
            end else if (!rx_aligned) begin
                if (!is_align_lane(head0)) begin
                    void'(lane_queue0.pop_front());
                end else if (!is_align_lane(head1)) begin
                    void'(lane_queue1.pop_front());
                end else if (head0[23:20] == head1[23:20]) begin
                    rx_aligned = 1'b1;
                    rx_framing = 1'b0;
                    rx_word_index = 0;
                end else begin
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

    // Generate the lane clocks: 100 ppm fast, with a phase of their own.
    // Every lane clock steps on one grid of eighth periods, lane 0 of port n at n eighths and lane 1
    // three eighths later. All sixteen lane clocks then share eight time steps a period, which keeps
    // the simulation fast, and each port still sees its own phases against core_clk.
    initial begin
        real value;
        real step;
        if ($value$plusargs("period_ns=%f", value))
            period_ns = value;
        // Round the step to whole femtoseconds, or the clocks drift off the shared grid
        step = real'(longint'(period_ns * 0.9999 / 8.0 * 1.0e6)) / 1.0e6;
        rx0_lclk = 1'b0;
        rx1_lclk = 1'b0;
        rx0_data = '0;
        rx1_data = '0;
        rx0_valid = 1'b0;
        rx1_valid = 1'b0;
        for (int s = 0; s < WINDOW; s++) begin
            slot_present[s] = '0;
            group_present[s] = '0;
        end
        #(0.05 + step * PORT);
        fork
            forever begin
                rx0_lclk = 1'b1;
                #(step * 4.0);
                rx0_lclk = 1'b0;
                #(step * 4.0);
            end
            begin
                #(step * 3.0);
                forever begin
                    rx1_lclk = 1'b1;
                    #(step * 4.0);
                    rx1_lclk = 1'b0;
                    #(step * 4.0);
                end
            end
        join
    end

    // Send one link word a lane-0 clock; lane 1 follows on its own clock
    always @(posedge rx0_lclk) begin
        logic [63:0] word;
        bit          valid;
        word_clock++;
        word = '0;
        valid = 1'b0;
        if (running && ignore_left > 0)
            ignore_left--;
        if (running && reset_left > 0)
            reset_left--;
        else if (running)
            next_word(word, valid);
        lane0_next = {valid, word[31:0]};
        lane1_next.push_back({valid, word[63:32]});
    end

    // Change lane data on the falling edge of its lane clock. This adds no simulation
    // time step of its own, which keeps the sixteen lanes cheap to simulate.
    always @(negedge rx0_lclk) begin
        rx0_data = lane0_next[31:0];
        rx0_valid = lane0_next[32];
    end

    always @(negedge rx1_lclk) begin
        logic [32:0] lane;
        if (lane1_next.size() > 0) begin
            lane = lane1_next.pop_front();
            rx1_data = lane[31:0];
            rx1_valid = lane[32];
        end
    end

    // Capture the far end's lanes in the middle of the eye
    always @(negedge tx0_fclk) begin
        if (running && ignore_left == 0 && tx0_valid === 1'b1) begin
            lane_queue0.push_back(tx0_data);
            receive();
        end
    end

    always @(negedge tx1_fclk) begin
        if (running && ignore_left == 0 && tx1_valid === 1'b1) begin
            lane_queue1.push_back(tx1_data);
            receive();
        end
    end

endmodule
