// ============================================================================
// tb_rooibos_bdp.sv: self-checking top-level testbench of Rooibos-BDP
// ============================================================================

`timescale 1ns / 1ps

module tb_rooibos_bdp;

    import bdp_model_pkg::*;
    import bdp_bench_pkg::*;

    // ========================================================================
    // Ports of the design
    // ========================================================================

    logic        core_clk = 0;
    logic        cfg_clk = 0;
    logic        core_rst_n = 0;
    logic        cfg_rst_n = 0;

    logic        smp_valid = 0;
    logic [15:0] smp_i = 0;
    logic [15:0] smp_q = 0;
    logic [3:0]  smp_carrier = 0;

    wire         m_axis_tvalid;
    logic        m_axis_tready = 0;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tlast;
    // Wider than any context count the design accepts; bits above T are not read.
    wire  [7:0]  m_axis_tid;

    logic        s_axil_awvalid = 0;
    wire         s_axil_awready;
    logic [11:0] s_axil_awaddr = 0;
    logic        s_axil_wvalid = 0;
    wire         s_axil_wready;
    logic [31:0] s_axil_wdata = 0;
    logic [3:0]  s_axil_wstrb = 0;
    wire         s_axil_bvalid;
    logic        s_axil_bready = 0;
    wire  [1:0]  s_axil_bresp;
    logic        s_axil_arvalid = 0;
    wire         s_axil_arready;
    logic [11:0] s_axil_araddr = 0;
    wire         s_axil_rvalid;
    logic        s_axil_rready = 0;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;

    logic        tmr_load = 0;
    logic [47:0] tmr_value = 0;

    logic        bist_en = 0;
    logic [2:0]  bist_sel = 0;
    logic        bist_port_b = 0;
    logic [8:0]  bist_addr = 0;
    logic [63:0] bist_wdata = 0;
    logic [63:0] bist_bm = 0;
    logic        bist_we = 0;
    logic        bist_re = 0;
    wire  [63:0] bist_rdata;

    logic        scan_mode = 0;
    logic        scan_en = 0;
    logic [7:0]  scan_in = 0;
    wire  [7:0]  scan_out;

    rooibos_bdp dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_carrier    (smp_carrier),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tid     (m_axis_tid),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .tmr_load       (tmr_load),
        .tmr_value      (tmr_value),
        .bist_en        (bist_en),
        .bist_sel       (bist_sel),
        .bist_port_b    (bist_port_b),
        .bist_addr      (bist_addr),
        .bist_wdata     (bist_wdata),
        .bist_bm        (bist_bm),
        .bist_we        (bist_we),
        .bist_re        (bist_re),
        .bist_rdata     (bist_rdata),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Run settings
    // ========================================================================

    string  test_name = "workload";
    int     seed = 1;
    real    period_ns = 8.695;
    longint watchdog_cycles = 400000;
    int     num_contexts = 0;
    int     tid_bits = 4;

    bdp_random            rng;
    bdp_random            drive_rng;
    bdp_register_model    regs;
    bdp_counter_model     counters;
    bdp_core_model        model;
    bdp_memory_model      memory;
    bdp_sample_source     source;
    bdp_stream_scoreboard board;

    int bench_errors = 0;

    function automatic void fail(string message);
        bench_errors++;
        if (bench_errors <= 40)
            $display("BENCH ERROR at core edge %0d: %s", model.now, message);
    endfunction

    function automatic void require(bit condition, string what);
        if (!condition)
            fail($sformatf("case not reached: %s", what));
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        rng = new(seed);
        drive_rng = new(seed * 7919 + 17);
        regs = new(16);
        counters = new();
        model = new(regs, counters);
        memory = new();
        source = new(drive_rng);
        board = new(model, 16);
    end

    // ========================================================================
    // Clocks: cfg_clk rises on every second core_clk rising edge
    // ========================================================================

    bit cfg_edge_now = 0;
    bit cfg_phase = 0;

    initial begin
        #(period_ns / 2.0);
        forever begin
            cfg_edge_now = !cfg_phase;
            cfg_clk = !cfg_phase;
            core_clk = 1;
            cfg_phase = !cfg_phase;
            #(period_ns / 2.0);
            core_clk = 0;
            #(period_ns / 2.0);
        end
    end

    // ========================================================================
    // Drivers, applied at the falling edge of core_clk
    // ========================================================================

    localparam int READY_ON      = 0;
    localparam int READY_RANDOM  = 1;
    localparam int READY_PATTERN = 2;
    localparam int READY_OFF     = 3;

    bit        samples_on = 0;
    bit        samples_paused = 0;
    int        gap_per_mille = 0;
    int        rotation_error_per_mille = 0;
    bit        inject_rotation_error = 0;
    bit        inject_gap = 0;
    int        ready_mode = READY_ON;
    int        ready_per_mille = 1000;
    int        ready_pattern_step = 0;
    bit        auto_timer_load = 1;
    bit        timer_request = 0;
    int        timer_at_carrier = -1;
    int        timer_at_number = 0;
    bit        timer_with_sample = 0;
    bit [47:0] timer_request_value = 0;
    longint    rotation_errors_injected = 0;

    always @(negedge core_clk) begin
        drive_samples();
        drive_ready();
        drive_timer();
    end

    function automatic void drive_samples();
        shortint value_i;
        shortint value_q;
        bit [31:0] random_word;
        int carrier;
        random_word = drive_rng.word();
        if (edge_steering && samples_on && !samples_paused && !model.expect_any && steer_gap())
            inject_gap = 1;
        if (!samples_on || samples_paused || inject_gap || drive_rng.chance(gap_per_mille)) begin
            inject_gap = 0;
            smp_valid = 0;
            smp_i = random_word[31:16];
            smp_q = random_word[15:0];
            smp_carrier = 4'(drive_rng.below(16));
            return;
        end
        smp_valid = 1;
        if (model.expect_any)
            carrier = drive_rng.below(CARRIERS);
        else
            carrier = model.expected_carrier;
        if (!model.expect_any && (inject_rotation_error || drive_rng.chance(rotation_error_per_mille))) begin
            inject_rotation_error = 0;
            rotation_errors_injected++;
            smp_carrier = 4'((carrier + 1 + drive_rng.below(CARRIERS - 1)) % CARRIERS);
            smp_i = random_word[31:16];
            smp_q = random_word[15:0];
            return;
        end
        source.next_sample(model, carrier, value_i, value_q);
        if (carrier == timer_at_carrier && model.count[carrier] == timer_at_number) begin
            timer_with_sample = 1;
            timer_at_carrier = -1;
        end
        smp_carrier = 4'(carrier);
        smp_i = value_i;
        smp_q = value_q;
    endfunction

    // Lost-slot edge steering
    // Valid gaps hold back the sample that will overwrite a context's next
    // slot until it is presented exactly edge_goal edges before the
    // context's next grant, predicted from the spacing of its last two.
    bit edge_steering = 0;
    int edge_goal = 1;
    int edge_gaps = 0;
    int edge_aims = 0;

    // A context that left the rotation or joined it since the target's last
    // grant moves the target's next grant. The latest context seen in both
    // rounds gives the shift.
    function automatic longint round_shift(longint previous_grant, longint last_grant, longint seen);
        for (longint g = seen; g > last_grant; g--) begin
            if (!board.granted_tid.exists(g))
                continue;
            for (longint h = previous_grant + 1; h < last_grant; h++)
                if (board.granted_tid.exists(h) && board.granted_tid[h] == board.granted_tid[g])
                    return (g - last_grant) - (h - previous_grant);
        end
        return 0;
    endfunction

    function automatic bit steer_gap();
        longint next_edge;
        int     carrier;
        next_edge = model.now + 1;
        carrier = model.expected_carrier;
        if (board.kept_at_edge == 0)
            edge_goal = 1;
        else if (board.stopped_at_edge == 0)
            edge_goal = 2;
        else
            return 0;
        foreach (board.tids[t]) begin
            bdp_tid_state st;
            bdp_detection d;
            longint period;
            longint slot;
            int     word;
            int     number;
            st = board.tids[t];
            d = st.packet;
            if (d == null || st.lost || st.trailer_seen || st.words < 2 || d.carrier != carrier)
                continue;
            // Only a context that falls behind its carrier
            period = st.last_edge - st.previous_edge;
            if (period <= CARRIERS || period > 2 * num_contexts)
                continue;

            // Its next grant at or after the coming edge, and the word it takes
            slot = st.last_edge - GRANT_TO_TRANSFER + period;
            word = st.words;
            if (slot > next_edge)
                slot += round_shift(st.previous_edge - GRANT_TO_TRANSFER, st.last_edge - GRANT_TO_TRANSFER,
                                    next_edge - 1 - GRANT_TO_TRANSFER);
            while (slot <= next_edge) begin
                slot += period;
                word++;
            end
            if (word < 4 || word >= 4 + d.length)
                continue;

            // The coming sample of the carrier overwrites that word's slot
            number = d.first + word - 4;
            if (model.count[carrier] != number + RING_WORDS)
                continue;
            if (slot == next_edge + edge_goal) begin
                edge_aims++;
                if ($test$plusargs("list"))
                    $display("BENCH INFO aim %0d: carrier %0d sample %0d presented at edge %0d, grant expected at edge %0d",
                             edge_goal, carrier, number + RING_WORDS, next_edge, slot);
            end
            if (slot > next_edge + edge_goal && slot <= next_edge + edge_goal + period) begin
                edge_gaps++;
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void drive_ready();
        case (ready_mode)
            READY_RANDOM: m_axis_tready = drive_rng.chance(ready_per_mille);
            READY_PATTERN: begin
                bit [7:0] pattern;
                pattern = 8'(ready_pattern_step / 24);
                m_axis_tready = pattern[ready_pattern_step % 8];
                ready_pattern_step = (ready_pattern_step + 1) % (256 * 24);
            end
            READY_OFF: m_axis_tready = 0;
            default: m_axis_tready = 1;
        endcase
    endfunction

    // A load is presented at the first functional edge after each core reset
    // and memory test, because the counter is unspecified until loaded.
    function automatic void drive_timer();
        bit next_held;
        bit [63:0] random_value;
        random_value = drive_rng.next();
        next_held = !model.reset_stage2 || model.bist_registered;
        tmr_value = random_value[47:0];
        tmr_load = 0;
        if (timer_with_sample) begin
            timer_with_sample = 0;
            tmr_load = 1;
        end
        else if (timer_request) begin
            timer_request = 0;
            tmr_load = 1;
            tmr_value = timer_request_value;
        end
        else if (auto_timer_load && model.held && !next_held)
            tmr_load = 1;
    endfunction

    // ========================================================================
    // Monitor, at the rising edge of core_clk
    // ========================================================================

    bit  reset_log [$];
    bit  bist_log [$];
    bit  core_reset_acted = 0;
    bit  cfg_reset_acted = 0;
    bit  counting_idle = 0;
    bit  lone_context_check = 0;
    int  lone_context_violations = 0;

    bit          refused_valid = 0;
    bit [31:0]   refused_data = 0;
    bit          refused_last = 0;
    bit [7:0]    refused_tid = 0;

    typedef struct {
        longint    due;
        bit [63:0] data;
        bit [63:0] known;
    } bist_read_t;
    bist_read_t bist_reads [$];
    int  bist_reads_checked = 0;
    int  bist_zero_checked = 0;

    // Output snapshot a quarter period after each edge
    logic [31:0] snapshot_tdata = 0;
    logic [13:0] snapshot_control = 0;
    logic [63:0] snapshot_bist = 0;
    logic [33:0] snapshot_axil = 0;
    bit          snapshot_valid = 0;

    function automatic logic [13:0] control_outputs();
        return {m_axis_tvalid, m_axis_tlast, m_axis_tid, s_axil_awready, s_axil_wready,
                s_axil_bvalid, s_axil_arready};
    endfunction

    function automatic logic [33:0] axil_outputs();
        return {s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata[28:0]};
    endfunction

    always @(posedge core_clk) begin
        #(period_ns / 4.0);
        snapshot_tdata = m_axis_tdata;
        snapshot_control = control_outputs();
        snapshot_bist = bist_rdata;
        snapshot_axil = axil_outputs();
        snapshot_valid = 1;
    end

    function automatic bit held_over(longint low, longint high, output bit any);
        bit all;
        all = 1;
        any = 0;
        for (longint e = low; e <= high; e++) begin
            bit state;
            state = (e >= 1 && e < reset_log.size()) ? (reset_log[e] || bist_log[e]) : 1;
            all &= state;
            any |= state;
        end
        return all;
    endfunction

    function automatic bit log_over(bit use_bist, longint low, longint high, output bit any);
        bit all;
        all = 1;
        any = 0;
        for (longint e = low; e <= high; e++) begin
            bit state;
            if (e >= 1 && e < reset_log.size())
                state = use_bist ? bist_log[e] : reset_log[e];
            else
                state = 1;
            all &= state;
            any |= state;
        end
        return all;
    endfunction

    always @(posedge core_clk) begin
        monitor_core_edge();
    end

    function automatic void monitor_core_edge();
        longint   y;
        bit       cfg_edge;
        bit       was_reset_held;
        bit       was_bist_held;
        bit       transfer;
        bit [7:0] tid_mask;

        cfg_edge = cfg_edge_now;
        y = model.now + 1;
        tid_mask = 8'((1 << tid_bits) - 1);
        if (reset_log.size() == 0) begin
            reset_log.push_back(1);
            bist_log.push_back(0);
        end
        was_reset_held = reset_log[y - 1];
        was_bist_held = bist_log[y - 1];

        // Four-state check of the control outputs once reset has acted
        if (core_reset_acted) begin
            if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tid & tid_mask}))
                fail($sformatf("stream control output unknown: tvalid %b tlast %b tid %b",
                               m_axis_tvalid, m_axis_tlast, m_axis_tid));
            if ($isunknown(bist_rdata))
                fail("bist_rdata unknown");
        end

        // Outputs change only at clock edges
        if (snapshot_valid && core_reset_acted && cfg_reset_acted) begin
            if (snapshot_control !== control_outputs() || snapshot_tdata !== m_axis_tdata ||
                snapshot_bist !== bist_rdata || snapshot_axil !== axil_outputs())
                fail("an output changed between clock edges");
        end

        // Stream handshake
        if (was_reset_held && core_reset_acted && m_axis_tvalid === 1'b1)
            fail("m_axis_tvalid high while the core is in reset");
        if (core_reset_acted && y >= 4 && bist_log[y - 1] && bist_log[y - 2] && bist_log[y - 3] && m_axis_tvalid === 1'b1)
            fail("m_axis_tvalid high during memory test");
        if (refused_valid && !was_reset_held && !was_bist_held) begin
            if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== refused_data || m_axis_tlast !== refused_last ||
                (m_axis_tid & tid_mask) !== (refused_tid & tid_mask))
                fail($sformatf("refused word changed: %08h tlast %0d tid %0d became valid %b %08h tlast %b tid %0d",
                               refused_data, refused_last, refused_tid, m_axis_tvalid, m_axis_tdata,
                               m_axis_tlast, m_axis_tid & tid_mask));
        end
        transfer = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && core_reset_acted;
        refused_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1 && core_reset_acted;
        refused_data = m_axis_tdata;
        refused_last = m_axis_tlast;
        refused_tid = m_axis_tid;
        if (transfer) begin
            if (lone_context_check)
                check_lone_latency(y, int'(m_axis_tid & tid_mask));
            board.transfer(y, int'(m_axis_tid & tid_mask), m_axis_tdata, m_axis_tlast);
        end
        board.cycle(y, m_axis_tready === 1'b1, transfer, counting_idle && !held_over(y - 12, y - 1, was_reset_held));

        // Memory test read data
        check_bist_rdata(y);
        if (model.bist_registered && (bist_we || bist_re)) begin
            bit [63:0] data;
            bit [63:0] known;
            memory.access(bist_sel, bist_addr, bist_wdata, bist_bm, bist_we, bist_re, data, known);
            if (bist_re) begin
                bist_read_t entry;
                entry.due = y + 4;
                entry.data = data;
                entry.known = known;
                bist_reads.push_back(entry);
            end
        end

        // Core model
        model.core_edge(core_rst_n, smp_valid, smp_i, smp_q, smp_carrier, tmr_load, tmr_value, bist_en);
        reset_log.push_back(model.held_by_reset);
        bist_log.push_back(model.held_by_bist && !model.held_by_reset);
        if (model.held) begin
            if (!model.held_before || y == 1) begin
                board.new_epoch();
                refused_valid = 0;
                if (bist_log[y])
                    memory.forget();
            end
            if (model.reset_seen)
                core_reset_acted = 1;
        end
        foreach (model.detections[i]) begin
            if (!model.detections[i].estimated && model.detections[i].timestamp_known) begin
                sample_t first;
                first = model.sample_of(model.detections[i].carrier, model.detections[i].first);
                if (first.timestamp != model.detections[i].timestamp)
                    fail($sformatf("model: flag clear but stamp %0h is not the first sample's %0h",
                                   model.detections[i].timestamp, first.timestamp));
            end
            board.add_detection(model.detections[i]);
        end

        if (cfg_edge)
            monitor_cfg_edge(y);

        if (y > watchdog_cycles) begin
            $display("BENCH FAIL watchdog: %0d core cycles", y);
            $finish;
        end
    endfunction

    function automatic void check_bist_rdata(longint y);
        bit any_bist;
        bit any_reset;
        bit steady_bist;
        bit steady_functional;
        steady_bist = log_over(1, y - 8, y, any_bist);
        steady_functional = !any_bist && y > 8;
        while (bist_reads.size() > 0 && bist_reads[0].due < y)
            void'(bist_reads.pop_front());
        if (bist_reads.size() > 0 && bist_reads[0].due == y) begin
            bist_read_t entry;
            entry = bist_reads.pop_front();
            if (steady_bist && ((bist_rdata ^ entry.data) & entry.known) != 0)
                fail($sformatf("memory test read: got %016h, expected %016h (known bits %016h)",
                               bist_rdata, entry.data, entry.known));
            bist_reads_checked++;
        end
        else if ((steady_bist || steady_functional) && core_reset_acted) begin
            if (bist_rdata !== 64'd0)
                fail($sformatf("bist_rdata %016h with no read four cycles before", bist_rdata));
            bist_zero_checked++;
        end
    endfunction

    // Lone context: each word leaves within 8 cycles of being ready.
    function automatic void check_lone_latency(longint y, int tid);
        bdp_tid_state st;
        bit known;
        longint ready_edge;
        if (tid >= board.tids.size())
            return;
        st = board.tids[tid];
        if (st.packet == null)
            return;
        ready_edge = board.next_ready(st, 1, known);
        if (known && y > ready_edge + 8 && y > st.last_edge + 1) begin
            lone_context_violations++;
            fail($sformatf("lone context TID %0d: word %0d left at edge %0d, ready from %0d, previous word at %0d",
                           tid, st.words, y, ready_edge, st.last_edge));
        end
    endfunction

    // ========================================================================
    // Register port monitor, at the rising edge of cfg_clk
    // ========================================================================

    bit cfg_stage1 = 0;
    bit cfg_stage2 = 0;
    bit cfg_held = 1;
    bit cfg_held_before = 1;
    int cfg_reset_count = 0;
    int cfg_port_samples = 0;
    bit cfg_reset_seen = 0;

    typedef struct {
        bit        active;
        bit        responded;
        bit [11:0] addr;
        bit [31:0] data;
        bit [3:0]  strobe;
        longint    taken_edge;
        bit [1:0]  resp;
        bit [31:0] rdata;
    } access_t;

    access_t write_access = '{default: 0};
    access_t read_access = '{default: 0};
    int      writes_checked = 0;
    int      reads_checked = 0;
    int      slverr_seen = 0;
    int      counter_reads_ranged = 0;

    function automatic void monitor_cfg_edge(longint y);
        bit aw_taken;
        bit w_taken;
        bit ar_taken;

        cfg_held_before = cfg_held;
        cfg_held = !cfg_stage2;
        if (cfg_port_samples >= 2 && cfg_held)
            cfg_reset_seen = 1;
        cfg_port_samples++;
        cfg_stage2 = cfg_stage1;
        cfg_stage1 = cfg_rst_n;

        if (cfg_reset_acted) begin
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                            s_axil_arready, s_axil_rvalid, s_axil_rresp}))
                fail("register port control output unknown");
        end

        // Outputs registered at a reset edge hold their reset values
        if (cfg_held_before && cfg_reset_acted && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
                                s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0))
            fail("register port ready or valid high while the register domain is in reset");

        if (cfg_held) begin
            if (!cfg_held_before || cfg_reset_count == 0) begin
                cfg_reset_count++;
                if ($test$plusargs("list"))
                    $display("BENCH INFO register reset from core edge %0d", y);
            end
            if (cfg_reset_seen)
                cfg_reset_acted = 1;
            regs.reset();
            model.settings_changed();
            write_access.active = 0;
            read_access.active = 0;
            return;
        end

        // Write address and data are taken together
        aw_taken = s_axil_awvalid && s_axil_awready === 1'b1;
        w_taken = s_axil_wvalid && s_axil_wready === 1'b1;
        ar_taken = s_axil_arvalid && s_axil_arready === 1'b1;
        if (aw_taken != w_taken)
            fail($sformatf("write address taken %0d but data taken %0d", aw_taken, w_taken));
        if (ar_taken && s_axil_awvalid && s_axil_wvalid && !aw_taken)
            fail("read address taken while a write was waiting");
        if (aw_taken && w_taken) begin
            if (write_access.active)
                fail("second write taken before the first one's response");
            write_access.active = 1;
            write_access.responded = 0;
            write_access.addr = s_axil_awaddr;
            write_access.data = s_axil_wdata;
            write_access.strobe = s_axil_wstrb;
            write_access.taken_edge = y;
        end
        if (ar_taken) begin
            if (read_access.active)
                fail("second read taken before the first one's data");
            read_access.active = 1;
            read_access.responded = 0;
            read_access.addr = s_axil_araddr;
            read_access.taken_edge = y;
        end

        // Write response
        if (s_axil_bvalid === 1'b1) begin
            if (!write_access.active || write_access.taken_edge == y)
                fail("write response with no write taken");
            else begin
                if (!write_access.responded)
                    judge_write(y);
                else if (s_axil_bresp !== write_access.resp)
                    fail("write response changed while waiting");
                if (s_axil_bready) begin
                    write_access.active = 0;
                    writes_checked++;
                end
            end
        end
        else if (write_access.active && write_access.responded)
            fail("write response withdrawn before it was taken");

        // Read data
        if (s_axil_rvalid === 1'b1) begin
            if (!read_access.active || read_access.taken_edge == y)
                fail("read data with no read taken");
            else begin
                if (!read_access.responded)
                    judge_read(y);
                else if (s_axil_rresp !== read_access.resp || s_axil_rdata !== read_access.rdata)
                    fail("read data changed while waiting");
                if (s_axil_rready) begin
                    read_access.active = 0;
                    reads_checked++;
                end
            end
        end
        else if (read_access.active && read_access.responded)
            fail("read data withdrawn before it was taken");
    endfunction

    // Core-side registers answer SLVERR while the register copy shows the core
    // held; the copy lags by up to two cfg_clk edges.
    function automatic int core_side_state(longint taken, longint seen);
        bit any;
        bit all;
        all = held_over(taken - 6, seen, any);
        if (all)
            return 1;
        if (!any)
            return 0;
        return 2;
    endfunction

    function automatic void judge_write(longint y);
        bit [11:0] addr;
        bit [1:0]  expected;
        bit [4:0]  clear_mask;
        int        state;
        addr = write_access.addr;
        write_access.responded = 1;
        write_access.resp = s_axil_bresp;
        if (s_axil_bresp === RESP_SLVERR)
            slverr_seen++;
        state = bdp_register_model::is_core_side(addr) ? core_side_state(write_access.taken_edge, y) : 0;
        if (state == 2)
            expected = regs.write(addr, write_access.data, write_access.strobe, s_axil_bresp === RESP_SLVERR, clear_mask);
        else
            expected = regs.write(addr, write_access.data, write_access.strobe, state == 1, clear_mask);
        if (s_axil_bresp !== expected)
            fail($sformatf("write %03h <= %08h strobe %b: response %b, expected %b",
                           addr, write_access.data, write_access.strobe, s_axil_bresp, expected));
        if (clear_mask != 0 && expected == RESP_OKAY)
            counters.clear(clear_mask, write_access.taken_edge, y);
        if ({addr[11:2], 2'b00} == ADDR_PRETRIG || {addr[11:2], 2'b00} == ADDR_BURST_LEN)
            model.settings_changed();
    endfunction

    function automatic void judge_read(longint y);
        bit [11:0] addr;
        bit [31:0] data;
        int        state;
        addr = read_access.addr;
        data = s_axil_rdata;
        read_access.responded = 1;
        read_access.resp = s_axil_rresp;
        read_access.rdata = s_axil_rdata;
        if (s_axil_rresp === RESP_SLVERR)
            slverr_seen++;
        if (!bdp_register_model::is_used(addr)) begin
            if (s_axil_rresp !== RESP_SLVERR || data !== 0)
                fail($sformatf("read of unused %03h: %08h response %b", addr, data, s_axil_rresp));
            return;
        end
        if (bdp_register_model::is_core_side(addr)) begin
            state = core_side_state(read_access.taken_edge, y);
            if (state == 1 || (state == 2 && s_axil_rresp === RESP_SLVERR)) begin
                if (s_axil_rresp !== RESP_SLVERR || data !== 0)
                    fail($sformatf("read of %03h with the core held: %08h response %b", addr, data, s_axil_rresp));
                return;
            end
            if ({addr[11:2], 2'b00} == ADDR_CNT_CLEAR) begin
                if (data !== 0)
                    fail($sformatf("read of CNT_CLEAR returned %08h", data));
                return;
            end
            if (s_axil_rresp !== RESP_OKAY)
                fail($sformatf("read of counter %03h: response %b", addr, s_axil_rresp));
            else begin
                longint low;
                longint high;
                int index;
                index = bdp_register_model::counter_index(addr);
                counters.read_range(index, read_access.taken_edge, y, low, high);
                if (index == CNT_DROP)
                    high += board.unresolved;
                if (state == 2)
                    low = 0;
                if (longint'(data) < low || longint'(data) > high)
                    fail($sformatf("counter %03h read %0d, expected %0d to %0d", addr, data, low, high));
                counter_reads_ranged++;
            end
            return;
        end
        if ({addr[11:2], 2'b00} == ADDR_CONFIG && regs.num_contexts < 0) begin
            if (data[31:8] !== {8'd0, 8'd128, 8'd16} || data[7:0] < 12 || data[7:0] > 24)
                fail($sformatf("CONFIG reads %08h", data));
            regs.num_contexts = int'(data[7:0]);
            return;
        end
        if ({addr[11:2], 2'b00} == ADDR_STATUS) begin
            bit any_reset;
            bit any_bist;
            bit all_reset;
            bit all_bist;
            all_reset = log_over(0, read_access.taken_edge - 6, y, any_reset);
            all_bist = log_over(1, read_access.taken_edge - 6, y, any_bist);
            if (s_axil_rresp !== RESP_OKAY || data[31:2] !== 0)
                fail($sformatf("STATUS read %08h response %b", data, s_axil_rresp));
            if ((all_reset && data[0] !== 1'b1) || (!any_reset && !any_bist && data[0] !== 1'b0))
                fail($sformatf("STATUS[0] reads %b", data[0]));
            if ((all_bist && data[1] !== 1'b1) || (!any_bist && data[1] !== 1'b0))
                fail($sformatf("STATUS[1] reads %b", data[1]));
            return;
        end
        if (s_axil_rresp !== RESP_OKAY || data !== regs.read_value(addr, 2'b00))
            fail($sformatf("read of %03h: %08h response %b, expected %08h",
                           addr, data, s_axil_rresp, regs.read_value(addr, 2'b00)));
    endfunction

    // ========================================================================
    // Register port master
    // ========================================================================

    task automatic cfg_drive_point();
        @(posedge cfg_clk);
        @(negedge core_clk);
    endtask

    // done is 0 when a register reset abandoned the access.
    task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                             output bit [1:0] resp, output bit done,
                             input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0);
        int cycle;
        int resets;
        bit address_taken;
        bit data_taken;
        done = 0;
        resp = 2'bxx;
        cycle = 0;
        address_taken = 0;
        data_taken = 0;
        resets = cfg_reset_count;
        cfg_drive_point();
        s_axil_awaddr = addr;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        while (!(address_taken && data_taken)) begin
            s_axil_awvalid = !address_taken && cycle >= address_delay;
            s_axil_wvalid = !data_taken && cycle >= data_delay;
            @(posedge cfg_clk);
            if (s_axil_awvalid && s_axil_awready === 1'b1)
                address_taken = 1;
            if (s_axil_wvalid && s_axil_wready === 1'b1)
                data_taken = 1;
            @(negedge core_clk);
            cycle++;
            if (cfg_reset_count != resets) begin
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
                return;
            end
            if (cycle > 400) begin
                fail($sformatf("write %03h not taken", addr));
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
                return;
            end
        end
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        cycle = 0;
        forever begin
            s_axil_bready = cycle >= ready_delay;
            @(posedge cfg_clk);
            if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
                resp = s_axil_bresp;
                done = 1;
            end
            @(negedge core_clk);
            s_axil_bready = 0;
            if (done)
                return;
            if (cfg_reset_count != resets)
                return;
            cycle++;
            if (cycle > 400) begin
                fail($sformatf("no response to write %03h", addr));
                return;
            end
        end
    endtask

    task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                            output bit done, input int ready_delay = 0);
        int cycle;
        int resets;
        done = 0;
        data = 0;
        resp = 2'bxx;
        cycle = 0;
        resets = cfg_reset_count;
        cfg_drive_point();
        s_axil_araddr = addr;
        s_axil_arvalid = 1;
        forever begin
            bit taken;
            @(posedge cfg_clk);
            taken = s_axil_arready === 1'b1;
            @(negedge core_clk);
            if (cfg_reset_count != resets) begin
                s_axil_arvalid = 0;
                return;
            end
            if (taken)
                break;
            cycle++;
            if (cycle > 400) begin
                fail($sformatf("read %03h not taken", addr));
                s_axil_arvalid = 0;
                return;
            end
        end
        s_axil_arvalid = 0;
        cycle = 0;
        forever begin
            s_axil_rready = cycle >= ready_delay;
            @(posedge cfg_clk);
            if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
                data = s_axil_rdata;
                resp = s_axil_rresp;
                done = 1;
            end
            @(negedge core_clk);
            s_axil_rready = 0;
            if (done)
                return;
            if (cfg_reset_count != resets)
                return;
            cycle++;
            if (cycle > 400) begin
                fail($sformatf("no data for read %03h", addr));
                return;
            end
        end
    endtask

    task automatic write_reg(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
        bit [1:0] resp;
        bit done;
        axi_write(addr, data, strobe, resp, done);
    endtask

    task automatic read_reg(input bit [11:0] addr, output bit [31:0] data);
        bit [1:0] resp;
        bit done;
        axi_read(addr, data, resp, done);
    endtask

    task automatic read_counters();
        bit [31:0] data;
        for (int c = 0; c < COUNTERS; c++)
            read_reg(ADDR_COUNTER + 12'(4 * c), data);
    endtask

    // ========================================================================
    // Sequences
    // ========================================================================

    task automatic cycles(int count);
        repeat (count)
            @(negedge core_clk);
    endtask

    // Nothing in flight: samples stop for longer than the detector pipeline.
    task automatic pause_samples();
        samples_paused = 1;
        cycles(14);
    endtask

    task automatic resume_samples();
        cycles(2);
        samples_paused = 0;
    endtask

    task automatic configure(int pretrig, int burst_len, bit [15:0] enables, int threshold, bit [63:0] pattern);
        write_reg(ADDR_PRETRIG, pretrig);
        write_reg(ADDR_BURST_LEN, burst_len);
        for (int c = 0; c < CARRIERS; c++)
            write_reg(ADDR_THRESH + 12'(4 * c), threshold);
        write_reg(ADDR_UW_LO, pattern[31:0]);
        write_reg(ADDR_UW_HI, pattern[63:32]);
        source.pattern = pattern;
        write_reg(ADDR_CARRIER_EN, enables);
    endtask

    task automatic configure_quiet(int pretrig, int burst_len, bit [15:0] enables, int threshold, bit [63:0] pattern);
        pause_samples();
        configure(pretrig, burst_len, enables, threshold, pattern);
        resume_samples();
    endtask

    task automatic write_quiet(bit [11:0] addr, bit [31:0] data);
        pause_samples();
        write_reg(addr, data);
        resume_samples();
    endtask

    // The core reset port is first sampled low at a core edge of the given
    // phase: 0 on a cfg_clk edge, 1 between two.
    task automatic core_reset(int low_edges, int phase = -1);
        if (phase >= 0) begin
            @(negedge core_clk);
            while ((cfg_phase == 1) != (phase == 0))
                @(negedge core_clk);
        end
        else
            @(negedge core_clk);
        core_rst_n = 0;
        cycles(low_edges);
        core_rst_n = 1;
    endtask

    task automatic cfg_reset(int low_edges);
        cfg_drive_point();
        cfg_rst_n = 0;
        repeat (low_edges)
            @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1;
    endtask

    task automatic both_resets(int core_low, int cfg_low, int core_offset);
        fork
            cfg_reset(cfg_low);
            begin
                cycles(core_offset);
                core_reset(core_low);
            end
        join
    endtask

    task automatic wait_functional();
        while (model.held || cfg_held)
            @(negedge core_clk);
    endtask

    task automatic power_on();
        bit [31:0] data;
        core_rst_n = 0;
        cfg_rst_n = 0;
        cycles(8);
        core_rst_n = 1;
        cfg_rst_n = 1;
        cycles(6);
        wait_functional();
        regs.num_contexts = -1;
        read_reg(ADDR_CONFIG, data);
        num_contexts = (regs.num_contexts > 0) ? regs.num_contexts : 16;
        regs.num_contexts = num_contexts;
        tid_bits = $clog2(num_contexts);
        board.num_contexts = num_contexts;
        gate_checks_on = gate_path.size() > 0;
        if (!gate_checks_on)
            $display("BENCH INFO clock gate monitor not compiled, gate checks left out");
        $display("BENCH INFO test %s seed %0d period %.3f ns contexts %0d", test_name, seed, period_ns, num_contexts);
    endtask

    // Bursts on the given carriers, each planned from the carrier's next samples.
    task automatic plan_bursts(bit [15:0] carriers, int offset, int spacing_low, int spacing_high,
                               int count, int max_errors = 0);
        for (int c = 0; c < CARRIERS; c++) begin
            int mark;
            if (!carriers[c])
                continue;
            mark = model.count[c] + offset + rng.below(spacing_low);
            if (mark < 66)
                mark = 66 + rng.below(4);
            for (int b = 0; b < count; b++) begin
                source.add_burst(c, mark, rng.below(max_errors + 1));
                mark += rng.between(spacing_low, spacing_high);
            end
        end
    endtask

    // Every open packet finishes with new detections disabled, then the
    // claims, drops and counters of the phase are judged.
    task automatic drain(int idle_limit = 400);
        int quiet;
        int waited;
        int saved_mode;
        bit [31:0] data;
        source.clear_plan();
        write_quiet(ADDR_CARRIER_EN, 0);
        saved_mode = ready_mode;
        ready_mode = READY_ON;
        quiet = 0;
        waited = 0;
        while (quiet < idle_limit) begin
            @(negedge core_clk);
            if (board.open_packets() == 0 && !m_axis_tvalid)
                quiet++;
            else
                quiet = 0;
            waited++;
            if (waited > 200000) begin
                fail("packets did not finish");
                break;
            end
        end
        ready_mode = saved_mode;
        board.analyse();
        read_counters();
    endtask

    task automatic finish_test();
        int total;
        if ($test$plusargs("list"))
            foreach (board.epoch_detections[i])
                $display("BENCH INFO detection %s at edge %0d tid %0d sent %0d", board.epoch_detections[i].describe(),
                         board.epoch_detections[i].decision_edge, board.epoch_detections[i].tid, board.epoch_detections[i].sent);
        total = bench_errors + board.errors + gate_faults;
        $display("BENCH INFO packets %0d truncated %0d cut %0d estimated %0d abandoned %0d drops %0d words %0d",
                 board.packets_finished, board.packets_truncated, board.packets_cut, board.packets_estimated,
                 board.packets_abandoned, board.drops, board.words_total);
        $display("BENCH INFO detections %0d register writes %0d reads %0d ranged counter reads %0d memory reads %0d",
                 model.detection_total, writes_checked, reads_checked, counter_reads_ranged, bist_reads_checked);
        $display("BENCH INFO grant wait bounds %0d to %0d, idle beats %0d", board.max_wait_low,
                 board.max_wait_high, board.idle_beats);
        $display("BENCH INFO clock gates %0d, pulses with the enable low %0d", gate_path.size(), gate_faults);
        $display("FIGURE cycles %0d", model.now);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", total);
        $finish;
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    initial begin
        #1;
        power_on();
        case (test_name)
            "workload":    test_workload();
            "backpressure": test_backpressure();
            "overrun":     test_overrun();
            "exhaustion":  test_exhaustion();
            "registers":   test_registers();
            "timing":      test_timing();
            "bist":        test_bist();
            "cutthrough":  test_cutthrough();
            "core_reset":  test_core_reset();
            "cfg_reset":   test_cfg_reset();
            "resets":      test_resets();
            "detector":    test_detector();
            "xcheck":      test_xcheck();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        finish_test();
    end

    // ========================================================================
    // Helpers of the tests
    // ========================================================================

    function automatic bit [63:0] random_pattern();
        return {rng.word(), rng.word()};
    endfunction

    function automatic bdp_detection find_detection(int carrier, int mark_low, int mark_high);
        foreach (board.epoch_detections[i]) begin
            bdp_detection d;
            d = board.epoch_detections[i];
            if (d.carrier == carrier && d.mark >= mark_low && d.mark <= mark_high)
                return d;
        end
        return null;
    endfunction

    task automatic wait_count(int carrier, int number);
        while (model.count[carrier] < number)
            @(negedge core_clk);
    endtask

    // No decision straddles the next few edges: no search runs, no planned
    // peak is due and the core has made every decision of the model.
    task automatic wait_safe_point();
        forever begin
            bit safe;
            safe = 1;
            for (int c = 0; c < CARRIERS; c++) begin
                if (model.peak_state[c] == PEAK_SEARCH)
                    safe = 0;
                foreach (source.plan[c][b])
                    if (source.plan[c][b].last >= model.count[c] - 4 && source.plan[c][b].last <= model.count[c] + 3)
                        safe = 0;
            end
            if (model.recent.size() > 0 && model.recent[model.recent.size() - 1].decision_edge > model.now - 12)
                safe = 0;
            if (safe)
                return;
            @(negedge core_clk);
        end
    endtask

    int truncated_empty = 0;
    int truncated_partial = 0;

    function automatic void count_truncations();
        truncated_empty = 0;
        truncated_partial = 0;
        foreach (board.epoch_detections[i])
            if (board.epoch_detections[i].finished && board.epoch_detections[i].truncated) begin
                if (board.epoch_detections[i].sent == 0)
                    truncated_empty++;
                else
                    truncated_partial++;
            end
    endfunction

    // Register accesses in the background, to be cut by resets
    bit background_on = 0;
    bit background_running = 0;

    task automatic background_access();
        background_running = 1;
        while (background_on) begin
            bit [31:0] data;
            bit [1:0]  resp;
            bit        done;
            int        choice;
            bit [11:0] addr;
            choice = rng.below(10);
            if (choice < 5)
                addr = 12'(ADDR_COUNTER + 4 * rng.below(COUNTERS));
            else if (choice < 7)
                addr = 12'(4 * rng.below(10));
            else if (choice < 8)
                addr = 12'h800 + 12'(4 * rng.below(64));
            else
                addr = ADDR_UW_LO;
            if (choice == 9)
                axi_write(ADDR_UW_LO, rng.word(), 4'hF, resp, done, rng.below(2), rng.below(2), rng.below(3));
            else
                axi_read(addr, data, resp, done, rng.below(3));
            cycles(rng.below(5));
        end
        background_running = 0;
    endtask

    task automatic start_background();
        background_on = 1;
        fork
            background_access();
        join_none
        cycles(1);
    endtask

    task automatic stop_background();
        background_on = 0;
        while (background_running)
            @(negedge core_clk);
    endtask

    // ========================================================================
    // workload: all contexts busy, every carrier bursting, ready 95%
    // ========================================================================

    task automatic test_workload();
        watchdog_cycles = 120000;
        // Bursts follow each other just past the hold-off, so the stream is
        // asked for slightly more than a word a cycle and the lag of the
        // contexts carries one carrier's packet into its next one.
        configure(8, 120, 16'hFFFF, 64, random_pattern());
        ready_mode = READY_RANDOM;
        ready_per_mille = 950;
        counting_idle = 1;
        samples_on = 1;
        plan_bursts(16'hFFFF, 70, 121, 124, 12);
        cycles(16 * (70 + 120 + 12 * 124));
        drain();
        $display("BENCH INFO most open packets %0d", board.max_open);
        require(board.max_open >= num_contexts, "every context busy at once");
        require(board.packets_finished >= 80, "80 packets");
        $display("FIGURE idle_beats %0d", board.idle_beats);
        $display("FIGURE max_grant_wait %0d", board.max_wait_low);
        $display("FIGURE contexts %0d", num_contexts);
    endtask

    // ========================================================================
    // backpressure: every ready pattern, short and long stalls
    // ========================================================================

    task automatic test_backpressure();
        watchdog_cycles = 60000;
        configure(16, 100, 16'hFFFF, 56, random_pattern());
        samples_on = 1;
        plan_bursts(16'hFFFF, 70, 110, 160, 14, 1);
        ready_mode = READY_PATTERN;
        ready_pattern_step = 0;
        cycles(256 * 24);
        ready_mode = READY_RANDOM;
        ready_per_mille = 500;
        cycles(3000);
        repeat (60) begin
            ready_mode = READY_OFF;
            cycles(rng.between(1, 40));
            ready_mode = READY_ON;
            cycles(rng.between(1, 30));
        end
        // A stall longer than 128 samples of a carrier overruns the contexts
        ready_mode = READY_OFF;
        cycles(2600);
        ready_mode = READY_RANDOM;
        ready_per_mille = 700;
        cycles(3000);
        drain();
        count_truncations();
        require(truncated_partial > 0, "truncation by a lag built with backpressure");
        require(board.packets_finished >= 60, "60 packets");
    endtask

    // ========================================================================
    // overrun: largest pre-trigger, lag built with backpressure, steered cases
    // ========================================================================

    // Port register, skid register and seven FIFO entries
    localparam int OUTPUT_PATH_WORDS = 9;

    int steered_one_short = 0;
    int steered_in_header [4] = '{default: 0};

    // The board is read a quarter period after the edge, so a change of
    // ready_mode made here already acts at the next edge.
    task automatic wait_next_word(bdp_detection d, int words, int limit);
        repeat (limit) begin
            @(posedge core_clk);
            #(period_ns / 4.0);
            if (d.finished)
                return;
            if (d.started && board.tids[d.tid].packet == d && board.tids[d.tid].words >= words)
                return;
        end
    endtask

    function automatic int packet_words(bdp_detection d);
        if (!d.started || d.finished || board.tids[d.tid].packet != d)
            return -1;
        return board.tids[d.tid].words;
    endfunction

    // Steered truncation of one carrier's packet. The other 15 carriers burst
    // as well, and their contexts stay backlogged, so each grant to the
    // target is followed by 15 grants to them. The stream stops right after
    // the port takes the target's word number stop_words (0 or less counts
    // back from the trailer), the output path fills with their words, and
    // the target's next word waits until its next sample is overwritten.
    // With leads set the target's mark is 8 samples ahead of theirs, so that
    // their windows outlast its own; otherwise it is 2 behind, so that they
    // are already requesting during its header.
    task automatic steered_overrun(int target, bit leads, int stop_words,
                                   output bdp_detection d, output int stopped_words, output longint next_offset);
        int     base;
        int     mark;
        int     stop;
        int     pending;
        longint released;

        base = 0;
        for (int c = 0; c < CARRIERS; c++) begin
            if (model.count[c] + 80 > base)
                base = model.count[c] + 80;
            if (model.holdoff_until[c] + 4 > base)
                base = model.holdoff_until[c] + 4;
        end
        mark = leads ? base : base + 2;
        for (int c = 0; c < CARRIERS; c++)
            source.add_burst(c, (c == target) ? mark : (leads ? base + 8 : base), 0);
        d = find_detection(target, mark - 2, mark + 2);
        while (d == null) begin
            @(negedge core_clk);
            d = find_detection(target, mark - 2, mark + 2);
        end

        // Stall right after the chosen word
        stop = (stop_words > 0) ? stop_words : 4 + d.length + stop_words;
        pending = d.first + ((stop > 4) ? stop - 4 : 0);
        wait_next_word(d, stop, 16 * (d.length + 200));
        ready_mode = READY_OFF;
        stopped_words = packet_words(d);

        // Ready again once sample pending + 128 has been accepted
        wait_count(target, pending + RING_WORDS + 1);
        cycles(8);
        @(posedge core_clk);
        #(period_ns / 4.0);
        ready_mode = READY_ON;
        released = board.position;
        next_offset = -1;
        if (stopped_words > 0) begin
            wait_next_word(d, stopped_words + 1, 2000);
            next_offset = board.position - released;
        end
        drain();
        $display("BENCH INFO steered carrier %0d: stopped after word %0d of %0d, next word %0d transfers after the stall, sent %0d of %0d, truncated %0d",
                 target, stopped_words, 4 + d.length + 2, next_offset, d.sent, d.length, d.truncated);
    endtask

    task automatic test_overrun();
        bdp_detection d;
        watchdog_cycles = 100000;
        configure(PRETRIG_MAX, 400, 16'hFFFF, 64, random_pattern());
        ready_mode = READY_RANDOM;
        ready_per_mille = 600;
        samples_on = 1;
        for (int c = 0; c < CARRIERS; c++)
            source.add_burst(c, 200, 0);
        wait_count(15, 200 + 420);
        drain();
        count_truncations();
        require(truncated_empty + truncated_partial > 0, "overrun at the largest pre-trigger");

        // One carrier, then the stream stops until its lag passes the ring
        configure_quiet(40, 600, 16'h0010, 64, source.pattern);
        source.add_burst(4, model.count[4] + 80, 0);
        while (find_detection(4, model.count[4] - 100, model.count[4]) == null)
            @(negedge core_clk);
        cycles(400);
        ready_mode = READY_OFF;
        cycles(16 * 140);
        ready_mode = READY_ON;
        cycles(16 * 300);
        drain();
        count_truncations();
        require(truncated_partial > 0, "overrun by a lag after some samples were sent");

        // Last sample lost, with the target cut through behind its carrier.
        // Every word granted before the release leaves within the first
        // OUTPUT_PATH_WORDS after it, so a later next word shows that the
        // target was still waiting for that word's grant when the slot went.
        configure_quiet(100, 256, 16'hFFFF, 64, source.pattern);
        begin
            int     stopped_words;
            longint next_offset;
            steered_overrun(rng.below(CARRIERS), 1, -1, d, stopped_words, next_offset);
            if (stopped_words == d.length + 3 && next_offset > OUTPUT_PATH_WORDS &&
                d.finished && d.truncated && d.sent == d.length - 1)
                steered_one_short++;
            require(steered_one_short == 1, "truncation one sample short");
        end

        // First sample lost while the header is still being granted
        write_quiet(ADDR_BURST_LEN, 150);
        for (int h = 0; h < 4; h++) begin
            int     stopped_words;
            longint next_offset;
            write_quiet(ADDR_CARRIER_EN, 16'hFFFF);
            steered_overrun(rng.below(CARRIERS), 0, h + 1, d, stopped_words, next_offset);
            if (stopped_words == h + 1 && next_offset > OUTPUT_PATH_WORDS && d.finished && d.truncated && d.sent == 0)
                steered_in_header[h]++;
            require(steered_in_header[h] == 1, $sformatf("truncation with the stream stalled after H%0d", h));
        end
        $display("BENCH INFO steered truncations: one sample short %0d, stalled after H0 %0d, H1 %0d, H2 %0d, H3 %0d",
                 steered_one_short, steered_in_header[0], steered_in_header[1], steered_in_header[2],
                 steered_in_header[3]);

        steered_lost_edge();
    endtask

    // Both sides of the lost-slot edge. The stream stays ready from an empty
    // output path on, so the bench knows the edge of every grant. A zero
    // threshold makes each carrier detect again right after its hold-off,
    // and every window of 16 samples lies 117 samples back, so the contexts
    // request in every cycle and their lag passes the ring size a few
    // samples in. The carriers are enabled one at a time to keep their
    // detections from coming in waves.
    task automatic steered_lost_edge();
        int     waited;
        longint start;
        configure_quiet(PRETRIG_MAX, 16, 16'h0001, 0, source.pattern);
        source.clear_plan();
        require(board.open_packets() == 0 && m_axis_tvalid !== 1'b1, "output path empty before the lost-slot edge case");
        ready_mode = READY_ON;
        samples_on = 1;
        board.exact_edges = 1;
        edge_steering = 1;
        edge_gaps = 0;
        edge_aims = 0;
        start = model.now;
        for (int c = 1; c < CARRIERS; c++) begin
            cycles(rng.between(20, 60));
            write_quiet(ADDR_CARRIER_EN, 16'((1 << (c + 1)) - 1));
        end
        waited = 0;
        while ((board.kept_at_edge == 0 || board.stopped_at_edge == 0) && waited < 30000) begin
            @(negedge core_clk);
            waited++;
        end
        edge_steering = 0;
        $display("BENCH INFO lost-slot edge after %0d cycles, %0d steering gaps, %0d aims",
                 model.now - start, edge_gaps, edge_aims);
        drain();
        $display("BENCH INFO %0d reads and trailers judged by their grant edge", board.edge_checks);
        $display("BENCH INFO slot kept at the edge %0d times, first: %s", board.kept_at_edge, board.kept_report);
        $display("BENCH INFO slot lost at the edge %0d times, first: %s", board.stopped_at_edge, board.stopped_report);
        require(board.exact_edges, "stream ready in every cycle of the lost-slot edge case");
        require(board.kept_at_edge > 0, "slot read at the last edge before it is lost");
        require(board.stopped_at_edge > 0, "trailer at the first edge after the slot is lost");
        board.exact_edges = 0;
    endtask

    // ========================================================================
    // exhaustion: more detections than contexts
    // ========================================================================

    task automatic test_exhaustion();
        watchdog_cycles = 60000;
        // Every armed sample reaches a zero threshold, so each carrier detects
        // again right after its hold-off, each window carrying 60 old samples.
        configure(60, 30, 16'hFFFF, 0, random_pattern());
        for (int c = 0; c < CARRIERS; c += 3)
            write_reg(ADDR_THRESH + 12'(4 * c), rng.between(0, 40));
        ready_mode = READY_RANDOM;
        ready_per_mille = 700;
        samples_on = 1;
        cycles(20000);
        drain();
        require(board.drops > 0, "detections dropped with no free context");
        require(board.lowest_free_checked > 40, "claims judged");
    endtask

    // ========================================================================
    // registers: map, reset values, strobes, errors, ordering
    // ========================================================================

    // Register fields and the byte lanes that open their clock gates; no
    // lanes means that any write to the word opens it.
    typedef struct {
        string     part;
        bit [11:0] word;
        bit [3:0]  lanes;
        int        gate;
    } field_gate_t;

    function automatic field_gate_t field_gate(string part, bit [11:0] word, bit [3:0] lanes);
        field_gate_t field;
        field.part = part;
        field.word = word;
        field.lanes = lanes;
        field.gate = gate_find(part);
        if (field.gate < 0)
            fail($sformatf("no clock gate %s for the field check", part));
        return field;
    endfunction

    // White-box check by instance name, with the clock gate monitor: a
    // field's gated clock pulses once for a write that selects one of its
    // bytes, and not for other writes.
    task automatic check_field_gates();
        field_gate_t fields [$];
        bit [11:0]   words [$];
        int          earlier [$];
        int          upper_only;

        for (int b = 0; b < 4; b++) begin
            fields.push_back(field_gate($sformatf("u_regs.g_uw_lane[%0d].u_gate_uw_lo.", b), ADDR_UW_LO, 4'(1 << b)));
            fields.push_back(field_gate($sformatf("u_regs.g_uw_lane[%0d].u_gate_uw_hi.", b), ADDR_UW_HI, 4'(1 << b)));
        end
        fields.push_back(field_gate("u_regs.u_gate_uw_commit.", ADDR_UW_HI, 4'h0));
        fields.push_back(field_gate("u_regs.u_gate_pretrig.", ADDR_PRETRIG, 4'h1));
        fields.push_back(field_gate("u_regs.u_gate_burst_len.", ADDR_BURST_LEN, 4'h3));
        for (int b = 0; b < 2; b++)
            fields.push_back(field_gate($sformatf("u_regs.g_enable_lane[%0d].u_gate_carrier_en.", b), ADDR_CARRIER_EN, 4'(1 << b)));
        for (int c = 0; c < CARRIERS; c++)
            fields.push_back(field_gate($sformatf("u_regs.g_thresh[%0d].u_gate_thresh.", c), ADDR_THRESH + 12'(4 * c), 4'h1));

        words = '{ADDR_UW_LO, ADDR_UW_HI, ADDR_PRETRIG, ADDR_BURST_LEN, ADDR_CARRIER_EN, ADDR_ID, ADDR_STATUS,
                  12'h024, 12'h080};
        for (int c = 0; c < CARRIERS; c++)
            words.push_back(ADDR_THRESH + 12'(4 * c));

        pause_samples();
        upper_only = 0;
        foreach (words[w])
            for (int strobe = 0; strobe < 16; strobe++) begin
                earlier.delete();
                foreach (fields[f])
                    earlier.push_back(fields[f].gate < 0 ? 0 : gate_pulses[fields[f].gate]);
                write_reg(words[w], rng.word(), 4'(strobe));
                foreach (fields[f]) begin
                    bit opens;
                    int pulses;
                    if (fields[f].gate < 0)
                        continue;
                    opens = fields[f].word == words[w] && (fields[f].lanes == 0 || (fields[f].lanes & 4'(strobe)) != 0);
                    pulses = gate_pulses[fields[f].gate] - earlier[f];
                    if (pulses != (opens ? 1 : 0))
                        fail($sformatf("write %03h strobe %b: gate %s pulsed %0d times, expected %0d",
                                       words[w], 4'(strobe), fields[f].part, pulses, opens ? 1 : 0));
                end
                if (words[w] == ADDR_BURST_LEN && strobe >= 4 && strobe % 4 == 0)
                    upper_only++;
            end
        write_reg(ADDR_CARRIER_EN, 0);
        resume_samples();
        require(upper_only == 3, "BURST_LEN written with upper strobes only");
    endtask

    task automatic test_registers();
        bit [31:0] data;
        bit [31:0] value;
        bit [1:0]  resp;
        bit        done;
        bit [11:0] unused [$];
        bit [11:0] readwrite [$];
        watchdog_cycles = 60000;

        // Reset values
        for (int a = 0; a < 12'h130; a += 4)
            read_reg(12'(a), data);

        // Read and write with strobes
        readwrite = '{ADDR_UW_LO, ADDR_UW_HI, ADDR_PRETRIG, ADDR_BURST_LEN, ADDR_CARRIER_EN};
        for (int c = 0; c < CARRIERS; c++)
            readwrite.push_back(ADDR_THRESH + 12'(4 * c));
        repeat (120) begin
            bit [11:0] addr;
            addr = readwrite[rng.below(readwrite.size())];
            write_reg(addr | 12'(rng.below(4)), rng.word(), 4'(rng.below(16)));
            read_reg(addr | 12'(rng.below(4)), data);
        end

        // Saturation
        for (int v = 118; v < 128; v++) begin
            write_reg(ADDR_PRETRIG, v);
            read_reg(ADDR_PRETRIG, data);
        end
        write_reg(ADDR_PRETRIG, 0);
        write_reg(ADDR_PRETRIG, 32'h7F, 4'h0);
        read_reg(ADDR_PRETRIG, data);
        write_reg(ADDR_BURST_LEN, 0);
        read_reg(ADDR_BURST_LEN, data);
        write_reg(ADDR_BURST_LEN, 32'h0000_0FFF);
        write_reg(ADDR_BURST_LEN, 32'h0000_0000, 4'h1);
        read_reg(ADDR_BURST_LEN, data);
        write_reg(ADDR_BURST_LEN, 32'h0000_0000, 4'h2);
        read_reg(ADDR_BURST_LEN, data);
        write_reg(ADDR_BURST_LEN, 32'h0000_0000, 4'h3);
        read_reg(ADDR_BURST_LEN, data);
        write_reg(ADDR_BURST_LEN, 32'h0000_0001);
        read_reg(ADDR_BURST_LEN, data);

        // Unused addresses and read-only registers
        unused = '{12'h00C, 12'h024, 12'h028, 12'h03C, 12'h080, 12'h0FC, 12'h114, 12'h118, 12'h11C,
                   12'h124, 12'h200, 12'h7FC, 12'hFFC, 12'h00E, 12'h127};
        repeat (20)
            unused.push_back(12'h140 + 12'(4 * rng.below(700)));
        foreach (unused[u]) begin
            axi_write(unused[u], rng.word(), 4'hF, resp, done);
            read_reg(unused[u], data);
        end
        foreach (readwrite[r]) begin
            data = rng.word();
            axi_write(ADDR_ID, data, 4'hF, resp, done);
            axi_write(ADDR_CONFIG, data, 4'hF, resp, done);
            axi_write(ADDR_STATUS, data, 4'hF, resp, done);
        end
        for (int c = 0; c < COUNTERS; c++)
            axi_write(ADDR_COUNTER + 12'(4 * c), rng.word(), 4'hF, resp, done);
        read_reg(ADDR_ID, data);
        read_reg(ADDR_CONFIG, data);
        read_reg(ADDR_STATUS, data);
        read_counters();

        // Address and data apart, slow response ready
        for (int d = 0; d < 4; d++) begin
            axi_write(ADDR_UW_LO, rng.word(), 4'hF, resp, done, d, 3 - d, d);
            axi_read(ADDR_UW_LO, data, resp, done, 3 - d);
        end

        // A read and a write waiting together: the write goes first
        repeat (6) begin
            value = rng.word();
            fork
                axi_write(ADDR_UW_LO, value, 4'hF, resp, done);
                axi_read(ADDR_UW_LO, data, resp, done);
            join
            if (data != value)
                fail($sformatf("read waiting with a write returned %08h, not the written %08h", data, value));
        end

        // Counters with traffic, read while counting
        configure(20, 64, 16'hFFFF, 64, random_pattern());
        rotation_error_per_mille = 8;
        samples_on = 1;
        plan_bursts(16'hFFFF, 70, 90, 120, 4);
        repeat (30) begin
            cycles(rng.between(50, 300));
            read_reg(12'(ADDR_COUNTER + 4 * rng.below(COUNTERS)), data);
        end
        write_reg(ADDR_CNT_CLEAR, 32'h0000_0004);
        read_counters();
        write_reg(ADDR_CNT_CLEAR, 32'h0000_0004, 4'h2);
        read_counters();
        cycles(2000);
        rotation_error_per_mille = 0;
        drain();

        // Core-side registers during core reset and memory test
        core_rst_n = 0;
        cycles(12);
        read_counters();
        read_reg(ADDR_STATUS, data);
        require(data[0] == 1, "STATUS shows the core reset");
        write_reg(ADDR_CNT_CLEAR, 32'h1F);
        write_reg(ADDR_PRETRIG, 33);
        read_reg(ADDR_PRETRIG, data);
        core_rst_n = 1;
        cycles(12);
        read_counters();
        read_reg(ADDR_STATUS, data);
        @(negedge core_clk);
        bist_en = 1;
        cycles(12);
        read_counters();
        write_reg(ADDR_CNT_CLEAR, 32'h1F);
        read_reg(ADDR_STATUS, data);
        require(data[1] == 1, "STATUS shows the memory test");
        write_reg(ADDR_BURST_LEN, 77);
        read_reg(ADDR_BURST_LEN, data);
        @(negedge core_clk);
        bist_en = 0;
        cycles(12);
        read_counters();
        read_reg(ADDR_STATUS, data);
        require(slverr_seen > 40, "SLVERR responses");

        // Clock gates of the register fields
        if (gate_checks_on)
            check_field_gates();
    endtask

    // ========================================================================
    // timing: timer loads, rotation errors and valid gaps against the stamp
    // ========================================================================

    task automatic test_timing();
        bdp_detection d;
        int mark;
        int mark_rotation;
        int mark_gap;
        watchdog_cycles = 80000;
        configure(100, 64, 16'hFFFF, 64, random_pattern());
        samples_on = 1;

        // Exact stamps with no discontinuity in the window
        plan_bursts(16'hFFFF, 250, 70, 90, 1);
        cycles(16 * 420);
        for (int c = 0; c < CARRIERS; c++) begin
            d = find_detection(c, 240, 400);
            require(d != null && !d.estimated && !d.cut, $sformatf("exact stamp on carrier %0d", c));
        end

        // Timer load inside a window
        mark = model.count[3] + 150;
        source.add_burst(3, mark, 0);
        wait_count(3, mark - 40);
        timer_request_value = 48'(rng.next());
        timer_request = 1;
        // Rotation error and valid gap inside windows
        mark_rotation = model.count[8] + 150;
        source.add_burst(8, mark_rotation, 0);
        mark_gap = model.count[12] + 150;
        source.add_burst(12, mark_gap, 0);
        wait_count(8, mark_rotation - 40);
        inject_rotation_error = 1;
        wait_count(12, mark_gap - 40);
        inject_gap = 1;
        wait_count(12, mark_gap + 4);
        d = find_detection(3, mark - 4, mark + 4);
        require(d != null && d.estimated, "timer load inside a window sets the estimated flag");
        d = find_detection(8, mark_rotation - 4, mark_rotation + 4);
        require(d != null && d.estimated, "rotation error inside a window sets the estimated flag");
        d = find_detection(12, mark_gap - 4, mark_gap + 4);
        require(d != null && d.estimated, "valid gap inside a window sets the estimated flag");

        // Timer load presented with the window's first sample: R equals 16 (m - f)
        mark = model.count[5] + 150;
        source.add_burst(5, mark, 0);
        timer_at_carrier = 5;
        timer_at_number = mark - 100;
        wait_count(5, mark + 4);
        d = find_detection(5, mark, mark);
        require(d != null && d.estimated && timer_at_carrier < 0, "timer load with the first sample sets the flag");

        // Wrap of the 48-bit counter inside a window
        timer_request_value = 48'hFFFF_FFFF_FFFF - 48'd900;
        timer_request = 1;
        cycles(4);
        plan_bursts(16'hFFFF, 90, 70, 90, 1);
        cycles(16 * 200);

        // Random gaps and rotation errors
        gap_per_mille = 10;
        rotation_error_per_mille = 6;
        plan_bursts(16'hFFFF, 70, 70, 120, 5);
        repeat (10) begin
            bit [31:0] data;
            cycles(rng.between(200, 800));
            read_reg(ADDR_COUNTER + 12'(4 * CNT_ROTATION), data);
        end
        cycles(3000);
        gap_per_mille = 0;
        rotation_error_per_mille = 0;
        drain();
        require(board.packets_estimated > 3, "estimated stamps");
        require(rotation_errors_injected > 20, "rotation errors");
    endtask

    // ========================================================================
    // bist: every macro and port, then a burst right after the exit
    // ========================================================================

    task automatic bist_cycle(bit [2:0] select, bit port_b, bit [8:0] addr, bit [63:0] wdata,
                              bit [63:0] mask, bit write_enable, bit read_enable);
        @(negedge core_clk);
        bist_sel = select;
        bist_port_b = port_b;
        bist_addr = addr;
        bist_wdata = wdata;
        bist_bm = mask;
        bist_we = write_enable;
        bist_re = read_enable;
    endtask

    task automatic bist_idle(int count);
        @(negedge core_clk);
        bist_we = 0;
        bist_re = 0;
        bist_addr = 9'(rng.below(512));
        bist_wdata = rng.next();
        cycles(count - 1);
    endtask

    task automatic test_bist();
        bit [31:0] data;
        bdp_detection d;
        watchdog_cycles = 60000;
        configure(PRETRIG_MAX, 200, 16'hFFFF, 64, random_pattern());
        samples_on = 1;
        ready_mode = READY_RANDOM;
        ready_per_mille = 900;
        plan_bursts(16'hFFFF, 70, 100, 140, 2);
        cycles(16 * 160);

        // Enter mid-traffic; the first access one edge after bist_en is registered
        @(negedge core_clk);
        bist_en = 1;
        for (int r = 0; r < 4; r++)
            for (int a = 0; a < 512; a++)
                bist_cycle(3'(r), 0, 9'(a), rng.next(), 64'hFFFF_FFFF, 1, 0);
        for (int r = 0; r < 4; r++)
            for (int a = 0; a < 512; a++)
                bist_cycle(3'(r), 1, 9'(a), rng.next(), 0, 0, 1);
        for (int h = 4; h < 6; h++)
            for (int a = 0; a < 64; a++)
                bist_cycle(3'(h), rng.below(2), 9'(a), rng.next(), {64{1'b1}}, 1, 0);
        for (int h = 4; h < 6; h++)
            for (int a = 0; a < 64; a++)
                bist_cycle(3'(h), rng.below(2), 9'(a + 64 * rng.below(8)), 0, 0, 0, 1);
        bist_idle(6);

        // Port B writes with masks, port A reads, write and read together
        for (int r = 0; r < 4; r++)
            for (int a = 0; a < 64; a++) begin
                bit [8:0] addr;
                addr = 9'(rng.below(512));
                bist_cycle(3'(r), 1, addr, rng.next(), {32'(rng.word()), 32'(rng.word())}, 1, rng.chance(300));
                if (rng.chance(300))
                    bist_idle(rng.between(1, 5));
                bist_cycle(3'(r), 0, addr, rng.next(), 0, 0, 1);
            end
        for (int h = 4; h < 6; h++)
            for (int a = 0; a < 32; a++) begin
                bit [8:0] addr;
                addr = 9'(rng.below(64));
                bist_cycle(3'(h), 0, addr, rng.next(), rng.next(), 1, 1);
                bist_cycle(3'(h), 1, addr, 0, 0, 0, 1);
            end
        for (int s = 6; s < 8; s++)
            for (int a = 0; a < 8; a++)
                bist_cycle(3'(s), rng.below(2), 9'(rng.below(512)), rng.next(), rng.next(), rng.below(2), 1);
        bist_idle(10);
        read_reg(ADDR_STATUS, data);
        read_reg(ADDR_COUNTER, data);

        // Leave with samples stopped, so both sides number the same first sample
        samples_paused = 1;
        source.clear_plan();
        cycles(2);
        @(negedge core_clk);
        bist_en = 0;
        cycles(4);
        timer_request_value = 48'(rng.next());
        timer_request = 1;
        for (int c = 0; c < CARRIERS; c++)
            source.add_burst(c, 65 + rng.below(3), 0);
        samples_paused = 0;
        cycles(16 * 150);
        for (int c = 0; c < CARRIERS; c++) begin
            d = find_detection(c, 60, 70);
            require(d != null && d.cut && d.sequence_number == 0, $sformatf("cut window after memory test on carrier %0d", c));
        end
        drain();
        require(bist_reads_checked > 2500, "memory reads");
        require(bist_zero_checked > 100, "idle read data");
    endtask

    // ========================================================================
    // cutthrough: one context granted back to back behind the write pointer
    // ========================================================================

    task automatic test_cutthrough();
        bdp_detection d;
        watchdog_cycles = 60000;
        configure(0, 300, 16'h0020, 64, random_pattern());
        ready_mode = READY_ON;
        lone_context_check = 1;
        samples_on = 1;
        source.add_burst(5, 100, 0);
        wait_count(5, 420);
        d = find_detection(5, 96, 104);
        require(d != null && d.finished && !d.truncated, "lone packet complete");

        // Burst right after a core reset at the largest pre-trigger
        write_reg(ADDR_PRETRIG, PRETRIG_MAX);
        pause_samples();
        core_reset(10);
        source.clear_plan();
        source.add_burst(5, 65, 0);
        wait_functional();
        resume_samples();
        wait_count(5, 320);
        d = find_detection(5, 65, 65);
        require(d != null && d.cut && d.first == 0 && d.length == 300 - (PRETRIG_MAX - 65), "cut window after reset");

        // Window cut to nothing
        write_reg(ADDR_BURST_LEN, 40);
        pause_samples();
        core_reset(10);
        source.clear_plan();
        source.add_burst(5, 65, 0);
        source.add_burst(5, 160, 0);
        wait_functional();
        resume_samples();
        wait_count(5, 260);
        d = find_detection(5, 65, 65);
        require(d != null && d.length == 0 && d.finished, "empty window");
        drain();
        require(lone_context_violations == 0, "lone context never waits");
    endtask

    // ========================================================================
    // core_reset: alone, mid-traffic, mid-transfer, minimum length
    // ========================================================================

    task automatic test_core_reset();
        bit [31:0] data;
        bit [1:0]  resp;
        bit        done;
        bdp_detection d;
        watchdog_cycles = 80000;
        configure(60, 100, 16'hFFFF, 64, random_pattern());
        samples_on = 1;
        ready_mode = READY_RANDOM;
        ready_per_mille = 900;
        rotation_error_per_mille = 3;
        plan_bursts(16'hFFFF, 70, 110, 140, 3);
        cycles(16 * 220);
        rotation_error_per_mille = 0;

        // Mid-traffic, during a counter read waiting for its ready. With the
        // largest pre-trigger the windows after it start at the sample of the
        // first functional edge, so R equals 16 m and every flag is set.
        write_reg(ADDR_PRETRIG, PRETRIG_MAX);
        fork
            axi_read(ADDR_COUNTER + 12'(4 * CNT_DETECT), data, resp, done, 6);
            begin
                cycles(5);
                core_rst_n = 0;
            end
        join
        read_counters();
        write_reg(ADDR_CNT_CLEAR, 32'h1F);
        read_reg(ADDR_STATUS, data);
        read_reg(ADDR_PRETRIG, data);
        require(data == PRETRIG_MAX, "configuration kept through a core reset");
        source.clear_plan();
        for (int c = 0; c < CARRIERS; c++)
            source.add_burst(c, 66 + rng.below(3), 0);
        cycles(6);
        // Samples run on, so the sample at the first functional edge is the first one accepted
        core_rst_n = 1;
        cycles(2);
        read_reg(ADDR_COUNTER + 12'(4 * CNT_ROTATION), data);
        read_reg(ADDR_COUNTER + 12'(4 * CNT_DETECT), data);
        cycles(16 * 120);
        begin
            int flagged;
            flagged = 0;
            for (int c = 0; c < CARRIERS; c++) begin
                d = find_detection(c, 60, 72);
                require(d != null && d.sequence_number == 0 && d.cut,
                        $sformatf("first detection after reset on carrier %0d", c));
                if (d != null && d.estimated)
                    flagged++;
            end
            require(flagged == 1, "flag set on the window starting at the first functional edge");
        end
        rotation_error_per_mille = 3;

        // Minimum length in either core cycle of a cfg cycle, against counter accesses
        for (int phase = 0; phase < 2; phase++)
            for (int offset = 0; offset < 6; offset++) begin
                cycles(rng.between(100, 300));
                fork
                    begin
                        if (offset % 2 == 0)
                            axi_read(ADDR_COUNTER + 12'(4 * (offset % COUNTERS)), data, resp, done, offset % 3);
                        else
                            axi_write(ADDR_CNT_CLEAR, 32'h1F, 4'hF, resp, done, 0, 0, offset % 3);
                    end
                    begin
                        cycles(offset);
                        core_reset(3, phase);
                    end
                join
                read_reg(ADDR_COUNTER + 12'(4 * CNT_ROTATION), data);
                cycles(20);
                read_counters();
            end
        rotation_error_per_mille = 0;
        write_reg(ADDR_PRETRIG, 60);
        plan_bursts(16'hFFFF, 70, 110, 140, 2);
        cycles(16 * 400);
        drain();
        require(board.packets_abandoned > 0, "packets abandoned by a core reset");
    endtask

    // ========================================================================
    // cfg_reset: alone, mid-traffic, mid-transfer, minimum length
    // ========================================================================

    task automatic check_register_defaults();
        bit [31:0] data;
        foreach (regs.thresh[c])
            read_reg(ADDR_THRESH + 12'(4 * c), data);
        read_reg(ADDR_UW_LO, data);
        read_reg(ADDR_UW_HI, data);
        read_reg(ADDR_PRETRIG, data);
        read_reg(ADDR_BURST_LEN, data);
        read_reg(ADDR_CARRIER_EN, data);
        require(regs.carrier_en == 0 && regs.burst_len == 64, "register defaults after a register reset");
    endtask

    task automatic test_cfg_reset();
        bit [31:0] data;
        bit [1:0]  resp;
        bit        done;
        int        finished_before;
        watchdog_cycles = 80000;
        configure(60, 150, 16'hFFFF, 60, random_pattern());
        samples_on = 1;
        ready_mode = READY_RANDOM;
        ready_per_mille = 850;
        plan_bursts(16'hFFFF, 70, 160, 200, 3);
        cycles(16 * 160);

        // During a write waiting for its response
        wait_safe_point();
        fork
            axi_write(ADDR_UW_LO, 32'h1234_5678, 4'hF, resp, done, 0, 0, 12);
            begin
                cycles(8);
                cfg_reset(4);
            end
        join
        require(!done, "write abandoned by a register reset");
        // The first cycle after the reset ends
        write_reg(ADDR_THRESH + 12'(4 * 3), 61);
        check_register_defaults();
        cycles(16 * 200);
        drain();

        // During a read waiting for its data
        configure_quiet(30, 120, 16'hFFFF, 60, source.pattern);
        plan_bursts(16'hFFFF, 70, 130, 160, 3);
        cycles(16 * 140);
        wait_safe_point();
        fork
            axi_read(ADDR_PRETRIG, data, resp, done, 12);
            begin
                cycles(6);
                cfg_reset(3);
            end
        join
        require(!done, "read abandoned by a register reset");
        read_reg(ADDR_PRETRIG, data);
        check_register_defaults();
        cycles(16 * 150);
        drain();

        // Register reset among the decisions of all carriers: each packet
        // must carry the old settings or the reset ones, never a mix
        configure_quiet(96, 150, 16'hFFFF, 60, random_pattern());
        begin
            int peak;
            peak = model.count[15] + 80;
            for (int c = 0; c < CARRIERS; c++)
                source.add_burst(c, peak, 0, 0);
            wait_count(0, peak + 2);
            cycles(rng.below(6));
            cfg_reset(3);
            cycles(16 * 200);
            drain();
            require(board.epoch_detections.size() > 0, "detections around a register reset");
        end
        $display("BENCH INFO %0d packets took the setting of a register reset", board.alternatives_taken);

        // Minimum length at random points of the traffic
        repeat (3) begin
            configure_quiet(rng.between(0, 120), rng.between(40, 200), 16'hFFFF, 60, random_pattern());
            plan_bursts(16'hFFFF, 70, 120, 220, 3);
            cycles(rng.between(16 * 100, 16 * 300));
            wait_safe_point();
            cfg_reset(3);
            check_register_defaults();
            cycles(16 * 250);
            drain();
        end
        require(board.packets_finished > 30, "packets finished across register resets");
    endtask

    // ========================================================================
    // resets: both resets at minimum length from a random state
    // ========================================================================

    task automatic random_traffic();
        bit [15:0] enables;
        enables = 16'(rng.word()) | 16'h0101;
        configure_quiet(rng.between(0, 120), rng.between(20, 300), enables, rng.between(56, 64), random_pattern());
        gap_per_mille = rng.below(8);
        rotation_error_per_mille = rng.below(6);
        ready_mode = READY_RANDOM;
        ready_per_mille = rng.between(600, 1000);
        plan_bursts(enables, 70, 80, 200, 4, 2);
    endtask

    task automatic test_resets();
        bit [31:0] data;
        watchdog_cycles = 100000;
        samples_on = 1;
        for (int round = 0; round < 5; round++) begin
            int kind;
            random_traffic();
            cycles(rng.between(16 * 80, 16 * 250));
            start_background();
            cycles(rng.below(40));
            kind = (round == 0) ? 0 : rng.below(3);
            if (kind == 0)
                both_resets(3, 3, rng.below(6));
            else if (kind == 1)
                core_reset(3, rng.below(2));
            else begin
                stop_background();
                wait_safe_point();
                start_background();
                cfg_reset(3);
            end
            cycles(rng.below(30));
            stop_background();
            wait_functional();
            if (kind != 1)
                check_register_defaults();
            read_counters();
            source.clear_plan();
        end
        random_traffic();
        cycles(16 * 600);
        gap_per_mille = 0;
        rotation_error_per_mille = 0;
        drain();
    endtask

    // ========================================================================
    // detector: largest of three, ties, hold-off, arming, pattern, products
    // ========================================================================

    task automatic test_detector();
        bdp_detection d;
        int mark [CARRIERS];
        int first [CARRIERS];
        int blocked [CARRIERS];
        int boundary_carrier [4] = '{6, 3, 10, 13};
        int burst_len;
        int last;
        int errors [$];
        bit [63:0] next_pattern;
        bit [1:0]  resp;
        bit        done;
        longint    response_edge;
        watchdog_cycles = 100000;

        configure(16, 80, 16'hFFCF, 64, random_pattern());
        write_reg(ADDR_THRESH + 12'(4 * 0), 48);
        write_reg(ADDR_THRESH + 12'(4 * 1), 48);
        for (int c = 12; c < 16; c++)
            write_reg(ADDR_THRESH + 12'(4 * c), 36);
        source.corner_per_mille = 0;
        samples_on = 1;
        for (int c = 0; c < CARRIERS; c++)
            mark[c] = 100 + rng.below(20);

        // Largest of three: the second metric wins, then a tie
        errors = '{};
        for (int e = 0; e < 3; e++)
            errors.push_back(mark[0] - 4 - 6 * e);
        source.add_chain(0, mark[0], 32, errors);
        source.add_chain(0, mark[0] + 1, 32, '{});
        source.add_chain(1, mark[1], 32, '{mark[1] - 10});
        source.add_chain(1, mark[1] + 1, 32, '{mark[1] - 21});
        // Hold-off: the second burst falls inside it
        source.add_burst(2, mark[2], 0, 0);
        source.add_burst(2, mark[2] + 70, 0, 0);
        source.add_burst(2, mark[2] + 160, 0, 0);
        // Corner products must still give a full metric
        source.corner_per_mille = 1000;
        for (int c = 8; c < 12; c++)
            for (int b = 0; b < 4; b++)
                source.add_burst(c, mark[c] + 90 * b, 0, 1);
        source.corner_per_mille = 0;

        // Carrier disabled during its peak search
        source.add_burst(7, mark[7], 0, 0);
        while (model.peak_state[7] != PEAK_SEARCH)
            @(negedge core_clk);
        cycles(10);
        axi_write(ADDR_CARRIER_EN, 32'hFF4F, 4'hF, resp, done);
        response_edge = model.now;
        require(model.peak_state[7] != PEAK_IDLE, "disable landed inside the peak search");
        cycles(16 * 3);
        d = find_detection(7, mark[7] - 2, mark[7] + 2);
        require(d != null && d.decision_edge >= response_edge - 2, "search completed after the disable");

        // Arming after an enable: first armed sample is the 64th enabled one
        pause_samples();
        write_reg(ADDR_CARRIER_EN, 32'hFF7F);
        first[4] = model.count[4];
        first[5] = model.count[5];
        source.add_burst(4, first[4] + 63, 0, 0);
        source.add_burst(5, first[5] + 62, 0, 0);
        resume_samples();
        wait_count(2, mark[2] + 170);
        wait_count(4, first[4] + 70);
        wait_count(5, first[5] + 70);
        d = find_detection(0, mark[0] - 2, mark[0] + 2);
        require(d != null && d.mark == d.trigger + 1, "second of three marks the burst");
        d = find_detection(1, mark[1] - 2, mark[1] + 2);
        require(d != null && d.mark == d.trigger && d.search[0] == d.search[1], "earliest of equal metrics");
        require(model.holdoff_blocked[2] > 0, "trigger held off");
        for (int k = 1; k < 5; k++)
            require(source.corners_used[k] > 0, $sformatf("corner product kind %0d", k));
        for (int c = 8; c < 12; c++)
            wait_count(c, mark[c] + 90 * 3 + 4);
        for (int c = 8; c < 12; c++)
            for (int b = 0; b < 4; b++)
                require(find_detection(c, mark[c] + 90 * b, mark[c] + 90 * b) != null,
                        $sformatf("full metric of corner products on carrier %0d", c));
        require(find_detection(2, mark[2] + 60, mark[2] + 80) == null, "no detection in the hold-off");
        require(find_detection(2, mark[2] + 150, mark[2] + 170) != null, "detection after the hold-off");
        require(find_detection(4, first[4] + 63, first[4] + 63) != null, "first armed sample detected");
        require(model.unarmed_blocked[5] > 0 && find_detection(5, first[5] + 60, first[5] + 64) == null,
                "unarmed sample ignored");
        for (int c = 12; c < 16; c++)
            require(model.count[c] < 150 || board.epoch_detections.size() > 0, "noise detections");

        // A new low word has no effect until the high word is written
        next_pattern = random_pattern();
        source.add_burst(6, model.count[6] + 70, 0, 0);
        mark[6] = model.count[6] + 70;
        wait_count(6, mark[6] - 30);
        write_reg(ADDR_UW_LO, next_pattern[31:0]);
        cycles(16 * 40);
        require(find_detection(6, mark[6] - 2, mark[6] + 2) != null, "old pattern active until UW_HI");
        pause_samples();
        write_reg(ADDR_UW_HI, next_pattern[63:32]);
        source.pattern = next_pattern;
        resume_samples();
        mark[6] = model.count[6] + 100;
        source.add_burst(6, mark[6], 0, 0);
        wait_count(6, mark[6] + 6);
        require(find_detection(6, mark[6] - 2, mark[6] + 2) != null, "new pattern after UW_HI");

        // Third of three: a pattern of one repeated symbol and a rising chain
        pause_samples();
        source.clear_plan();
        write_reg(ADDR_UW_LO, 0);
        write_reg(ADDR_UW_HI, 0);
        source.pattern = 0;
        write_reg(ADDR_THRESH + 12'(4 * 9), 60);
        for (int c = 12; c < 16; c++)
            write_reg(ADDR_THRESH + 12'(4 * c), 64);
        resume_samples();
        mark[9] = model.count[9] + 100;
        source.add_chain(9, mark[9] + 2, 37, '{mark[9] - 64, mark[9] - 62});
        cycles(16 * 120);
        d = find_detection(9, mark[9] - 2, mark[9] + 4);
        require(d != null && d.trigger == mark[9] && d.mark == mark[9] + 2, "third of three marks the burst");
        begin
            int noise_detections;
            noise_detections = 0;
            foreach (board.epoch_detections[i])
                if (board.epoch_detections[i].carrier >= 12)
                    noise_detections++;
            require(noise_detections >= 3, "detections on noise");
        end

        // Hold-off boundary: sample m+L is the last one held off, whether the
        // mark is the first or the second of the three metrics
        pause_samples();
        source.clear_plan();
        next_pattern = random_pattern();
        write_reg(ADDR_UW_LO, next_pattern[31:0]);
        write_reg(ADDR_UW_HI, next_pattern[63:32]);
        source.pattern = next_pattern;
        write_reg(ADDR_CARRIER_EN, 32'hFFFF);
        foreach (boundary_carrier[k])
            write_reg(ADDR_THRESH + 12'(4 * boundary_carrier[k]), (k < 2) ? 48 : 64);
        burst_len = int'(regs.burst_len);
        foreach (boundary_carrier[k]) begin
            int c;
            c = boundary_carrier[k];
            first[c] = model.count[c] + 100;
            if (k < 2) begin
                errors = '{};
                for (int e = 0; e < 3; e++)
                    errors.push_back(first[c] - 4 - 6 * e);
                source.add_chain(c, first[c], 32, errors);
                source.add_chain(c, first[c] + 1, 32, '{});
                mark[c] = first[c] + 1;
            end
            else begin
                source.add_burst(c, first[c], 0, 0);
                mark[c] = first[c];
            end
            source.add_burst(c, mark[c] + burst_len + k % 2, 0, 0);
            blocked[c] = model.holdoff_blocked[c];
        end
        resume_samples();
        foreach (boundary_carrier[k])
            wait_count(boundary_carrier[k], mark[boundary_carrier[k]] + burst_len + 8);
        foreach (boundary_carrier[k]) begin
            int c;
            int next_mark;
            c = boundary_carrier[k];
            next_mark = mark[c] + burst_len + k % 2;
            d = find_detection(c, mark[c], mark[c]);
            require(d != null && d.trigger == first[c], $sformatf("mark %0d of three on carrier %0d", (k < 2) ? 2 : 1, c));
            d = find_detection(c, next_mark, next_mark);
            if (k % 2 == 0)
                require(d == null && model.holdoff_blocked[c] > blocked[c],
                        $sformatf("sample m+L held off on carrier %0d", c));
            else
                require(d != null && d.trigger == next_mark, $sformatf("sample m+L+1 triggers on carrier %0d", c));
        end
        cycles(16 * 100);

        // Arming restarts when a carrier is disabled and enabled again with
        // none of its samples in between. Samples stop after carrier 15 or
        // 14, and that carrier stays enabled.
        while (model.expected_carrier != 15)
            @(negedge core_clk);
        pause_samples();
        last = (model.expected_carrier + CARRIERS - 1) % CARRIERS;
        for (int c = 0; c < CARRIERS; c++)
            require(model.arm[c] >= ARM_COUNT && model.peak_state[c] == PEAK_IDLE, $sformatf("carrier %0d armed", c));
        write_reg(ADDR_CARRIER_EN, 32'(1) << last);
        write_reg(ADDR_CARRIER_EN, 32'hFFFF);
        for (int c = 0; c < CARRIERS; c++) begin
            first[c] = model.count[c];
            blocked[c] = model.unarmed_blocked[c];
            if (c != last)
                source.add_burst(c, first[c] + ARM_COUNT - 2, 0, 0);
        end
        resume_samples();
        for (int c = 0; c < CARRIERS; c++)
            wait_count(c, first[c] + ARM_COUNT + 6);
        for (int c = 0; c < CARRIERS; c++)
            if (c != last)
                require(find_detection(c, first[c], first[c] + ARM_COUNT - 2) == null && model.unarmed_blocked[c] > blocked[c],
                        $sformatf("carrier %0d unarmed after a disable between its samples", c));
        drain();
    endtask

    // ========================================================================
    // xcheck: configured before samples, short traffic
    // ========================================================================

    task automatic test_xcheck();
        watchdog_cycles = 20000;
        configure(16, 64, 16'hFFFF, 64, random_pattern());
        ready_mode = READY_RANDOM;
        ready_per_mille = 900;
        samples_on = 1;
        plan_bursts(16'hFFFF, 70, 90, 100, 1);
        cycles(16 * 200);
    endtask

endmodule
