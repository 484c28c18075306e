// Port partition testbench
`timescale 1ns/1fs
module a2a_port_tb;

    localparam int ACT_POOL = 16;
    localparam int PSUM_POOL = 4;
    localparam int WINDOW = 32;
    localparam int LATENCY = 10;
    localparam int IDLE_LIMIT = 2048;
    localparam int HEADER_GAP_LIMIT = 66;
    localparam int FLITS_FROM_MODEL = 64;
    localparam int ALIGNS_FROM_MODEL = 32;

    // Training time allowed after a retrain, a lane reset or a flush. The specification gives no
    // figure. The far end's first answer and the echo of this port's session take two trips
    // round the 57-cycle credit loop, and 8 counted ALIGN words each way fit in the rest.
    localparam int TRAINING_LIMIT = 200;

    localparam logic [3:0] PCTRL = 4'd0;
    localparam logic [3:0] PSTATUS = 4'd1;
    localparam logic [3:0] CRC_ERRORS = 4'd2;
    localparam logic [3:0] RETRAINS = 4'd3;

    typedef struct {
        logic [1:0]  kind;
        int          count;
        logic [7:0]  addr;
        logic [63:0] payload [3];
        bit          new_entry;
        bit          may_drop;
    } out_flit_t;

    // Clocks, reset and test inputs
    real          period_ns = 0.888;
    string        test_name = "traffic";
    string        next_test = "";
    logic         core_clk = 1'b0;
    logic         rst_n = 1'b0;
    bit           reset_request = 1'b1;
    logic         scan_clk = 1'b0;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [3:0]   scan_in = '0;
    logic [3:0]   scan_out;
    longint       cycle = 0;
    longint       watchdog_end = 60000;
    int           errors = 0;
    string        phase = "start";

    // Lanes
    logic         rx0_lclk;
    logic [31:0]  rx0_data;
    logic         rx0_valid;
    logic         rx1_lclk;
    logic [31:0]  rx1_data;
    logic         rx1_valid;
    logic         tx0_fclk;
    logic [31:0]  tx0_data;
    logic         tx0_valid;
    logic         tx1_fclk;
    logic [31:0]  tx1_data;
    logic         tx1_valid;

    // Core side
    logic [63:0]  ing_data;
    logic         ing_valid;
    logic         ing_first;
    logic         ing_class;
    logic [1:0]   ing_ready = '0;
    logic [63:0]  egr_data = '0;
    logic         egr_valid = 1'b0;
    logic         egr_first = 1'b0;
    logic         egr_class = 1'b0;
    logic [1:0]   egr_ready;
    logic [5:0]   win_slot_rel = '0;
    logic [5:0]   win_group_rel = '0;
    logic         win_flush = 1'b0;
    logic [5:0]   win_peer_slot_rel;
    logic [5:0]   win_peer_group_rel;
    logic         win_live;
    logic         cfg_wr = 1'b0;
    logic [3:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic [31:0]  cfg_rdata;

    // DUT core-side pins
    logic         pin_rst_n = 1'b0;
    logic         pin_scan_mode = 1'b0;
    logic         pin_scan_en = 1'b0;
    logic [3:0]   pin_scan_in = '0;
    logic [3:0]   pin_scan_out;
    logic [63:0]  pin_ing_data;
    logic         pin_ing_valid;
    logic         pin_ing_first;
    logic         pin_ing_class;
    logic [1:0]   pin_ing_ready = '0;
    logic [63:0]  pin_egr_data = '0;
    logic         pin_egr_valid = 1'b0;
    logic         pin_egr_first = 1'b0;
    logic         pin_egr_class = 1'b0;
    logic [1:0]   pin_egr_ready;
    logic [5:0]   pin_win_slot_rel = '0;
    logic [5:0]   pin_win_group_rel = '0;
    logic         pin_win_flush = 1'b0;
    logic [5:0]   pin_win_peer_slot_rel;
    logic [5:0]   pin_win_peer_group_rel;
    logic         pin_win_live;
    logic         pin_cfg_wr = 1'b0;
    logic [3:0]   pin_cfg_addr = '0;
    logic [31:0]  pin_cfg_wdata = '0;
    logic [31:0]  pin_cfg_rdata;

    a2a_port dut (
        .core_clk          (core_clk),
        .rst_n             (pin_rst_n),
        .scan_clk          (scan_clk),
        .scan_mode         (pin_scan_mode),
        .scan_en           (pin_scan_en),
        .scan_in           (pin_scan_in),
        .scan_out          (pin_scan_out),
        .rx0_lclk          (rx0_lclk),
        .rx0_data          (rx0_data),
        .rx0_valid         (rx0_valid),
        .rx1_lclk          (rx1_lclk),
        .rx1_data          (rx1_data),
        .rx1_valid         (rx1_valid),
        .tx0_fclk          (tx0_fclk),
        .tx0_data          (tx0_data),
        .tx0_valid         (tx0_valid),
        .tx1_fclk          (tx1_fclk),
        .tx1_data          (tx1_data),
        .tx1_valid         (tx1_valid),
        .ing_data          (pin_ing_data),
        .ing_valid         (pin_ing_valid),
        .ing_first         (pin_ing_first),
        .ing_class         (pin_ing_class),
        .ing_ready         (pin_ing_ready),
        .egr_data          (pin_egr_data),
        .egr_valid         (pin_egr_valid),
        .egr_first         (pin_egr_first),
        .egr_class         (pin_egr_class),
        .egr_ready         (pin_egr_ready),
        .win_slot_rel      (pin_win_slot_rel),
        .win_group_rel     (pin_win_group_rel),
        .win_flush         (pin_win_flush),
        .win_peer_slot_rel (pin_win_peer_slot_rel),
        .win_peer_group_rel(pin_win_peer_group_rel),
        .win_live          (pin_win_live),
        .cfg_wr            (pin_cfg_wr),
        .cfg_addr          (pin_cfg_addr),
        .cfg_wdata         (pin_cfg_wdata),
        .cfg_rdata         (pin_cfg_rdata)
    );

    port_peer u_peer (
        .rx0_lclk (rx0_lclk),
        .rx0_data (rx0_data),
        .rx0_valid(rx0_valid),
        .rx1_lclk (rx1_lclk),
        .rx1_data (rx1_data),
        .rx1_valid(rx1_valid),
        .tx0_fclk (tx0_fclk),
        .tx0_data (tx0_data),
        .tx0_valid(tx0_valid),
        .tx1_fclk (tx1_fclk),
        .tx1_data (tx1_data),
        .tx1_valid(tx1_valid)
    );

    // Apply core-side inputs a quarter period after the rising edge
    // The flops take core_clk through a clock mux, so an input changed on the edge itself
    // could be taken in either cycle. Outputs are read at the falling edge for the same reason.
    logic         rst_n_taken = 1'b0;

    always @(posedge core_clk) begin
        rst_n_taken = pin_rst_n;
        #(period_ns / 4.0);
        pin_rst_n = rst_n;
        pin_scan_mode = scan_mode;
        pin_scan_en = scan_en;
        pin_scan_in = scan_in;
        pin_ing_ready = ing_ready;
        pin_egr_data = egr_data;
        pin_egr_valid = egr_valid;
        pin_egr_first = egr_first;
        pin_egr_class = egr_class;
        pin_win_slot_rel = win_slot_rel;
        pin_win_group_rel = win_group_rel;
        pin_win_flush = win_flush;
        pin_cfg_wr = cfg_wr;
        pin_cfg_addr = cfg_addr;
        pin_cfg_wdata = cfg_wdata;
    end

    // Check that both forwarded clocks follow core_clk in phase
    always @(posedge core_clk) begin
        #(period_ns / 4.0);
        if (scan_mode === 1'b0 && (tx0_fclk !== 1'b1 || tx1_fclk !== 1'b1))
            fail($sformatf("tx fclk is (%b, %b) in the high phase of core_clk", tx0_fclk,
                           tx1_fclk));
        #(period_ns / 2.0);
        if (scan_mode === 1'b0 && (tx0_fclk !== 1'b0 || tx1_fclk !== 1'b0))
            fail($sformatf("tx fclk is (%b, %b) in the low phase of core_clk", tx0_fclk,
                           tx1_fclk));
    end

    // Sample outputs at the falling edge, marking those that follow an edge in reset
    logic         tx_valid_sampled [2];
    bit           reset_taken = 1'b1;

    always @(negedge core_clk) begin
        reset_taken = !rst_n_taken;
        scan_out = pin_scan_out;
        ing_data = pin_ing_data;
        ing_valid = pin_ing_valid;
        ing_first = pin_ing_first;
        ing_class = pin_ing_class;
        egr_ready = pin_egr_ready;
        win_peer_slot_rel = pin_win_peer_slot_rel;
        win_peer_group_rel = pin_win_peer_group_rel;
        win_live = pin_win_live;
        cfg_rdata = pin_cfg_rdata;
        tx_valid_sampled[0] = tx0_valid;
        tx_valid_sampled[1] = tx1_valid;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d (%s): %s", cycle, phase, message);
    endtask

    function automatic logic [63:0] data_word(input int stream, input int number, input int w);
        logic [63:0] value;
        value = 64'h9E37_79B9_7F4A_7C15 * 64'(1 + stream * 7919 + number * 4 + w);
        return value ^ (value >> 29) ^ {32'(number), 16'(stream), 16'(w)};
    endfunction

    // Core clock and cycle count
    initial begin
        real value;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("then=%s", next_test));
        if ($value$plusargs("period_ns=%f", value))
            period_ns = value;
        u_peer.period_ns = period_ns;
        forever begin
            #(period_ns / 2.0);
            core_clk = !core_clk;
        end
    end

    string       shown_phase = "";

    always @(posedge core_clk) begin
        cycle++;
        if (phase != shown_phase) begin
            $display("cycle %0d: %s", cycle, phase);
            shown_phase = phase;
        end
        if (cycle > watchdog_end) begin
            $display("watchdog expired at cycle %0d in phase '%s'", cycle, phase);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // Check the bench's CRC and ALIGN packing against the model's vectors
    logic [63:0] model_flits [4 * FLITS_FROM_MODEL];
    logic [63:0] model_aligns [2 * ALIGNS_FROM_MODEL];

    task automatic check_model_vectors();
        logic [63:0] word;
        logic [63:0] fields;
        $readmemh("tests/cases/port_flits.hex", model_flits);
        $readmemh("tests/cases/port_align.hex", model_aligns);
        for (int f = 0; f < FLITS_FROM_MODEL; f++) begin
            word = model_flits[4 * f];
            if (u_peer.flit_crc(word[31:0], model_flits[4 * f + 1], model_flits[4 * f + 2],
                                model_flits[4 * f + 3]) !== word[63:32])
                fail($sformatf("bench CRC differs from the model for flit %0d", f));
        end
        for (int a = 0; a < ALIGNS_FROM_MODEL; a++) begin
            fields = model_aligns[2 * a + 1];
            word = u_peer.pack_align(fields[33:30], fields[29], fields[28], int'(fields[27:23]),
                                     fields[22:18], int'(fields[17:15]), fields[14:12],
                                     fields[11:6], fields[5:0], 3'd0, 3'd0);
            if (word !== model_aligns[2 * a])
                fail($sformatf("bench ALIGN word %016h differs from the model's %016h", word,
                               model_aligns[2 * a]));
        end
        $display("checked %0d model flits and %0d model ALIGN words", FLITS_FROM_MODEL,
                 ALIGNS_FROM_MODEL);
    endtask

    // Egress side of the top
    out_flit_t   act_out [$];
    out_flit_t   psum_out [$];
    out_flit_t   egr_act_log [$];
    out_flit_t   egr_psum_log [$];
    out_flit_t   current;
    bit          current_active = 1'b0;
    bit          current_committed = 1'b0;
    int          current_word = 0;
    bit          egr_enable = 1'b1;
    bit          psum_turn = 1'b0;
    bit [5:0]    slots_started = '0;
    bit [5:0]    groups_started = '0;
    int          slot_number = 0;
    int          group_number = 0;
    longint      egr_flits = 0;

    function automatic int slot_credit();
        return WINDOW - int'(6'(slots_started - win_peer_slot_rel));
    endfunction

    function automatic int group_credit();
        return WINDOW - int'(6'(groups_started - win_peer_group_rel));
    endfunction

    task automatic queue_slots(input int count);
        out_flit_t flit;
        for (int i = 0; i < count; i++) begin
            flit.kind = 2'd1;
            flit.may_drop = 1'b0;
            flit.count = 3;
            flit.addr = 8'(4 * (slot_number % WINDOW));
            for (int w = 0; w < 3; w++)
                flit.payload[w] = data_word(0, slot_number, w);
            flit.new_entry = 1'b1;
            act_out.push_back(flit);
            flit.count = 1;
            flit.addr = 8'(4 * (slot_number % WINDOW) + 3);
            flit.payload = '{data_word(0, slot_number, 3), 64'd0, 64'd0};
            flit.new_entry = 1'b0;
            act_out.push_back(flit);
            slot_number++;
        end
    endtask

    task automatic queue_groups(input int count);
        out_flit_t flit;
        for (int i = 0; i < count; i++) begin
            for (int part = 0; part < 3; part++) begin
                flit.kind = 2'd2;
                flit.may_drop = 1'b0;
                flit.count = part == 2 ? 2 : 3;
                flit.addr = 8'(8 * (group_number % WINDOW) + 3 * part);
                for (int w = 0; w < 3; w++)
                    flit.payload[w] = w < flit.count ? data_word(1, group_number, 3 * part + w)
                                                     : 64'd0;
                flit.new_entry = part == 0;
                psum_out.push_back(flit);
            end
            group_number++;
        end
    endtask

    task automatic reset_egress();
        act_out.delete();
        psum_out.delete();
        current_active = 1'b0;
        current_committed = 1'b0;
        current_word = 0;
        slots_started = '0;
        groups_started = '0;
        slot_number = 0;
        group_number = 0;
    endtask

    // Mark sent flits that the peer has not received as ones that may be lost
    task automatic mark_egress_undelivered();
        foreach (egr_act_log[i])
            egr_act_log[i].may_drop = 1'b1;
        foreach (egr_psum_log[i])
            egr_psum_log[i].may_drop = 1'b1;
    endtask

    function automatic logic [63:0] egress_word(input out_flit_t flit, input int w);
        if (w == 0)
            return {$urandom, flit.kind, 2'(flit.count), flit.addr, 20'($urandom)};
        return flit.payload[w - 1];
    endfunction

    always @(posedge core_clk) begin
        bit act_ok;
        bit psum_ok;
        bit take_psum;

        // Account for the word that moved at this edge
        if (egr_valid && egr_ready[egr_class] === 1'b1 && current_active && !reset_request) begin
            if (!win_live)
                fail("egress word accepted while win_live is low");
            if (current_word == 0) begin
                current_committed = 1'b1;
                if (current.kind == 2'd1)
                    void'(act_out.pop_front());
                else
                    void'(psum_out.pop_front());
                if (current.new_entry && current.kind == 2'd1)
                    slots_started++;
                if (current.new_entry && current.kind == 2'd2)
                    groups_started++;
            end
            current_word++;
            if (current_word > current.count) begin
                if (current.kind == 2'd1)
                    egr_act_log.push_back(current);
                else
                    egr_psum_log.push_back(current);
                egr_flits++;
                current_active = 1'b0;
                current_committed = 1'b0;
                current_word = 0;
            end
        end

        if (reset_request) begin
            reset_egress();
        end else if (!current_committed) begin
            // Offer a flit, switching class while its header has not moved
            act_ok = egr_enable && act_out.size() > 0 && (!act_out[0].new_entry || slot_credit() > 0);
            psum_ok = egr_enable && psum_out.size() > 0
                      && (!psum_out[0].new_entry || group_credit() > 0);
            if (act_ok && psum_ok) begin
                if (egr_ready[1] === 1'b1 && egr_ready[0] !== 1'b1)
                    take_psum = 1'b1;
                else if (egr_ready[0] === 1'b1 && egr_ready[1] !== 1'b1)
                    take_psum = 1'b0;
                else
                    take_psum = psum_turn;
                psum_turn = !take_psum;
            end else begin
                take_psum = psum_ok;
            end
            current_active = act_ok || psum_ok;
            current_word = 0;
            if (current_active)
                current = take_psum ? psum_out[0] : act_out[0];
        end

        egr_valid <= current_active;
        egr_first <= current_active && current_word == 0;
        egr_class <= current_active && current.kind == 2'd2;
        egr_data <= current_active ? egress_word(current, current_word) : 64'd0;
    end

    // Ingress side of the top and its windows
    int          ing_mode [2] = '{1, 1};
    bit          ing_busy = 1'b0;
    logic [63:0] ing_flit [4];
    int          ing_word = 0;
    int          ing_count = 0;
    logic        ing_flit_class = 1'b0;
    longint      ing_act_flits = 0;
    longint      ing_psum_flits = 0;
    bit   [3:0]  slot_present [WINDOW];
    int          slot_ring = 0;
    bit   [7:0]  group_present [WINDOW];
    int          group_ring = 0;
    bit          hold_slot_release = 1'b0;
    bit   [5:0]  slot_rel = '0;
    bit   [5:0]  group_rel = '0;

    task automatic reset_windows();
        for (int s = 0; s < WINDOW; s++) begin
            slot_present[s] = '0;
            group_present[s] = '0;
        end
        slot_ring = 0;
        group_ring = 0;
        slot_rel = '0;
        group_rel = '0;
        ing_busy = 1'b0;
        ing_word = 0;
    endtask

    task automatic release_windows();
        while (!hold_slot_release && slot_present[slot_ring] == 4'hF) begin
            slot_present[slot_ring] = '0;
            slot_ring = (slot_ring + 1) % WINDOW;
            slot_rel++;
        end
        while (group_present[group_ring] == 8'hFF) begin
            group_present[group_ring] = '0;
            group_ring = (group_ring + 1) % WINDOW;
            group_rel++;
        end
    endtask

    // Match a received flit against the peer's log, skipping flits it may have lost
    task automatic match_ingress(input logic [63:0] words [4], input int count, input bit psum);
        bit found;
        found = 1'b0;
        while (!found) begin
            if ((psum ? u_peer.psum_log.size() : u_peer.act_log.size()) == 0) begin
                fail($sformatf("ingress %s flit %016h was never sent", psum ? "PSUM" : "ACT",
                               words[0]));
                return;
            end
            if (psum)
                found = u_peer.psum_log[0].words[0] === words[0];
            else
                found = u_peer.act_log[0].words[0] === words[0];
            if (found) begin
                for (int w = 1; w <= count; w++)
                    if ((psum ? u_peer.psum_log[0].words[w] : u_peer.act_log[0].words[w])
                        !== words[w])
                        fail($sformatf("ingress flit %08h word %0d is %016h, expected %016h",
                                       words[0][31:0], w, words[w],
                                       psum ? u_peer.psum_log[0].words[w]
                                            : u_peer.act_log[0].words[w]));
                if (psum ? u_peer.psum_log[0].corrupted : u_peer.act_log[0].corrupted)
                    fail($sformatf("flit %08h, which must be dropped, was delivered",
                                   words[0][31:0]));
            end else if (!(psum ? u_peer.psum_log[0].may_drop : u_peer.act_log[0].may_drop)) begin
                fail($sformatf("ingress flit %016h arrived, expected %016h", words[0],
                               psum ? u_peer.psum_log[0].words[0] : u_peer.act_log[0].words[0]));
                return;
            end
            if (psum)
                void'(u_peer.psum_log.pop_front());
            else
                void'(u_peer.act_log.pop_front());
        end
    endtask

    task automatic take_ingress_flit();
        int addr;
        int count;
        logic [1:0] kind;
        kind = ing_flit[0][31:30];
        count = int'(ing_flit[0][29:28]);
        addr = int'(ing_flit[0][27:20]);
        if (kind != (ing_flit_class ? 2'd2 : 2'd1))
            fail($sformatf("ingress flit %08h on class %0d", ing_flit[0][31:0], ing_flit_class));
        match_ingress(ing_flit, count, ing_flit_class);
        if (!ing_flit_class) begin
            ing_act_flits++;
            for (int w = 0; w < count; w++) begin
                if (slot_present[((addr + w) / 4) % WINDOW][(addr + w) % 4])
                    fail($sformatf("ACT word %0d arrived while present", addr + w));
                slot_present[((addr + w) / 4) % WINDOW][(addr + w) % 4] = 1'b1;
            end
        end else begin
            ing_psum_flits++;
            for (int w = 0; w < count; w++) begin
                if (group_present[((addr + w) / 8) % WINDOW][(addr + w) % 8])
                    fail($sformatf("PSUM word %0d arrived while present", addr + w));
                group_present[((addr + w) / 8) % WINDOW][(addr + w) % 8] = 1'b1;
            end
        end
        release_windows();
    endtask

    always @(posedge core_clk) begin
        if (ing_valid === 1'b1 && ing_ready[ing_class] === 1'b1) begin
            if (ing_first) begin
                if (ing_busy)
                    fail($sformatf("ingress header after %0d of %0d payload words", ing_word - 1,
                                   ing_count));
                ing_busy = 1'b1;
                ing_flit = '{ing_data, 64'd0, 64'd0, 64'd0};
                ing_word = 1;
                ing_count = int'(ing_data[29:28]);
                ing_flit_class = ing_class;
                if (ing_count == 0) begin
                    fail($sformatf("ingress header %08h without payload", ing_data[31:0]));
                    ing_busy = 1'b0;
                end
            end else if (!ing_busy) begin
                fail("ingress payload word without a header");
            end else begin
                if (ing_class != ing_flit_class)
                    fail("ingress class changed inside a flit");
                ing_flit[ing_word] = ing_data;
                ing_word++;
                if (ing_word > ing_count) begin
                    ing_busy = 1'b0;
                    take_ingress_flit();
                end
            end
        end
        if (reset_request)
            reset_windows();
        win_slot_rel <= slot_rel;
        win_group_rel <= group_rel;
        for (int c = 0; c < 2; c++) begin
            case (ing_mode[c])
                0: ing_ready[c] <= 1'b0;
                1: ing_ready[c] <= !reset_request;
                default: ing_ready[c] <= !reset_request && ($urandom % 4) != 0;
            endcase
        end
    end

    // Check what the peer received against the egress log
    bit [5:0]    slot_rel_history [128];
    bit [5:0]    group_rel_history [128];
    longint      counts_valid_from = 0;
    bit          freed_check = 1'b1;

    task automatic match_egress(input logic [63:0] words [4]);
        logic [1:0] kind;
        bit         found;
        out_flit_t  sent;
        kind = words[0][31:30];
        found = 1'b0;
        while (!found) begin
            if ((kind == 2'd2 ? egr_psum_log.size() : egr_act_log.size()) == 0) begin
                fail($sformatf("peer received flit %08h that was never sent", words[0][31:0]));
                return;
            end
            sent = kind == 2'd2 ? egr_psum_log[0] : egr_act_log[0];
            found = words[0][29:20] == {2'(sent.count), sent.addr};
            for (int w = 0; w < 3; w++)
                if (words[1 + w] !== sent.payload[w])
                    found = 1'b0;
            if (!found && !sent.may_drop) begin
                fail($sformatf("peer received flit %08h, expected count %0d at %02h",
                               words[0][31:0], sent.count, sent.addr));
                return;
            end
            if (kind == 2'd2)
                void'(egr_psum_log.pop_front());
            else
                void'(egr_act_log.pop_front());
        end
    endtask

    task automatic check_header_counts(input logic [31:0] header);
        int distance;
        int allowed;
        if (cycle >= counts_valid_from) begin
            distance = int'(6'(slot_rel - header[11:6]));
            allowed = int'(6'(slot_rel - slot_rel_history[(cycle - 100) % 128]));
            if (distance > allowed)
                fail($sformatf("header slot_rel %0d, released %0d", header[11:6], slot_rel));
            distance = int'(6'(group_rel - header[5:0]));
            allowed = int'(6'(group_rel - group_rel_history[(cycle - 100) % 128]));
            if (distance > allowed)
                fail($sformatf("header group_rel %0d, released %0d", header[5:0], group_rel));
        end
        if (freed_check && int'(5'(5'(ing_act_flits) - header[19:15])) > ACT_POOL)
            fail($sformatf("header act_freed %0d, ACT flits taken %0d", header[19:15],
                           ing_act_flits));
        if (freed_check && int'(3'(3'(ing_psum_flits) - header[14:12])) > PSUM_POOL)
            fail($sformatf("header psum_freed %0d, PSUM flits taken %0d", header[14:12],
                           ing_psum_flits));
    endtask

    always @(posedge core_clk) begin
        logic [63:0] words [4];
        slot_rel_history[cycle % 128] = slot_rel;
        group_rel_history[cycle % 128] = group_rel;
        while (u_peer.rx_log.size() >= 4) begin
            for (int w = 0; w < 4; w++)
                words[w] = u_peer.rx_log.pop_front();
            check_header_counts(words[0][31:0]);
            if (words[0][31:30] != 2'd3)
                match_egress(words);
        end
    end

    // Check TX valid at the pins
    int          valid_run [2] = '{0, 0};
    bit          count_words = 1'b0;
    longint      lane_words [2] = '{0, 0};
    longint      counted_cycles = 0;

    always @(posedge core_clk) begin
        if (rst_n === 1'b1) begin
            if (tx_valid_sampled[0] !== tx_valid_sampled[1])
                fail($sformatf("tx valid differs between lanes (%b, %b)", tx_valid_sampled[0],
                               tx_valid_sampled[1]));
            valid_run[0] = tx_valid_sampled[0] === 1'b1 ? valid_run[0] + 1 : 0;
            valid_run[1] = tx_valid_sampled[1] === 1'b1 ? valid_run[1] + 1 : 0;
            for (int l = 0; l < 2; l++)
                if (valid_run[l] == IDLE_LIMIT)
                    fail($sformatf("lane %0d sent %0d valid words without an idle", l, IDLE_LIMIT));
        end
        if (count_words) begin
            counted_cycles++;
            lane_words[0] += longint'(tx_valid_sampled[0] === 1'b1);
            lane_words[1] += longint'(tx_valid_sampled[1] === 1'b1);
        end
    end

    // Nothing moves on ing or egr while the port trains
    bit          quiet = 1'b0;

    always @(posedge core_clk) begin
        if ((quiet || reset_taken) && cycle > 2) begin
            if (egr_ready !== 2'b00)
                fail($sformatf("egr_ready is %b while the port trains or is in reset", egr_ready));
            if (ing_valid !== 1'b0)
                fail("ing_valid is high while the port trains or is in reset");
            if (win_live !== 1'b0)
                fail("win_live is high while the port trains or is in reset");
        end
    end

    // Check from delay cycles after the request until the peer's aligned ALIGN
    // words can have reached the port
    task automatic quiet_window(input int trainings_before, input bit was_training,
                                input int delay = 1);
        fork
            begin
                repeat (delay) @(posedge core_clk);
                quiet = 1'b1;
                while (!(!u_peer.in_link && u_peer.aligned_words_sent > 0
                         && (was_training || u_peer.trainings > trainings_before)))
                    @(posedge core_clk);
                repeat (LATENCY) @(posedge core_clk);
                quiet = 1'b0;
            end
        join_none
    endtask

    // Register access
    task automatic cfg_write(input logic [3:0] addr, input logic [31:0] data);
        @(posedge core_clk);
        cfg_wr <= 1'b1;
        cfg_addr <= addr;
        cfg_wdata <= data;
        @(posedge core_clk);
        cfg_wr <= 1'b0;
    endtask

    task automatic cfg_read(input logic [3:0] addr, output logic [31:0] data);
        @(posedge core_clk);
        cfg_addr <= addr;
        @(posedge core_clk);
        @(posedge core_clk);
        data = cfg_rdata;
    endtask

    task automatic check_register(input logic [3:0] addr, input logic [31:0] expected,
                                  input logic [31:0] mask, input string name);
        logic [31:0] value;
        cfg_read(addr, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected,
                           mask));
    endtask

    function automatic logic [31:0] link_status(input bit live, input bit own_flushed,
                                                input bit far_flushed, input int act_credit,
                                                input int psum_credit);
        return {16'd0, 3'(psum_credit), 5'(act_credit), far_flushed, own_flushed, live, 2'b00,
                1'b1, 2'd2};
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // Wait until both ends are out of training
    task automatic wait_link(input int limit);
        logic [31:0] value;
        int          waited;
        waited = 0;
        value = '0;
        while (!(u_peer.in_link && !u_peer.retrain_pending && value[1:0] == 2'd2)) begin
            cfg_read(PSTATUS, value);
            waited += 3;
            if (waited > limit) begin
                fail($sformatf("link not up after %0d cycles, PSTATUS %08h", limit, value));
                return;
            end
        end
        $display("cycle %0d: link up (PSTATUS %08h, peer trainings %0d)", cycle, value,
                 u_peer.trainings);
    endtask

    // Reset, with a register write and an egress offer in the first cycle after it
    int          first_training = 0;
    longint      clocks_started = 0;

    task automatic start(input int ppm);
        logic [31:0] value;
        phase = "reset";
        u_peer.clock_ppm = ppm;
        u_peer.clock_enable = 1'b1;
        clocks_started = cycle;
        u_peer.running = 1'b1;
        reset_request = 1'b1;
        wait_cycles(16);
        check_model_vectors();
        queue_slots(1);
        reset_request = 1'b0;
        @(posedge core_clk);
        rst_n <= 1'b1;
        cfg_wr <= 1'b1;
        cfg_addr <= PCTRL;
        cfg_wdata <= 32'h3;
        quiet_window(u_peer.trainings, !u_peer.in_link);
        @(posedge core_clk);
        cfg_wr <= 1'b0;
        check_register(PCTRL, 32'h3, 32'hFFFF_FFFF, "PCTRL written in the first cycle after reset");
        wait_cycles(24);
        check_register(PSTATUS, 32'h0, 32'h3, "PSTATUS link state with both lanes in reset");
        check_register(CRC_ERRORS, 32'h0, 32'hFFFF_FFFF, "CRC_ERRORS after reset");
        check_register(RETRAINS, 32'h0, 32'hFFFF_FFFF, "RETRAINS after reset");
        cfg_write(PCTRL, 32'h0);
        phase = "training";
        first_training = int'(cycle);
        wait_link(1500);
        first_training = int'(cycle) - first_training;
        wait_cycles(40);
        if (!win_live)
            fail("win_live low after both flushed ends trained");
    endtask

    // Keep the peer fed with ACT slots and PSUM groups
    int          peer_slot_number = 0;
    int          peer_group_number = 0;

    int          lookalike_payload = 0;

    // Make lane 0 of a payload word look like an ALIGN word, and lane 1 not (1), or both lanes
    // with one seq that rises by one from word to word (2). A hunting receiver then takes up to
    // three payload pairs of a flit as a candidate, which the next flit header must end.
    function automatic logic [63:0] peer_word(input int stream, input int number, input int w);
        logic [63:0] value;
        logic [3:0]  seq;
        value = data_word(stream, number, w);
        seq = 4'(number * 8 + w);
        if (lookalike_payload == 1)
            value = {8'h15, value[55:32], 8'h2A, value[23:0]};
        else if (lookalike_payload == 2)
            value = {8'h2A, seq, value[51:32], 8'h2A, seq, value[19:0]};
        return value;
    endfunction

    task automatic peer_slots(input int count);
        logic [63:0] words [4];
        for (int i = 0; i < count; i++) begin
            for (int w = 0; w < 4; w++)
                words[w] = peer_word(2, peer_slot_number, w);
            u_peer.send_slot(peer_slot_number, words);
            peer_slot_number++;
        end
    endtask

    task automatic peer_groups(input int count);
        logic [63:0] words [8];
        for (int i = 0; i < count; i++) begin
            for (int w = 0; w < 8; w++)
                words[w] = peer_word(3, peer_group_number, w);
            u_peer.send_group(peer_group_number, words);
            peer_group_number++;
        end
    endtask

    task automatic flush_both();
        int trainings;
        trainings = u_peer.trainings;
        @(posedge core_clk);
        win_flush <= 1'b1;
        u_peer.flush();
        reset_egress();
        mark_egress_undelivered();
        reset_windows();
        counts_valid_from = cycle + 200;
        freed_check = 1'b0;
        peer_slot_number = 0;
        peer_group_number = 0;
        @(posedge core_clk);
        win_flush <= 1'b0;
        quiet_window(trainings, 1'b0);
    endtask

    // Flush this device only
    task automatic flush_port();
        int trainings;
        @(posedge core_clk);
        win_flush <= 1'b1;
        reset_egress();
        mark_egress_undelivered();
        reset_windows();
        counts_valid_from = cycle + 200;
        freed_check = 1'b0;
        trainings = u_peer.trainings;
        @(posedge core_clk);
        win_flush <= 1'b0;
        quiet_window(trainings, 1'b0);
    endtask

    // Wait for every flit that may not be lost, then drop the rest of the logs
    task automatic drain(input int limit);
        int waited;
        int pending;
        waited = 0;
        phase = "drain";
        forever begin
            pending = act_out.size() + psum_out.size() + u_peer.act_queue.size()
                      + u_peer.psum_queue.size() + int'(current_active);
            foreach (u_peer.act_log[i])
                pending += int'(!u_peer.act_log[i].may_drop);
            foreach (u_peer.psum_log[i])
                pending += int'(!u_peer.psum_log[i].may_drop);
            foreach (egr_act_log[i])
                pending += int'(!egr_act_log[i].may_drop);
            foreach (egr_psum_log[i])
                pending += int'(!egr_psum_log[i].may_drop);
            if (pending == 0)
                break;
            if (waited > limit) begin
                fail($sformatf("%0d flits or queued entries still pending: bench ACT %0d PSUM %0d, peer ACT %0d PSUM %0d, logs %0d %0d %0d %0d",
                               pending, act_out.size(), psum_out.size(), u_peer.act_queue.size(),
                               u_peer.psum_queue.size(), u_peer.act_log.size(),
                               u_peer.psum_log.size(), egr_act_log.size(), egr_psum_log.size()));
                break;
            end
            wait_cycles(8);
            waited += 8;
        end
        wait_cycles(100);
        u_peer.act_log.delete();
        u_peer.psum_log.delete();
        egr_act_log.delete();
        egr_psum_log.delete();
        $display("cycle %0d: drained; ingress ACT %0d PSUM %0d flits, egress %0d flits", cycle,
                 ing_act_flits, ing_psum_flits, egr_flits);
    endtask

    // Release counts agree at both ends once traffic stops
    task automatic check_window_counts();
        wait_cycles(160);
        if (win_peer_slot_rel !== u_peer.slot_rel || win_peer_group_rel !== u_peer.group_rel)
            fail($sformatf("win_peer_slot_rel %0d and win_peer_group_rel %0d, peer released %0d and %0d",
                           win_peer_slot_rel, win_peer_group_rel, u_peer.slot_rel,
                           u_peer.group_rel));
        if (u_peer.far_slot_rel !== slot_rel || u_peer.far_group_rel !== group_rel)
            fail($sformatf("peer saw slot_rel %0d and group_rel %0d, bench released %0d and %0d",
                           u_peer.far_slot_rel, u_peer.far_group_rel, slot_rel, group_rel));
    endtask

    task automatic check_idle_status(input int crc_errors, input int retrains);
        check_register(PSTATUS, link_status(1'b1, 1'b0, 1'b0, ACT_POOL, PSUM_POOL), 32'hFFE7,
                       "PSTATUS on an idle link");
        if (crc_errors >= 0)
            check_register(CRC_ERRORS, 32'(crc_errors), 32'hFFFF_FFFF, "CRC_ERRORS");
        if (retrains >= 0)
            check_register(RETRAINS, 32'(retrains), 32'hFFFF_FFFF, "RETRAINS");
        if (u_peer.longest_header_gap > HEADER_GAP_LIMIT)
            fail($sformatf("%0d cycles between headers from the port", u_peer.longest_header_gap));
    endtask

    // Freed counts from the port match the flits that its ingress took
    task automatic check_freed_counts(input string name);
        wait_cycles(100);
        if (u_peer.far_act_freed !== 5'(ing_act_flits)
            || u_peer.far_psum_freed !== 3'(ing_psum_flits))
            fail($sformatf("%s: port reports act_freed %0d and psum_freed %0d after %0d ACT and %0d PSUM flits",
                           name, u_peer.far_act_freed, u_peer.far_psum_freed, ing_act_flits,
                           ing_psum_flits));
    endtask

    // Send one illegal header under a good CRC and expect a drop, a count and a retrain
    task automatic illegal_header(input int kind, input string name, input int errors_before);
        phase = name;
        u_peer.illegal_kind = kind;
        wait_cycles(80);
        wait_link(1500);
        if (u_peer.illegal_kind != 0)
            fail($sformatf("%s was never sent", name));
        check_register(CRC_ERRORS, 32'(errors_before + 1), 32'hFFFF_FFFF,
                       $sformatf("CRC_ERRORS after %s", name));
        check_register(RETRAINS, 32'(errors_before + 1), 32'hFFFF_FFFF,
                       $sformatf("RETRAINS after %s", name));
        check_freed_counts(name);
    endtask

    // Tests
    task automatic test_link();
        u_peer.lane1_skew = 1;
        u_peer.lane1_phase = 0.81;
        u_peer.expect_act_free = ACT_POOL;
        u_peer.expect_psum_free = PSUM_POOL;
        start(-100);
        if (u_peer.last_align[18] !== 1'b1)
            fail("port's ALIGN words do not show win_flushed after reset");
        if (u_peer.link_ups != 1 || u_peer.trainings != 1)
            fail($sformatf("peer trained %0d times", u_peer.trainings));
        phase = "idle link";
        u_peer.longest_header_gap = 0;
        begin
            longint credits_before;
            credits_before = u_peer.credit_flits_received;
            wait_cycles(700);
            if (u_peer.credit_flits_received < 700 / 64)
                fail($sformatf("%0d CREDIT flits on an idle link in 700 cycles",
                               u_peer.credit_flits_received));

            // Expect only the refresh CREDIT flits while no count changes
            if (u_peer.credit_flits_received - credits_before > 700 / 16)
                fail($sformatf("%0d CREDIT flits in 700 cycles with no count changing",
                               u_peer.credit_flits_received - credits_before));
        end
        check_idle_status(0, 0);
        phase = "first flits";
        peer_slots(2);
        peer_groups(1);
        queue_slots(2);
        queue_groups(1);
        drain(2000);
        check_window_counts();
        check_idle_status(0, 0);
    endtask

    task automatic test_traffic();
        ing_mode = '{2, 2};
        start(100);
        phase = "traffic";
        peer_slots(40);
        peer_groups(12);
        queue_slots(40);
        queue_groups(12);
        wait_cycles(200);

        // Hold this device's slot releases until the peer runs out of window credit
        phase = "window full";
        hold_slot_release = 1'b1;
        peer_slots(40);
        wait_cycles(1200);
        if (int'(6'(u_peer.slots_started - u_peer.far_slot_rel)) != WINDOW)
            fail($sformatf("peer holds %0d reorder slots with releases held",
                           int'(6'(u_peer.slots_started - u_peer.far_slot_rel))));
        hold_slot_release = 1'b0;
        release_windows();
        drain(8000);
        ing_mode = '{1, 1};
        check_window_counts();
        check_idle_status(0, 0);
    endtask

    task automatic test_credit();
        longint act_before;
        longint psum_before;
        start(100);

        // Hold ACT at the port's ingress while PSUM flows
        phase = "ACT pool";
        ing_mode[0] = 0;
        peer_slots(12);
        peer_groups(4);
        wait_cycles(500);
        if (u_peer.act_flits_sent != ACT_POOL)
            fail($sformatf("peer sent %0d ACT flits into a pool of %0d", u_peer.act_flits_sent,
                           ACT_POOL));
        if (ing_psum_flits != 12)
            fail($sformatf("%0d PSUM flits passed while ACT was held", ing_psum_flits));
        ing_mode[0] = 1;
        wait_cycles(400);

        // Hold PSUM at the port's ingress while ACT flows
        phase = "PSUM pool";
        ing_mode[1] = 0;
        peer_groups(4);
        peer_slots(4);
        wait_cycles(500);
        if (u_peer.psum_flits_sent != 12 + PSUM_POOL)
            fail($sformatf("peer sent %0d PSUM flits into a pool of %0d",
                           u_peer.psum_flits_sent - 12, PSUM_POOL));
        if (ing_act_flits != 32)
            fail($sformatf("%0d ACT flits passed while PSUM was held", ing_act_flits));
        ing_mode[1] = 1;
        drain(2000);

        // Hold the peer's buffers until the port runs out of credit
        phase = "port credits";
        act_before = u_peer.act_flits_received;
        psum_before = u_peer.psum_flits_received;
        u_peer.hold_free = 1'b1;
        queue_slots(12);
        queue_groups(3);
        wait_cycles(500);
        if (u_peer.act_flits_received - act_before != ACT_POOL
            || u_peer.psum_flits_received - psum_before != PSUM_POOL)
            fail($sformatf("port sent %0d ACT and %0d PSUM flits into pools of %0d and %0d",
                           u_peer.act_flits_received - act_before,
                           u_peer.psum_flits_received - psum_before, ACT_POOL, PSUM_POOL));
        if (egr_ready !== 2'b00)
            fail($sformatf("egr_ready %b with no link credit", egr_ready));
        check_register(PSTATUS, link_status(1'b1, 1'b0, 1'b0, 0, 0), 32'hFFE7,
                       "PSTATUS with no link credit");
        u_peer.hold_free = 1'b0;
        drain(3000);
        check_window_counts();
        check_idle_status(0, 0);
    endtask

    task automatic test_crc_error();
        start(100);

        // Send payload that a hunting receiver can take for ALIGN words on lane 0
        lookalike_payload = 1;
        phase = "traffic";
        u_peer.allow_errors = 1'b0;
        peer_slots(6);
        peer_groups(4);
        queue_slots(6);
        queue_groups(4);
        wait_cycles(60);

        // A bad ACT flit
        phase = "bad ACT flit";
        u_peer.corrupt_type = 1;
        wait_cycles(30);
        wait_link(1500);
        check_register(CRC_ERRORS, 32'd1, 32'hFFFF_FFFF, "CRC_ERRORS after a bad ACT flit");
        check_register(RETRAINS, 32'd1, 32'hFFFF_FFFF, "RETRAINS after a bad ACT flit");
        wait_cycles(100);

        // A bad PSUM flit
        phase = "bad PSUM flit";
        peer_groups(4);
        wait_cycles(20);
        u_peer.corrupt_type = 2;
        wait_cycles(60);
        wait_link(1500);
        check_register(CRC_ERRORS, 32'd2, 32'hFFFF_FFFF, "CRC_ERRORS after a bad PSUM flit");
        check_register(RETRAINS, 32'd2, 32'hFFFF_FFFF, "RETRAINS after a bad PSUM flit");
        drain(3000);

        // A bad CREDIT flit while ACT flits wait at the ingress
        phase = "bad CREDIT flit";
        ing_mode[0] = 0;
        peer_slots(5);
        wait_cycles(300);
        u_peer.expect_act_free = ACT_POOL - 10;
        u_peer.expect_psum_free = PSUM_POOL;
        u_peer.corrupt_type = 3;
        wait_cycles(80);
        wait_link(1500);
        if (u_peer.expect_act_free >= 0)
            fail("peer did not retrain after a bad CREDIT flit");
        check_register(CRC_ERRORS, 32'd3, 32'hFFFF_FFFF, "CRC_ERRORS after a bad CREDIT flit");
        check_register(RETRAINS, 32'd3, 32'hFFFF_FFFF, "RETRAINS after a bad CREDIT flit");
        ing_mode[0] = 1;
        wait_cycles(200);

        // A CREDIT header with a payload count, under a good CRC
        phase = "illegal header";
        u_peer.illegal_credit = 1'b1;
        wait_cycles(80);
        wait_link(1500);
        check_register(CRC_ERRORS, 32'd4, 32'hFFFF_FFFF, "CRC_ERRORS after an illegal header");
        check_register(RETRAINS, 32'd4, 32'hFFFF_FFFF, "RETRAINS after an illegal header");

        // An ACT address beyond the reorder window, under a good CRC
        phase = "illegal ACT address";
        u_peer.illegal_act = 1'b1;
        peer_slots(1);
        wait_cycles(80);
        wait_link(1500);
        check_register(CRC_ERRORS, 32'd5, 32'hFFFF_FFFF, "CRC_ERRORS after an illegal ACT address");
        check_register(RETRAINS, 32'd5, 32'hFFFF_FFFF, "RETRAINS after an illegal ACT address");
        check_freed_counts("illegal ACT address");

        // The other illegal headers, each under a good CRC
        illegal_header(1, "ACT header with count 0", 5);
        illegal_header(2, "PSUM header with count 0", 6);
        illegal_header(3, "ACT flit across a token slot", 7);
        illegal_header(4, "PSUM flit across a reduction group", 8);

        // Recover the incomplete windows by a flush of both ends
        phase = "flush";
        flush_both();
        wait_link(1500);
        phase = "traffic after flush";
        peer_slots(8);
        peer_groups(4);
        queue_slots(8);
        queue_groups(4);
        drain(3000);
        check_window_counts();
        check_idle_status(9, 10);
    endtask

    task automatic test_valid_slip();
        logic [31:0] value;
        logic [31:0] errors_after;
        start(-100);
        phase = "traffic";
        u_peer.allow_errors = 1'b0;
        peer_slots(10);
        peer_groups(6);
        queue_slots(10);
        queue_groups(6);
        wait_cycles(80);
        phase = "lane 1 slip";
        u_peer.flip_lane = 1;
        wait_cycles(60);
        wait_link(2000);
        cfg_read(CRC_ERRORS, value);
        if (value == 0)
            fail("no CRC error counted after a lane slipped");
        $display("cycle %0d: %0d CRC errors after the slip", cycle, value);
        drain(3000);
        phase = "flush";
        flush_both();
        wait_link(1500);
        phase = "traffic after flush";
        peer_slots(8);
        peer_groups(4);
        queue_slots(8);
        queue_groups(4);
        drain(3000);
        check_window_counts();
        check_idle_status(int'(value), -1);

        // A valid raised on lane 0 in an idle word, then a flush
        phase = "lane 0 extra word";
        u_peer.extra_lane = 0;
        wait_cycles(100);
        wait_link(2000);
        cfg_read(CRC_ERRORS, errors_after);
        if (errors_after == value)
            fail("no CRC error counted after a word was added to lane 0");
        flush_both();
        wait_link(1500);
        phase = "traffic after the extra word";
        peer_slots(4);
        peer_groups(2);
        queue_slots(4);
        queue_groups(2);
        drain(3000);
        check_window_counts();
    endtask

    task automatic test_reset_core();
        logic [31:0] value;
        start(100);
        phase = "traffic";
        peer_slots(20);
        peer_groups(8);
        queue_slots(20);
        queue_groups(8);
        wait_cycles(150);

        // Reset this device in mid-traffic
        phase = "rst_n";
        u_peer.allow_errors = 1'b1;
        @(posedge core_clk);
        rst_n <= 1'b0;
        reset_request = 1'b1;
        u_peer.mark_recent(1000000);
        mark_egress_undelivered();
        freed_check = 1'b0;
        wait_cycles(10);
        reset_windows();
        counts_valid_from = cycle + 300;
        queue_slots(1);
        reset_request = 1'b0;
        @(posedge core_clk);
        rst_n <= 1'b1;
        cfg_addr <= PSTATUS;
        quiet_window(u_peer.trainings, !u_peer.in_link);
        @(posedge core_clk);
        @(posedge core_clk);
        value = cfg_rdata;
        if (value[1:0] == 2'd2 || value[6] !== 1'b1)
            fail($sformatf("PSTATUS %08h in the first cycle after reset", value));

        // Hold ACT and PSUM while only this end is flushed
        phase = "held";
        wait_link(1500);
        wait_cycles(40);
        if (win_live !== 1'b0 || !u_peer.held)
            fail("ACT and PSUM not held after a device reset of one end");
        check_register(PSTATUS, 32'h40, 32'hE0, "PSTATUS of a reset port facing a running peer");
        if (act_out.size() != 2)
            fail("egress flit moved while the link is held");

        // Flush the peer as well
        phase = "peer flush";
        u_peer.flush();
        peer_slot_number = 0;
        peer_group_number = 0;
        wait_cycles(20);
        wait_link(1500);
        u_peer.allow_errors = 1'b0;
        freed_check = 1'b1;
        ing_act_flits = 0;
        ing_psum_flits = 0;
        phase = "traffic after reset";
        peer_slots(8);
        peer_groups(4);
        queue_slots(8);
        queue_groups(4);
        drain(3000);
        check_window_counts();
        check_idle_status(0, -1);

        // Reset the peer device in its first handshake after a flush, briefly and then long
        phase = "peer reset in its first handshake";
        flush_both();
        freed_check = 1'b0;
        peer_slots(1);
        wait_link(1500);
        begin
            longint deadline;
            deadline = cycle + 2000;
            while (!(win_live && u_peer.in_link && u_peer.act_queue.size() < 2) && cycle < deadline)
                @(posedge core_clk);
            if (cycle >= deadline)
                fail("peer did not send slot 0 after the flush");
        end
        u_peer.allow_errors = 1'b1;
        u_peer.device_reset(5);
        wait_cycles(2 * LATENCY - 8);
        u_peer.device_reset(80);
        mark_egress_undelivered();
        counts_valid_from = cycle + 400;
        peer_slot_number = 0;
        peer_group_number = 0;

        // The running port must hold its windows and show peer_flushed
        phase = "running port facing a reset peer";
        wait_cycles(200);
        wait_link(2000);
        wait_cycles(60);
        if (win_live !== 1'b0 || !u_peer.held)
            fail("ACT and PSUM not held after a device reset of the peer");
        check_register(PSTATUS, 32'h80, 32'hE0, "PSTATUS of a running port facing a reset peer");

        // Flush this device, as software does for a port that shows peer_flushed
        phase = "flush of the running device";
        flush_port();
        wait_link(1500);
        wait_cycles(40);
        if (!win_live)
            fail("win_live low after the running device was flushed");
        u_peer.allow_errors = 1'b0;
        phase = "traffic after the peer reset";
        peer_slots(6);
        peer_groups(3);
        queue_slots(6);
        queue_groups(3);
        drain(3000);
        check_window_counts();
        check_idle_status(-1, -1);
    endtask

    task automatic test_reset_lane(input int lane);
        logic [31:0] value;
        int          trainings;
        bit [5:0]    released;
        start(lane == 0 ? 100 : -100);

        // Fill the port's ACT buffer, and keep PSUM moving both ways
        phase = "traffic";
        ing_mode[0] = 0;
        peer_slots(12);
        peer_groups(10);
        queue_slots(10);
        queue_groups(10);
        wait_cycles(400);
        released = win_peer_slot_rel;

        // Stop lane 1's clock through the reset
        if (lane == 1) begin
            phase = "lane clock stopped";
            u_peer.lane_stopped[1] = 1'b1;
            wait_cycles(5);
        end
        phase = $sformatf("lane %0d reset", lane);
        trainings = u_peer.trainings;
        u_peer.mark_recent(4 * LATENCY);
        mark_egress_undelivered();
        cfg_write(PCTRL, 32'(1 << lane));
        @(posedge core_clk);
        quiet_window(trainings, 1'b0, 2);
        wait_cycles(100);
        check_register(PSTATUS, 32'h0, 32'h3, "PSTATUS link state during a lane reset");
        if (lane == 1) begin
            u_peer.lane_stopped[1] = 1'b0;
            wait_cycles(40);
        end

        // End the reset, with a status read and an egress offer in the next cycle
        @(posedge core_clk);
        cfg_wr <= 1'b1;
        cfg_addr <= PCTRL;
        cfg_wdata <= 32'h0;
        @(posedge core_clk);
        cfg_wr <= 1'b0;
        cfg_addr <= PSTATUS;
        @(posedge core_clk);
        @(posedge core_clk);
        value = cfg_rdata;
        if (value[1:0] == 2'd2)
            fail($sformatf("PSTATUS %08h in the first cycle after a lane reset", value));
        u_peer.expect_act_free = 0;
        wait_link(2000);
        if (u_peer.expect_act_free >= 0)
            fail("peer did not retrain after a lane reset");
        if (win_peer_slot_rel !== released)
            fail("win_peer_slot_rel changed across a lane reset");

        // The held ACT flits survive the lane reset
        phase = "after lane reset";
        ing_mode[0] = 1;
        drain(4000);
        check_register(RETRAINS, 32'd1, 32'hFFFF_FFFF, "RETRAINS after a lane reset");
        check_register(CRC_ERRORS, 32'd0, 32'hFFFF_FFFF, "CRC_ERRORS after a lane reset");
        if (lane == 0)
            lane_reset_after_exit();
    endtask

    // Reset lane 0 after the port has left training and before the peer has, so that the
    // peer's last ALIGN words do not yet show the ACT flit that the port sent
    task automatic lane_reset_after_exit();
        logic [31:0] value;
        int          held;
        phase = "lane reset between the two exits";
        u_peer.hold_free = 1'b1;
        u_peer.exit_delay = 40;
        egr_enable = 1'b0;
        queue_slots(1);
        cfg_write(PCTRL, 32'h10);
        wait_cycles(4);
        egr_enable = 1'b1;
        begin
            longint deadline;
            deadline = cycle + 2000;
            while (!current_committed && cycle < deadline)
                @(posedge core_clk);
            if (!current_committed)
                fail("port did not send its ACT flit after the retrain");
        end
        egr_enable = 1'b0;
        cfg_write(PCTRL, 32'h1);
        if (u_peer.in_link)
            fail("peer left training before the port's lane reset");
        u_peer.mark_recent(4 * LATENCY);
        cfg_write(PCTRL, 32'h0);
        u_peer.exit_delay = 0;
        wait_cycles(20);
        wait_link(2000);
        wait_cycles(40);
        held = u_peer.act_held;
        cfg_read(PSTATUS, value);
        $display("cycle %0d: peer holds %0d ACT flits, port shows %0d ACT credits", cycle, held,
                 value[12:8]);
        if (int'(value[12:8]) != ACT_POOL - held)
            fail($sformatf("port holds %0d ACT credits after the lane reset, peer holds %0d flits",
                           value[12:8], held));
        u_peer.hold_free = 1'b0;
        egr_enable = 1'b1;
        drain(3000);
        check_register(RETRAINS, 32'd3, 32'hFFFF_FFFF, "RETRAINS after the second lane reset");
    endtask

    task automatic test_retrain();
        logic [31:0] value;
        int          trainings;
        start(-100);
        phase = "traffic";
        ing_mode = '{2, 2};
        lookalike_payload = 2;
        peer_slots(24);
        peer_groups(8);
        queue_slots(24);
        queue_groups(8);
        wait_cycles(250);

        // Request a retrain and read PCTRL in the next cycle
        phase = "retrain";
        trainings = u_peer.trainings;
        u_peer.mark_recent(4 * LATENCY);
        mark_egress_undelivered();
        @(posedge core_clk);
        cfg_wr <= 1'b1;
        cfg_addr <= PCTRL;
        cfg_wdata <= 32'h10;
        @(posedge core_clk);
        cfg_wr <= 1'b0;
        quiet_window(trainings, 1'b0, 3);
        @(posedge core_clk);
        @(posedge core_clk);
        value = cfg_rdata;
        if (value !== 32'h0)
            fail($sformatf("PCTRL reads %08h after a retrain request", value));
        wait_link(2000);
        check_register(RETRAINS, 32'd1, 32'hFFFF_FFFF, "RETRAINS after a retrain request");
        phase = "after retrain";
        drain(5000);
        ing_mode = '{1, 1};
        check_idle_status(0, 1);

        // The peer leaves training too early and sends a CREDIT flit into the training port
        phase = "flit header in training";
        trainings = u_peer.trainings;
        u_peer.early_exit = 1'b1;
        cfg_write(PCTRL, 32'h10);
        quiet_window(trainings, 1'b0, 3);
        begin
            longint deadline;
            deadline = cycle + 3000;
            while (u_peer.trainings < trainings + 2 && cycle < deadline)
                @(posedge core_clk);
        end
        $display("cycle %0d: peer trained %0d times after its early exit", cycle,
                 u_peer.trainings - trainings);
        wait_link(2000);
        if (u_peer.early_exit)
            fail("peer never left training early");
        if (u_peer.trainings < trainings + 2)
            fail("port did not return the peer to training after the early flit");
        phase = "traffic after the early exit";
        peer_slots(6);
        peer_groups(3);
        queue_slots(6);
        queue_groups(3);
        drain(3000);
        check_window_counts();
        check_idle_status(0, 2);

        // The peer aligns late, so the port waits with its sent count full, and then the peer
        // starts training again after 5 aligned words. The port must count its sent words
        // again from the change of echo, or it leaves before the peer has counted 8.
        phase = "far end restarts training";
        trainings = u_peer.trainings;
        u_peer.hunt_wait = 40;
        u_peer.restart_after = 5;
        cfg_write(PCTRL, 32'h10);
        begin
            longint deadline;
            deadline = cycle + 3000;
            while (u_peer.trainings < trainings + 2 && cycle < deadline)
                @(posedge core_clk);
        end
        wait_link(2000);
        if (u_peer.restart_after != 0)
            fail("peer never started its training again");
        phase = "traffic after the restarted training";
        peer_slots(6);
        peer_groups(3);
        queue_slots(6);
        queue_groups(3);
        drain(3000);
        check_window_counts();
        check_idle_status(0, 3);

        // The far end returns to training with its ALIGN word right behind an ACT flit's last
        // word. The port must still check and commit that flit.
        phase = "far end retrains behind an ACT flit";
        u_peer.retrain_after_act = 1'b1;
        peer_slots(2);
        wait_cycles(40);
        wait_link(2000);
        if (u_peer.retrain_after_act)
            fail("peer never returned to training behind an ACT flit");
        drain(3000);
        check_window_counts();
        check_idle_status(0, 4);
    endtask

    task automatic test_flush();
        int trainings;
        start(100);

        // Flush both ends with ACT flits held in the port's buffer
        phase = "flush both";
        ing_mode[0] = 0;
        peer_slots(6);
        peer_groups(4);
        queue_slots(4);
        queue_groups(2);
        wait_cycles(400);
        u_peer.expect_act_free = ACT_POOL;
        u_peer.expect_psum_free = PSUM_POOL;
        flush_both();
        ing_mode[0] = 1;
        wait_link(1500);
        wait_cycles(40);
        if (u_peer.expect_act_free >= 0)
            fail("peer did not retrain after a flush");
        if (!win_live || win_peer_slot_rel !== 6'd0 || win_peer_group_rel !== 6'd0)
            fail("flushed ends did not restart at zero");
        phase = "traffic after flush";
        peer_slots(6);
        peer_groups(4);
        queue_slots(6);
        queue_groups(4);
        drain(3000);

        // Flush only this device
        phase = "flush port only";
        @(posedge core_clk);
        win_flush <= 1'b1;
        reset_egress();
        reset_windows();
        counts_valid_from = cycle + 200;
        trainings = u_peer.trainings;
        @(posedge core_clk);
        win_flush <= 1'b0;
        quiet_window(trainings, 1'b0);
        queue_slots(1);
        wait_link(1500);
        wait_cycles(100);
        if (win_live !== 1'b0 || !u_peer.held)
            fail("ACT and PSUM not held with only this end flushed");
        check_register(PSTATUS, 32'h40, 32'hE0, "PSTATUS with only this end flushed");
        if (act_out.size() != 2)
            fail("egress flit moved while only this end is flushed");
        begin
            longint credits;
            credits = u_peer.credit_flits_received;
            wait_cycles(200);
            if (u_peer.credit_flits_received == credits)
                fail("no CREDIT flits while ACT and PSUM are held");
        end

        // The held port drops ACT and PSUM flits and frees their entries
        phase = "flits into a held port";
        begin
            logic [31:0] errors_before;
            logic [31:0] retrains_before;
            longint      act_before;
            longint      psum_before;
            cfg_read(CRC_ERRORS, errors_before);
            cfg_read(RETRAINS, retrains_before);
            act_before = ing_act_flits;
            psum_before = ing_psum_flits;
            u_peer.send_while_held = 1'b1;
            wait_cycles(150);
            if (u_peer.send_while_held || u_peer.psum_follows)
                fail("peer did not send its flits into the held link");
            if (u_peer.act_credit() != ACT_POOL || u_peer.psum_credit() != PSUM_POOL)
                fail($sformatf("held port left the peer %0d ACT and %0d PSUM credits",
                               u_peer.act_credit(), u_peer.psum_credit()));
            if (ing_act_flits != act_before || ing_psum_flits != psum_before)
                fail("held port passed a flit to its ingress");
            check_register(CRC_ERRORS, errors_before, 32'hFFFF_FFFF,
                           "CRC_ERRORS after flits into a held port");
            check_register(RETRAINS, retrains_before, 32'hFFFF_FFFF,
                           "RETRAINS after flits into a held port");
        end
        u_peer.flush();
        peer_slot_number = 0;
        peer_group_number = 0;
        wait_cycles(20);
        wait_link(1500);
        wait_cycles(40);
        if (!win_live)
            fail("win_live low after the peer was flushed too");
        drain(2000);

        // Flush only the peer
        phase = "flush peer only";
        u_peer.flush();
        peer_slot_number = 0;
        peer_group_number = 0;
        wait_cycles(20);
        wait_link(1500);
        wait_cycles(100);
        if (win_live !== 1'b0 || !u_peer.held)
            fail("ACT and PSUM not held with only the peer flushed");
        check_register(PSTATUS, 32'h80, 32'hE0, "PSTATUS with only the peer flushed");
        flush_both();
        wait_link(1500);
        wait_cycles(40);
        phase = "traffic after flushes";
        peer_slots(6);
        peer_groups(4);
        queue_slots(6);
        queue_groups(4);
        drain(3000);
        check_window_counts();
        check_idle_status(0, 5);

        // Flush both ends and corrupt the peer's first CREDIT flit after its exit
        phase = "flush with a bad first CREDIT flit";
        u_peer.allow_errors = 1'b1;
        u_peer.corrupt_first_credit = 1'b1;
        flush_both();
        wait_link(1500);
        wait_cycles(100);
        if (u_peer.corrupt_first_credit || u_peer.credit_after_exit)
            fail("peer never sent its corrupted CREDIT flit");
        begin
            logic [31:0] value;
            cfg_read(PSTATUS, value);
            $display("cycle %0d: after the bad CREDIT flit, PSTATUS %08h, peer own %0b far %0b held %0b",
                     cycle, value, u_peer.own_flushed, u_peer.far_flushed, u_peer.held);

            // Flush again the device that shows peer_flushed
            if (value[6]) begin
                if (u_peer.own_flushed || !u_peer.far_flushed || value[5])
                    fail("port shows win_flushed but the peer does not show peer_flushed");
                phase = "reflush of the peer";
                u_peer.flush();
                peer_slot_number = 0;
                peer_group_number = 0;
            end else if (value[7]) begin
                if (!u_peer.own_flushed || value[5])
                    fail("port shows peer_flushed but the peer is not flushed");
                phase = "reflush of the port";
                flush_port();
            end else if (u_peer.held || !value[5]) begin
                fail("link held with neither end flushed");
            end
        end
        wait_cycles(20);
        wait_link(1500);
        wait_cycles(40);
        if (!win_live || u_peer.held)
            fail("link still held after the reflush");
        u_peer.allow_errors = 1'b0;
        phase = "traffic after the reflush";
        peer_slots(6);
        peer_groups(4);
        queue_slots(6);
        queue_groups(4);
        drain(3000);
        check_window_counts();
        check_idle_status(-1, -1);
    endtask

    task automatic test_psum_starve();
        longint released_at;
        longint credits_at;
        bit [2:0] freed;
        start(100);

        // Both ends run out of PSUM credit with more PSUM queued
        phase = "PSUM starved";
        ing_mode[1] = 0;
        u_peer.hold_free = 1'b1;
        peer_groups(4);
        queue_groups(4);
        wait_cycles(400);
        if (u_peer.psum_credit() != 0)
            fail($sformatf("peer holds %0d PSUM credits", u_peer.psum_credit()));
        if (egr_ready[1] !== 1'b0)
            fail("egr_ready[1] high with no PSUM credit");
        check_register(PSTATUS, link_status(1'b1, 1'b0, 1'b0, ACT_POOL, 0), 32'hFFE7,
                       "PSTATUS with no PSUM credit");

        // Release both ends at once
        phase = "PSUM released";
        ing_mode[1] = 1;
        u_peer.hold_free = 1'b0;
        released_at = cycle;
        freed = u_peer.far_psum_freed;
        while (u_peer.far_psum_freed == freed && cycle < released_at + 200)
            @(posedge core_clk);
        credits_at = cycle - released_at;
        $display("cycle %0d: peer regained PSUM credit %0d cycles after release", cycle,
                 credits_at);
        if (credits_at > 48)
            fail($sformatf("peer regained PSUM credit only %0d cycles after the port freed its buffer",
                           credits_at));
        drain(3000);
        check_window_counts();
        check_idle_status(0, 0);
    endtask

    task automatic test_saturate();
        real figure;
        real data_share;
        longint data_flits;
        u_peer.hold_release = 1'b0;
        start(100);
        phase = "saturate";
        fork
            begin
                while (phase == "saturate") begin
                    if (u_peer.act_queue.size() < 8)
                        peer_slots(4);
                    if (u_peer.psum_queue.size() < 6)
                        peer_groups(2);
                    if (act_out.size() < 8)
                        queue_slots(4);
                    if (psum_out.size() < 6)
                        queue_groups(2);
                    @(posedge core_clk);
                end
            end
        join_none
        wait_cycles(400);
        data_flits = u_peer.act_flits_received + u_peer.psum_flits_received;
        count_words = 1'b1;
        wait_cycles(24576);
        count_words = 1'b0;
        data_flits = u_peer.act_flits_received + u_peer.psum_flits_received - data_flits;
        figure = 32.0 * real'(lane_words[0] + lane_words[1]) / real'(counted_cycles);
        data_share = 4.0 * real'(data_flits) / real'(counted_cycles);
        $display("TX words %0d and %0d in %0d cycles; ACT and PSUM flits fill %.4f of the cycles",
                 lane_words[0], lane_words[1], counted_cycles, data_share);
        $display("FIGURE link_bits_per_cycle %.3f", figure);
        if (figure < 63.95)
            fail($sformatf("link carries %.3f bits per cycle, below 63.95", figure));
        $display("received ACT %0d and PSUM %0d flits at the ingress", ing_act_flits,
                 ing_psum_flits);
        phase = "drain";
        drain(4000);
        check_idle_status(0, 0);
    endtask

    // Lane clock edges that cross a core_clk edge, so that one core cycle carries two words of
    // that lane (a lane clock faster than core_clk) or none
    real         core_edge_time = 0.0;
    real         lane_offset [2] = '{-1.0, -1.0};
    longint      lane_crossing [2] = '{-1, -1};
    bit          show_crossings = 1'b0;

    always @(posedge core_clk)
        core_edge_time = $realtime;

    task automatic lane_edge(input int lane);
        real offset;
        offset = $realtime - core_edge_time;
        if (lane_offset[lane] >= 0.0 && (offset - lane_offset[lane] > period_ns / 2.0
                                         || lane_offset[lane] - offset > period_ns / 2.0)) begin
            lane_crossing[lane] = cycle;
            if (show_crossings)
                $display("cycle %0d: lane %0d clock edge crossed core_clk (%.1f ps, then %.1f ps after it)",
                         cycle, lane, 1000.0 * lane_offset[lane], 1000.0 * offset);
        end
        lane_offset[lane] = offset;
    endtask

    always @(posedge rx0_lclk)
        lane_edge(0);

    always @(posedge rx1_lclk)
        lane_edge(1);

    // Keep traffic queued at both ends at full rate while feeding is set
    bit          feeding = 1'b0;

    task automatic feed_traffic(input bit with_psum);
        feeding = 1'b1;
        fork
            begin
                while (feeding) begin
                    if (u_peer.act_queue.size() < 8)
                        peer_slots(4);
                    if (with_psum && u_peer.psum_queue.size() < 6)
                        peer_groups(2);
                    if (act_out.size() < 8)
                        queue_slots(4);
                    if (with_psum && psum_out.size() < 6)
                        queue_groups(2);
                    @(posedge core_clk);
                end
            end
        join_none
    endtask

    // Queue token slots and reduction groups at both ends
    task automatic exchange(input int slots, input int groups);
        peer_slots(slots);
        peer_groups(groups);
        queue_slots(slots);
        queue_groups(groups);
    endtask

    typedef enum int {
        RETRAIN_WRITE,
        BAD_CRC,
        LANE0_RESET,
        LANE1_RESET,
        WINDOW_FLUSH
    } retrain_cause_t;

    function automatic string cause_name(input retrain_cause_t cause);
        case (cause)
            RETRAIN_WRITE: return "PCTRL retrain";
            BAD_CRC:       return "bad CRC on a CREDIT flit";
            LANE0_RESET:   return "lane 0 reset";
            LANE1_RESET:   return "lane 1 reset";
            default:       return "FLUSH";
        endcase
    endfunction

    // Retrain the link by one cause, and expect it up again within TRAINING_LIMIT cycles,
    // counted once in RETRAINS, with neither end held. A link that stays down is brought back by
    // a reset of both lanes, so that the next case still runs.
    task automatic retrain_once(input retrain_cause_t cause, input bit with_traffic,
                                output bit trained);
        logic [31:0] errors_before;
        logic [31:0] retrains_before;
        logic [31:0] value;
        int          trainings;
        longint      begun;
        longint      deadline;
        string       name;
        name = cause_name(cause);
        phase = name;
        cfg_read(CRC_ERRORS, errors_before);
        cfg_read(RETRAINS, retrains_before);
        trainings = u_peer.trainings;

        // Start the retrain
        case (cause)
            RETRAIN_WRITE: begin
                u_peer.mark_recent(4 * LATENCY);
                mark_egress_undelivered();
                cfg_write(PCTRL, 32'h10);
                quiet_window(trainings, 1'b0, 3);
            end
            BAD_CRC: begin
                u_peer.corrupt_type = 3;
                deadline = cycle + 200;
                while (u_peer.corrupt_type != 0 && cycle < deadline)
                    @(posedge core_clk);
                if (u_peer.corrupt_type != 0)
                    fail("peer sent no CREDIT flit to corrupt");
                u_peer.corrupt_type = 0;
            end
            LANE0_RESET, LANE1_RESET: begin
                u_peer.mark_recent(4 * LATENCY);
                mark_egress_undelivered();
                cfg_write(PCTRL, cause == LANE0_RESET ? 32'h1 : 32'h2);
                quiet_window(trainings, 1'b0, 3);
                wait_cycles(40);
                cfg_write(PCTRL, 32'h0);
            end
            default: begin
                // Hold both core-side streams through the flush, because a word that moves in
                // the pulse's cycle is discarded while the bench would count it. Let the egress
                // flit in progress end first, so that the port holds no part of a flit.
                egr_enable = 1'b0;
                deadline = cycle + 100;
                while (current_active && cycle < deadline)
                    @(posedge core_clk);
                ing_mode = '{0, 0};
                @(posedge core_clk);
                flush_both();
                ing_mode = '{1, 1};
                egr_enable = 1'b1;
            end
        endcase
        begun = cycle;

        // Wait for the far end to train, then for both ends to leave training
        while (u_peer.trainings == trainings && cycle < begun + TRAINING_LIMIT)
            @(posedge core_clk);
        if (u_peer.trainings == trainings)
            fail($sformatf("%s: far end not returned to training", name));
        deadline = begun + TRAINING_LIMIT - cycle;
        wait_link(deadline < 3 ? 3 : int'(deadline));
        cfg_read(PSTATUS, value);
        trained = value[1:0] == 2'd2 && u_peer.in_link && !u_peer.retrain_pending;

        // Measure a late training for the log, up to ten times the limit
        while (!(value[1:0] == 2'd2 && u_peer.in_link && !u_peer.retrain_pending)
               && cycle < begun + 10 * TRAINING_LIMIT)
            cfg_read(PSTATUS, value);
        $display("cycle %0d: %s: link %s %0d cycles after the retrain began (first training %0d), PSTATUS %08h, peer trainings +%0d",
                 cycle, name, value[1:0] == 2'd2 ? "up" : "still down", cycle - begun,
                 first_training, value, u_peer.trainings - trainings);

        // Bring a link that stays down back by a reset of both lanes
        if (value[1:0] != 2'd2 || !u_peer.in_link) begin
            phase = {"reset of both lanes after ", name};
            u_peer.mark_recent(4 * LATENCY);
            mark_egress_undelivered();
            cfg_write(PCTRL, 32'h3);
            wait_cycles(40);
            cfg_write(PCTRL, 32'h0);
            wait_link(1500);
            return;
        end

        // Check the registers and that neither end is held
        wait_cycles(20);
        cfg_read(PSTATUS, value);
        if (value[7:5] !== 3'b001 || u_peer.held)
            fail($sformatf("%s: PSTATUS %08h and peer held %0b after training", name, value,
                           u_peer.held));
        check_register(CRC_ERRORS, errors_before + 32'(cause == BAD_CRC), 32'hFFFF_FFFF,
                       {"CRC_ERRORS after ", name});
        check_register(RETRAINS, retrains_before + 32'd1, 32'hFFFF_FFFF,
                       {"RETRAINS after ", name});

        // Send traffic both ways
        if (with_traffic) begin
            phase = {"traffic after ", name};
            exchange(4, 2);
            drain(2000);
            check_window_counts();
        end
    endtask

    // Lanes a core cycle apart: lane 0 rises 600 ps after core_clk and lane 1 610 ps after
    // lane 0, so lane 1 delivers each word in the core cycle after lane 0
    task automatic skew_lanes();
        u_peer.word_every_cycle = 1'b1;
        u_peer.lane0_phase = 0.600 / period_ns;
        u_peer.lane1_phase = 1.210 / period_ns;
    endtask

    task automatic test_lane_skew();
        bit trained;
        int up;
        skew_lanes();
        start(0);
        $display("cycle %0d: first training took %0d cycles", cycle, first_training);
        phase = "traffic after the first training";
        exchange(4, 2);
        drain(2000);

        // Retrain by each cause in turn
        up = 0;
        for (int c = 0; c <= int'(WINDOW_FLUSH); c++) begin
            retrain_once(retrain_cause_t'(c), 1'b1, trained);
            up += int'(trained);
        end
        $display("cycle %0d: link came up after %0d of 5 retrains", cycle, up);
        check_idle_status(1, 5);
    endtask

    // Ten retrains by bad CRCs between two of the far end's idle words
    task automatic test_retrain_burst();
        bit     trained;
        longint begun;
        longint idles;
        skew_lanes();
        u_peer.idle_interval = 2045;
        start(0);

        // Begin just after the far end's idle word, so that none reaches the port in the burst
        phase = "wait for the far end's idle word";
        idles = u_peer.idles_sent;
        while (u_peer.idles_sent == idles)
            @(posedge core_clk);
        wait_cycles(2 * LATENCY);
        begun = cycle;
        idles = u_peer.idles_sent;
        for (int r = 1; r <= 10; r++) begin
            retrain_once(BAD_CRC, 1'b0, trained);
            $display("cycle %0d: retrain %0d of 10 %s, %0d cycles into the burst", cycle, r,
                     trained ? "done" : "failed", cycle - begun);
        end
        if (cycle - begun > 2000 || u_peer.idles_sent != idles)
            fail($sformatf("burst took %0d cycles and %0d idle words", cycle - begun,
                           u_peer.idles_sent - idles));
        phase = "traffic after the burst";
        exchange(8, 4);
        drain(3000);
        check_window_counts();
        check_idle_status(10, 10);
    endtask

    // Check a slip of one lane between a retrain and the far end's next idle word
    task automatic slip_after(input int lane, input longint trained_at, input int retrains);
        longint idles;
        longint deadline;
        int     trainings;
        phase = $sformatf("lane %0d slip", lane);
        trainings = u_peer.trainings;
        idles = u_peer.idles_sent;
        deadline = cycle + 2100;
        while (u_peer.idles_sent == idles && cycle < deadline)
            @(posedge core_clk);
        if (lane_crossing[lane] <= trained_at || lane_crossing[lane] >= cycle)
            fail($sformatf("lane %0d crossed core_clk at cycle %0d, outside cycles %0d to %0d",
                           lane, lane_crossing[lane], trained_at, cycle));
        wait_cycles(3 * LATENCY);
        $display("cycle %0d: far end's idle word sent; peer trainings +%0d", cycle,
                 u_peer.trainings - trainings);
        check_register(CRC_ERRORS, 32'd0, 32'hFFFF_FFFF,
                       $sformatf("CRC_ERRORS after the lane %0d slip", lane));
        check_register(RETRAINS, 32'(retrains), 32'hFFFF_FFFF,
                       $sformatf("RETRAINS after the lane %0d slip", lane));
    endtask

    // Every lane 100 ppm fast and an idle word every 2,048 words from the far end. A lane edge
    // moves 0.0888 ps a core cycle against core_clk, so a lane phase of k * 1e-4 of a period
    // crosses a core_clk edge about k cycles after the clocks start.
    task automatic test_lane_slip();
        bit trained;
        u_peer.lane0_phase = 900.0e-4;
        u_peer.lane1_phase = 3000.0e-4;
        u_peer.idle_interval = 2045;
        u_peer.word_every_cycle = 1'b1;
        show_crossings = 1'b1;
        start(100);
        phase = "traffic";
        feed_traffic(1'b1);
        while (cycle < clocks_started + 300)
            @(posedge core_clk);

        // Retrain, then lane 0 crosses core_clk about 900 cycles after the clocks start
        retrain_once(RETRAIN_WRITE, 1'b0, trained);
        slip_after(0, cycle, 1);

        // Flush, then lane 1 crosses core_clk about 3000 cycles after the clocks start
        wait_cycles(150);
        retrain_once(WINDOW_FLUSH, 1'b0, trained);
        slip_after(1, cycle, 2);
        feeding = 1'b0;
        drain(4000);
        check_window_counts();
        check_idle_status(0, 2);
    endtask

    // A flush with ACT traffic in flight at full rate, lanes at random phases and rates
    task automatic test_flush_traffic();
        bit     trained;
        int     ppm [2];
        real    lane_phase [2];
        int     up;
        longint act_in;
        longint act_out_before;
        for (int l = 0; l < 2; l++) begin
            ppm[l] = int'($urandom_range(200)) - 100;
            lane_phase[l] = real'($urandom_range(999)) / 1000.0;
        end
        $display("lane 0 at %0d ppm and phase %.3f, lane 1 at %0d ppm and phase %.3f", ppm[0],
                 lane_phase[0], ppm[1], lane_phase[1]);
        u_peer.own_lane_rates = 1'b1;
        u_peer.word_every_cycle = 1'b1;
        u_peer.lane_ppm = ppm;
        u_peer.lane0_phase = lane_phase[0];
        u_peer.lane1_phase = lane_phase[1];
        show_crossings = 1'b1;
        start(ppm[0] > ppm[1] ? ppm[0] : ppm[1]);

        // Payload words whose lane 0 looks like an ALIGN word
        lookalike_payload = 1;
        phase = "traffic";
        feed_traffic(1'b0);
        up = 0;
        for (int f = 1; f <= 6; f++) begin
            wait_cycles(150 + int'($urandom_range(450)));
            retrain_once(WINDOW_FLUSH, 1'b0, trained);
            up += int'(trained);

            // Expect ACT flits both ways after the flush
            act_in = ing_act_flits;
            act_out_before = u_peer.act_flits_received;
            wait_cycles(200);
            $display("cycle %0d: flush %0d, then %0d ACT flits in and %0d out in 200 cycles",
                     cycle, f, ing_act_flits - act_in, u_peer.act_flits_received - act_out_before);
            if (ing_act_flits - act_in < 20 || u_peer.act_flits_received - act_out_before < 20)
                fail($sformatf("flush %0d: traffic not flowing after the flush", f));
        end
        $display("cycle %0d: link came up after %0d of 6 flushes", cycle, up);
        feeding = 1'b0;
        drain(4000);
        check_window_counts();
        check_idle_status(0, 6);
    endtask

    // Clear the bench's own state, at the start and before a second test
    task automatic clear_bench();
        reset_egress();
        egr_act_log.delete();
        egr_psum_log.delete();
        egr_enable = 1'b1;
        psum_turn = 1'b0;
        egr_flits = 0;
        reset_windows();
        ing_mode = '{1, 1};
        ing_act_flits = 0;
        ing_psum_flits = 0;
        hold_slot_release = 1'b0;
        for (int i = 0; i < 128; i++) begin
            slot_rel_history[i] = '0;
            group_rel_history[i] = '0;
        end
        counts_valid_from = 0;
        freed_check = 1'b1;
        valid_run = '{0, 0};
        count_words = 1'b0;
        lane_words = '{0, 0};
        counted_cycles = 0;
        quiet = 1'b0;
        first_training = 0;
        peer_slot_number = 0;
        peer_group_number = 0;
        lookalike_payload = 0;
        lane_offset = '{-1.0, -1.0};
        lane_crossing = '{-1, -1};
        show_crossings = 1'b0;
    endtask

    // Reset the port and stop the far end's clocks, so that a second test starts from power-up.
    // Stop the forked checkers and feeders of the first test first, because they read state
    // that the restart clears.
    task automatic restart();
        phase = "restart";
        feeding = 1'b0;
        disable fork;
        @(posedge core_clk);
        rst_n <= 1'b0;
        reset_request = 1'b1;
        cfg_wr <= 1'b0;
        cfg_addr <= '0;
        cfg_wdata <= '0;
        win_flush <= 1'b0;
        u_peer.clock_enable = 1'b0;
        while (u_peer.clocks_running)
            @(posedge core_clk);
        u_peer.power_up();
        u_peer.period_ns = period_ns;
        clear_bench();
        wait_cycles(8);
    endtask

    // Set the watchdog to about twice each test's length, so that a hung test ends early
    function automatic int watchdog_cycles(input string name);
        case (name)
            "link":          return 3000;
            "traffic":       return 5000;
            "credit":        return 6000;
            "crc_error":     return 6000;
            "valid_slip":    return 4000;
            "reset_core":    return 4000;
            "reset_lane0":   return 3000;
            "reset_lane1":   return 2000;
            "retrain":       return 4500;
            "flush":         return 6000;
            "psum_starve":   return 2000;
            "saturate":      return 40000;
            "lane_skew":     return 6000;
            "retrain_burst": return 8000;
            "lane_slip":     return 9000;
            "flush_traffic": return 12000;
            default:         return 1000;
        endcase
    endfunction

    // Run one test, the second of a run after a restart of both ends
    task automatic run_test(input string name, input bit second);
        int errors_before;
        errors_before = errors;
        if (second)
            restart();
        watchdog_end = cycle + watchdog_cycles(name);
        $display("test %s from cycle %0d, watchdog at cycle %0d", name, cycle, watchdog_end);
        // Start each test in a fork of its own, which Verilator compiles as a function of its own.
        // One process holding every test compiles for minutes.
        case (name)
            "link":          fork test_link(); join
            "traffic":       fork test_traffic(); join
            "credit":        fork test_credit(); join
            "crc_error":     fork test_crc_error(); join
            "valid_slip":    fork test_valid_slip(); join
            "reset_core":    fork test_reset_core(); join
            "reset_lane0":   fork test_reset_lane(0); join
            "reset_lane1":   fork test_reset_lane(1); join
            "retrain":       fork test_retrain(); join
            "flush":         fork test_flush(); join
            "psum_starve":   fork test_psum_starve(); join
            "saturate":      fork test_saturate(); join
            "lane_skew":     fork test_lane_skew(); join
            "retrain_burst": fork test_retrain_burst(); join
            "lane_slip":     fork test_lane_slip(); join
            "flush_traffic": fork test_flush_traffic(); join
            default:         fail($sformatf("unknown test '%s'", name));
        endcase
        errors += u_peer.errors;
        u_peer.errors = 0;
        $display("test %s finished at cycle %0d with %0d errors", name, cycle,
                 errors - errors_before);
    endtask

    // Call run_test from one place, because Verilator copies a task's body into every call
    initial begin
        string names [2];
        clear_bench();
        wait_cycles(1);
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
