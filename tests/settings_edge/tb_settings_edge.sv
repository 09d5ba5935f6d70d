// ============================================================================
// tb_settings_edge.sv: BURST_LEN writes at each edge around a decision
// ============================================================================

`timescale 1ns / 1ps

module tb_settings_edge;

    import bdp_model_pkg::*;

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
    logic        m_axis_tready = 1;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tlast;
    // Wider than any context count; bits above T are masked.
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

    wire  [63:0] bist_rdata;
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
        .bist_en        (1'b0),
        .bist_sel       (3'd0),
        .bist_port_b    (1'b0),
        .bist_addr      (9'd0),
        .bist_wdata     (64'd0),
        .bist_bm        (64'd0),
        .bist_we        (1'b0),
        .bist_re        (1'b0),
        .bist_rdata     (bist_rdata),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Settings
    // ========================================================================

    localparam int        CARRIER       = 5;
    localparam int        BASE_LENGTH   = 3;
    localparam int        HIGH_LENGTH   = 12;
    localparam bit [31:0] SAMPLE_WORD   = 32'h03E8_03E8;
    localparam bit [47:0] TIMER_START   = 48'h0000_1000_0000;
    localparam longint    WATCHDOG      = 40000;

    // A write started at the falling edge after a core edge that is not a
    // cfg_clk edge is taken by the port seven core edges later.
    localparam int        WRITE_LEAD    = 7;

    real    period_ns = 8.695;
    longint now = 0;
    int     errors = 0;
    int     mismatches = 0;
    int     num_contexts = 0;
    bit [7:0] tid_mask = 8'hFF;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("SETTINGS EDGE ERROR at core edge %0d: %s", now, message);
    endfunction

    // ========================================================================
    // Clocks: cfg_clk rises on every second core_clk rising edge
    // ========================================================================

    bit cfg_edge_now = 0;
    bit cfg_phase = 0;
    int cfg_parity = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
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
    // Samples and timer, driven at the falling edge of core_clk
    // ========================================================================

    bit     samples_on = 0;
    bit     gap_request = 0;
    bit     timer_request = 0;
    longint timer_edge = -1;
    int     next_carrier = 0;
    int     sample_count = 0;
    longint sample_edge [int];
    int     sample_at_edge [longint];

    // Carrier 5 holds I = Q = 1000, so that every differential product is
    // real and positive and every armed sample reaches metric 64. The other
    // carriers carry words that must never appear in its packets.
    always @(negedge core_clk) begin
        tmr_load = 0;
        if (timer_request) begin
            tmr_load = 1;
            tmr_value = TIMER_START;
            timer_edge = now + 1;
            timer_request = 0;
        end

        smp_valid = 0;
        if (samples_on && gap_request) begin
            gap_request = 0;
        end
        else if (samples_on) begin
            smp_valid = 1;
            smp_carrier = 4'(next_carrier);
            if (next_carrier == CARRIER) begin
                {smp_i, smp_q} = SAMPLE_WORD;
                sample_edge[sample_count] = now + 1;
                sample_at_edge[now + 1] = sample_count;
                sample_count++;
            end
            else begin
                smp_i = 16'(100 * next_carrier);
                smp_q = 16'(-100 * next_carrier);
            end
            next_carrier = (next_carrier + 1) % CARRIERS;
        end
    end

    // Edge of a carrier sample, counted on from the last one while the
    // samples run without gaps
    function automatic longint presented_at(int number);
        int last;
        if (sample_edge.exists(number))
            return sample_edge[number];
        last = sample_count - 1;
        return sample_edge[last] + longint'(CARRIERS) * (number - last);
    endfunction

    // ========================================================================
    // Stream, at the rising edge of core_clk
    // ========================================================================

    typedef struct {
        int     mark;
        int     length;
        longint presented;
    } packet_t;

    typedef struct {
        longint taken;
        longint response;
        int     old_value;
        int     new_value;
    } write_t;

    bit        stream_on = 0;
    packet_t   packets [int];
    write_t    writes [$];
    int        latest = -1;
    int        open_packets = 0;
    int        pairs_checked = 0;
    int        outcomes [2][2][2];

    int        tid_words [256];
    bit [31:0] tid_header [256][4];
    bit [31:0] tid_crc [256];
    int        tid_samples [256];
    bit        tid_trailer [256];

    always @(posedge core_clk) begin
        now++;
        if (cfg_edge_now)
            cfg_parity = int'(now % 2);
        if (stream_on) begin
            if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tid & tid_mask}))
                fail($sformatf("stream control unknown: tvalid %b tlast %b tid %b", m_axis_tvalid, m_axis_tlast, m_axis_tid));
            else if (m_axis_tvalid && m_axis_tready)
                stream_word(int'(m_axis_tid & tid_mask), m_axis_tdata, m_axis_tlast);
        end
        if (now > WATCHDOG) begin
            $display("SETTINGS EDGE FAIL: watchdog after %0d core edges", now);
            $finish;
        end
    end

    function automatic int mark_of(bit [47:0] stamp);
        bit [47:0] offset;
        longint    presented;
        offset = stamp - TIMER_START;
        presented = timer_edge + longint'(offset);
        if (timer_edge < 0 || !sample_at_edge.exists(presented))
            return -1;
        return sample_at_edge[presented];
    endfunction

    // Every metric of the carrier is equal, so t = m, and the hold-off
    // through sample max(t + 2, m + L) puts the next mark at m + max(3, L + 1).
    function automatic int spacing(int length);
        return (length + 1 > 3) ? length + 1 : 3;
    endfunction

    function automatic void check_pair(int sequence_number);
        packet_t p;
        packet_t next;
        p = packets[sequence_number];
        next = packets[sequence_number + 1];
        pairs_checked++;
        if (next.mark - p.mark != spacing(p.length)) begin
            mismatches++;
            fail($sformatf("carrier %0d sequence %0d mark %0d: window length L' %0d does not match the hold-off, next mark m+%0d, expected m+%0d",
                           CARRIER, sequence_number, p.mark, p.length, next.mark - p.mark, spacing(p.length)));
        end
    endfunction

    // A decision comes at most 9 edges after its sample m + 2 was presented,
    // and a write is in effect from its response, so only a decision whose
    // sample m + 2 lies between the two may take either value.
    function automatic void check_length(int sequence_number);
        packet_t p;
        int      settled;
        int      other;
        bit      either;
        p = packets[sequence_number];
        settled = BASE_LENGTH;
        other = BASE_LENGTH;
        either = 0;
        foreach (writes[k]) begin
            if (writes[k].response < p.presented)
                settled = writes[k].new_value;
            else if (writes[k].taken <= p.presented + DECISION_LATENCY) begin
                either = 1;
                other = writes[k].new_value;
            end
        end
        if (p.length != settled && !(either && p.length == other))
            fail($sformatf("carrier %0d sequence %0d mark %0d: window length L' %0d, expected %0d%s",
                           CARRIER, sequence_number, p.mark, p.length, settled,
                           either ? $sformatf(" or %0d", other) : ""));
    endfunction

    function automatic void header_done(int tid);
        bit [31:0] h0;
        bit [47:0] stamp;
        int        sequence_number;
        packet_t   p;
        h0 = tid_header[tid][0];
        if (h0[31:28] != 4'hA || int'(h0[27:24]) != CARRIER || h0[23:16] != 0)
            fail($sformatf("TID %0d: H0 %08h, expected carrier %0d with no cut or estimate flag", tid, h0, CARRIER));
        if (tid_header[tid][2][15:0] != 16'd64 || tid_header[tid][3][31:16] != 0)
            fail($sformatf("TID %0d: H2 %08h H3 %08h, expected metric 64", tid, tid_header[tid][2], tid_header[tid][3]));
        stamp = {tid_header[tid][2][31:16], tid_header[tid][1]};
        p.mark = mark_of(stamp);
        p.length = int'(tid_header[tid][3][15:0]);
        if (p.mark < 0) begin
            fail($sformatf("TID %0d: header stamp %012h is no sample of carrier %0d", tid, stamp, CARRIER));
            return;
        end
        p.presented = presented_at(p.mark + 2);
        sequence_number = int'(h0[15:0]);
        if (packets.exists(sequence_number))
            fail($sformatf("TID %0d: second packet with sequence %0d", tid, sequence_number));
        packets[sequence_number] = p;
        if (sequence_number > latest)
            latest = sequence_number;
        if (packets.exists(sequence_number - 1))
            check_pair(sequence_number - 1);
        if (packets.exists(sequence_number + 1))
            check_pair(sequence_number);
    endfunction

    function automatic void stream_word(int tid, bit [31:0] data, bit last);
        int word;
        if (num_contexts > 0 && tid >= num_contexts) begin
            fail($sformatf("TID %0d beyond %0d contexts", tid, num_contexts));
            return;
        end
        word = tid_words[tid];
        if (word == 0) begin
            tid_crc[tid] = CRC_INIT;
            tid_samples[tid] = 0;
            tid_trailer[tid] = 0;
            open_packets++;
        end

        // CRC word
        if (tid_trailer[tid]) begin
            if (!last || data != crc32_final(tid_crc[tid]))
                fail($sformatf("TID %0d: CRC word %08h with TLAST %0d, expected %08h with TLAST",
                               tid, data, last, crc32_final(tid_crc[tid])));
            tid_words[tid] = 0;
            open_packets--;
            return;
        end
        if (last)
            fail($sformatf("TID %0d: TLAST on word %0d", tid, word));
        tid_crc[tid] = crc32_word(tid_crc[tid], data);
        tid_words[tid] = word + 1;

        // Header
        if (word < 4) begin
            tid_header[tid][word] = data;
            if (word == 3)
                header_done(tid);
            return;
        end

        // Samples, then the trailer with the count
        if (tid_samples[tid] < int'(tid_header[tid][3][15:0])) begin
            if (data != SAMPLE_WORD)
                fail($sformatf("TID %0d: sample word %0d is %08h, expected %08h", tid, tid_samples[tid], data, SAMPLE_WORD));
            tid_samples[tid]++;
        end
        else begin
            if (data != {16'd0, 16'(tid_samples[tid])})
                fail($sformatf("TID %0d: trailer %08h after %0d samples", tid, data, tid_samples[tid]));
            tid_trailer[tid] = 1;
        end
    endfunction

    // ========================================================================
    // Register port
    // ========================================================================

    // Starts at the falling edge after the next cfg_clk edge and returns at
    // the falling edge after the response.
    task automatic write_register(input bit [11:0] addr, input bit [31:0] data,
                                  output longint taken, output longint response);
        bit address_taken;
        bit data_taken;
        bit answered;
        taken = -1;
        response = -1;
        @(posedge cfg_clk);
        @(negedge core_clk);
        s_axil_awaddr = addr;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        s_axil_bready = 1;
        for (int cycle = 0; cycle < 100 && response < 0; cycle++) begin
            @(posedge cfg_clk);
            address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
            data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
            answered = s_axil_bvalid === 1'b1 && taken >= 0;
            @(negedge core_clk);
            if (address_taken != data_taken)
                fail($sformatf("write %03h: address taken %0d, data taken %0d", addr, address_taken, data_taken));
            if (address_taken) begin
                taken = now;
                s_axil_awvalid = 0;
                s_axil_wvalid = 0;
            end
            if (answered) begin
                response = now;
                if (s_axil_bresp !== RESP_OKAY)
                    fail($sformatf("write %03h: response %b", addr, s_axil_bresp));
            end
        end
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        if (response < 0)
            fail($sformatf("write %03h: no response", addr));
    endtask

    task automatic write_setting(input bit [11:0] addr, input bit [31:0] data);
        longint taken;
        longint response;
        write_register(addr, data, taken, response);
    endtask

    task automatic read_register(input bit [11:0] addr, output bit [31:0] data);
        bit taken;
        bit answered;
        data = 0;
        @(posedge cfg_clk);
        @(negedge core_clk);
        s_axil_araddr = addr;
        s_axil_arvalid = 1;
        s_axil_rready = 1;
        answered = 0;
        for (int cycle = 0; cycle < 100 && !answered; cycle++) begin
            @(posedge cfg_clk);
            taken = s_axil_arvalid && s_axil_arready === 1'b1;
            answered = s_axil_rvalid === 1'b1 && !s_axil_arvalid;
            data = s_axil_rdata;
            @(negedge core_clk);
            if (taken)
                s_axil_arvalid = 0;
        end
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        if (!answered)
            fail($sformatf("read %03h: no data", addr));
    endtask

    task automatic cycles(int count);
        repeat (count)
            @(negedge core_clk);
    endtask

    // ========================================================================
    // Sweep
    // ========================================================================

    typedef struct {
        int     pass;
        int     old_value;
        int     new_value;
        longint offset;
        int     length;
        int     next_spacing;
    } step_t;

    step_t steps [$];

    // Writes BURST_LEN so that it is taken offset edges after sample m + 2
    // of the carrier's next detection is presented, moved to the next
    // cfg_clk edge, and waits for the header of the detection after it.
    task automatic sweep_step(int value, int offset, int pass);
        packet_t base;
        packet_t p;
        packet_t next;
        int      target;
        int      mark;
        int      waited;
        longint  planned;
        write_t  entry;
        step_t   step;

        target = latest + 1;
        base = packets[latest];
        mark = base.mark + spacing(base.length);
        planned = presented_at(mark + 2) + offset;
        if (int'(planned % 2) != cfg_parity)
            planned++;
        if (planned - WRITE_LEAD <= now) begin
            fail($sformatf("BURST_LEN write for edge %0d planned too late", planned));
            return;
        end

        while (now < planned - WRITE_LEAD)
            @(negedge core_clk);
        entry.old_value = writes.size() > 0 ? writes[$].new_value : BASE_LENGTH;
        entry.new_value = value;
        write_register(ADDR_BURST_LEN, value, entry.taken, entry.response);
        writes.push_back(entry);
        if (entry.taken != planned)
            fail($sformatf("BURST_LEN write taken at edge %0d, planned for edge %0d", entry.taken, planned));

        // The next detection settles the outcome
        waited = 0;
        while (!packets.exists(target + 1) && waited < CARRIERS * 40) begin
            @(negedge core_clk);
            waited++;
        end
        if (!packets.exists(target) || !packets.exists(target + 1)) begin
            fail($sformatf("no packets with sequence %0d and %0d after the BURST_LEN write", target, target + 1));
            return;
        end
        p = packets[target];
        next = packets[target + 1];
        step.pass = pass;
        step.old_value = entry.old_value;
        step.new_value = value;
        step.offset = entry.taken - p.presented;
        step.length = p.length;
        step.next_spacing = next.mark - p.mark;
        steps.push_back(step);
        outcomes[pass][value < entry.old_value][p.length == value]++;
    endtask

    // One line a write edge W against the edge E of sample m + 2
    function automatic void print_table();
        longint low;
        longint high;
        low = steps[0].offset;
        high = steps[0].offset;
        foreach (steps[s]) begin
            if (steps[s].offset < low)
                low = steps[s].offset;
            if (steps[s].offset > high)
                high = steps[s].offset;
        end
        $display("SETTINGS EDGE TABLE   W-E  pass  %4d->%0d L'  next  %4d->%0d L'  next", BASE_LENGTH, HIGH_LENGTH,
                 HIGH_LENGTH, BASE_LENGTH);
        for (longint d = low; d <= high; d++) begin
            string cells [2];
            int    pass;
            bit    found;
            bit    wrong;
            cells = '{"          -      -", "          -      -"};
            pass = -1;
            found = 0;
            wrong = 0;
            foreach (steps[s]) begin
                if (steps[s].offset != d)
                    continue;
                found = 1;
                pass = steps[s].pass;
                cells[steps[s].new_value < steps[s].old_value] = $sformatf("%11d  %5s", steps[s].length,
                                                                            $sformatf("m+%0d", steps[s].next_spacing));
                if (steps[s].next_spacing != spacing(steps[s].length))
                    wrong = 1;
            end
            if (found)
                $display("SETTINGS EDGE TABLE  %4d  %4d  %s  %s%s", d, pass, cells[0], cells[1],
                         wrong ? "  mismatch" : "");
        end
    endfunction

    // ========================================================================
    // Test
    // ========================================================================

    initial begin
        bit [31:0] config_word;
        int        first_sequence;
        int        waited;

        // Both resets, then the context count
        #1;
        cycles(8);
        core_rst_n = 1;
        cfg_rst_n = 1;
        cycles(8);
        read_register(ADDR_CONFIG, config_word);
        num_contexts = int'(config_word[7:0]);
        tid_mask = 8'((1 << $clog2(num_contexts)) - 1);
        if (num_contexts < 12 || num_contexts > 24)
            fail($sformatf("CONFIG %08h: context count %0d", config_word, num_contexts));
        $display("SETTINGS EDGE INFO contexts %0d, period %.3f ns", num_contexts, period_ns);

        // One carrier, every armed sample triggers
        write_setting(ADDR_PRETRIG, 0);
        write_setting(ADDR_BURST_LEN, BASE_LENGTH);
        write_setting(ADDR_THRESH + 12'(4 * CARRIER), 0);
        write_setting(ADDR_CARRIER_EN, 32'(1) << CARRIER);
        stream_on = 1;
        timer_request = 1;
        cycles(2);
        samples_on = 1;
        while (latest < 1 && now < timer_edge + CARRIERS * 200)
            @(negedge core_clk);
        if (latest < 1) begin
            fail("fewer than two packets after arming");
        end
        else begin
            void'(packets.first(first_sequence));
            if (first_sequence != 0 || packets[first_sequence].mark != ARM_COUNT + 1)
                fail($sformatf("first detection sequence %0d mark %0d, expected sequence 0 mark %0d",
                               first_sequence, packets[first_sequence].mark, ARM_COUNT + 1));

            // Each cfg_clk edge from 11 before to 12 after sample m + 2, up
            // and down. A valid gap between the passes moves the samples by
            // one core_clk edge against cfg_clk.
            for (int pass = 0; pass < 2; pass++) begin
                for (int offset = -11; offset <= 12; offset += 2) begin
                    sweep_step(HIGH_LENGTH, offset + pass, pass);
                    sweep_step(BASE_LENGTH, offset + pass, pass);
                end
                gap_request = 1;
                cycles(20);
            end
        end

        // Last packets out
        write_setting(ADDR_CARRIER_EN, 0);
        cycles(CARRIERS * 20);
        waited = 0;
        while ((open_packets > 0 || m_axis_tvalid === 1'b1) && waited < 2000) begin
            @(negedge core_clk);
            waited++;
        end
        if (open_packets > 0)
            fail($sformatf("%0d packets not finished", open_packets));
        cycles(100);

        // Lengths against the write edges, sequence without gaps
        foreach (packets[k]) begin
            check_length(k);
            if (k < latest && !packets.exists(k + 1))
                fail($sformatf("no packet with sequence %0d", k + 1));
        end
        for (int pass = 0; pass < 2; pass++)
            for (int lower = 0; lower < 2; lower++) begin
                if (outcomes[pass][lower][0] == 0)
                    fail($sformatf("case not reached: pass %0d, %s write, a detection keeps the old value",
                                   pass, lower ? "lowering" : "raising"));
                if (outcomes[pass][lower][1] == 0)
                    fail($sformatf("case not reached: pass %0d, %s write, a detection takes the new value",
                                   pass, lower ? "lowering" : "raising"));
            end
        if (steps.size() > 0)
            print_table();

        // Verdict
        if (errors == 0 && steps.size() == 48)
            $display("SETTINGS EDGE PASS: %0d packets, %0d pairs of window length and hold-off, %0d BURST_LEN writes, both outcomes in each pass and direction",
                     packets.num(), pairs_checked, writes.size());
        else
            $display("SETTINGS EDGE FAIL: %0d errors, %0d window lengths that do not match the hold-off, %0d of 48 writes judged",
                     errors, mismatches, steps.size());
        $finish;
    end

endmodule
