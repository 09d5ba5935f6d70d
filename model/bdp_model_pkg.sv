// ============================================================================
// bdp_model_pkg.sv: port-level reference model of Rooibos-BDP
// ============================================================================

package bdp_model_pkg;

    // ========================================================================
    // Sizes and register map
    // ========================================================================

    localparam int CARRIERS        = 16;
    localparam int RING_WORDS      = 128;
    localparam int SAMPLE_RECORD   = 8192;
    localparam int RUN_LENGTH_MAX  = 4095;
    localparam int PRETRIG_MAX     = 117;
    localparam int ARM_COUNT       = 64;
    localparam int DECISION_LATENCY = 9;

    localparam bit [31:0] ID_VALUE = 32'h4244_5001;

    localparam bit [11:0] ADDR_ID         = 12'h000;
    localparam bit [11:0] ADDR_CONFIG     = 12'h004;
    localparam bit [11:0] ADDR_STATUS     = 12'h008;
    localparam bit [11:0] ADDR_UW_LO      = 12'h010;
    localparam bit [11:0] ADDR_UW_HI      = 12'h014;
    localparam bit [11:0] ADDR_PRETRIG    = 12'h018;
    localparam bit [11:0] ADDR_BURST_LEN  = 12'h01C;
    localparam bit [11:0] ADDR_CARRIER_EN = 12'h020;
    localparam bit [11:0] ADDR_THRESH     = 12'h040;
    localparam bit [11:0] ADDR_COUNTER    = 12'h100;
    localparam bit [11:0] ADDR_CNT_CLEAR  = 12'h120;

    localparam int CNT_DETECT   = 0;
    localparam int CNT_DROP     = 1;
    localparam int CNT_ROTATION = 2;
    localparam int CNT_PACKET   = 3;
    localparam int CNT_TRUNC    = 4;
    localparam int COUNTERS     = 5;

    localparam bit [1:0] RESP_OKAY   = 2'b00;
    localparam bit [1:0] RESP_SLVERR = 2'b10;

    // Latest edge, after the edge at which the model logs an event, at which
    // the counter can show it. The specification fixes the event, not the
    // pipeline behind it, so reads during traffic are checked against a range.
    localparam int COUNT_LATENCY [COUNTERS] = '{16, 16, 8, 4, 4};

    // ========================================================================
    // CRC-32 (IEEE 802.3, reflected, as zlib's crc32)
    // ========================================================================

    localparam bit [31:0] CRC_INIT = 32'hFFFF_FFFF;

    function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
        crc = crc ^ {24'd0, data};
        for (int b = 0; b < 8; b++)
            crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        return crc;
    endfunction

    // Bytes are taken tdata[7:0] first.
    function automatic bit [31:0] crc32_word(bit [31:0] crc, bit [31:0] word);
        for (int b = 0; b < 4; b++)
            crc = crc32_byte(crc, word[8*b +: 8]);
        return crc;
    endfunction

    function automatic bit [31:0] crc32_final(bit [31:0] crc);
        return ~crc;
    endfunction

    // ========================================================================
    // Detector arithmetic
    // ========================================================================

    // Sign pair of x(n) * conj(x(n-2)), computed exactly; zero is positive.
    function automatic bit [1:0] differential_sign(shortint i_now, shortint q_now,
                                                  shortint i_old, shortint q_old);
        longint re;
        longint im;
        re = longint'(i_now) * longint'(i_old) + longint'(q_now) * longint'(q_old);
        im = longint'(q_now) * longint'(i_old) - longint'(i_now) * longint'(q_old);
        return {im < 0, re < 0};
    endfunction

    // Slot bits [2k+1:2k] hold the symbol compared with pattern symbol k.
    function automatic int correlation_metric(bit [63:0] slot, bit [63:0] pattern);
        int cr;
        int ci;
        cr = 0;
        ci = 0;
        for (int k = 0; k < 32; k++) begin
            cr += (slot[2*k]   == pattern[2*k])   ? 1 : -1;
            cr += (slot[2*k+1] == pattern[2*k+1]) ? 1 : -1;
            ci += (slot[2*k+1] == pattern[2*k])   ? 1 : -1;
            ci -= (slot[2*k]   == pattern[2*k+1]) ? 1 : -1;
        end
        return (cr < 0 ? -cr : cr) + (ci < 0 ? -ci : ci);
    endfunction

    // ========================================================================
    // Accepted sample
    // ========================================================================

    typedef struct {
        int         number;
        shortint    i;
        shortint    q;
        bit [47:0]  timestamp;
        bit         timestamp_known;
        int         run_length;
        longint     presented;
        int         metric;
    } sample_t;

    // ========================================================================
    // Detection and its packet
    // ========================================================================

    class bdp_detection;
        int         epoch;
        int         carrier;
        bit [15:0]  sequence_number;
        int         trigger;
        int         mark;
        int         metric;
        int         search [3];
        int         pretrig;
        int         burst_len;
        int         first;
        int         length;
        bit         cut;
        bit         estimated;
        bit [47:0]  timestamp;
        bit         timestamp_known;
        longint     decision_edge;
        bdp_detection alternative;

        // Filled in by the bench as the packet is seen on the stream
        bit         started;
        bit         finished;
        bit         truncated;
        int         sent;
        int         tid;
        longint     first_word_edge;
        longint     crc_edge;

        function new();
            started  = 0;
            finished = 0;
            truncated = 0;
            sent = 0;
            tid = -1;
            alternative = null;
            first_word_edge = -1;
            crc_edge = -1;
        endfunction

        function bit [31:0] header_word(int index);
            case (index)
                0: return {4'hA, carrier[3:0], 6'd0, cut, estimated, sequence_number};
                1: return timestamp[31:0];
                2: return {timestamp[47:32], 9'd0, metric[6:0]};
                default: return {16'd0, length[15:0]};
            endcase
        endfunction

        function bit [31:0] trailer_word(bit truncation, int count);
            return {truncation, 15'd0, count[15:0]};
        endfunction

        function string describe();
            return $sformatf("carrier %0d seq %0d mark %0d (trigger %0d) metric %0d first %0d length %0d cut %0d est %0d",
                             carrier, sequence_number, mark, trigger, metric, first, length, cut, estimated);
        endfunction
    endclass

    // ========================================================================
    // Event counters
    // ========================================================================

    typedef struct {
        int     counter;
        longint at_edge;
    } counted_event_t;

    class bdp_counter_model;
        counted_event_t events [$];
        longint         clear_low [COUNTERS];
        longint         clear_high [COUNTERS];

        function new();
            for (int c = 0; c < COUNTERS; c++) begin
                clear_low[c]  = -1000;
                clear_high[c] = -1000;
            end
        endfunction

        function void count_event(int counter, longint at_edge);
            counted_event_t e;
            e.counter = counter;
            e.at_edge = at_edge;
            events.push_back(e);
        endfunction

        // The clear acts at one core edge between low and high. Events that
        // can no longer count are dropped.
        function void clear(bit [4:0] mask, longint low, longint high);
            counted_event_t kept [$];
            for (int e = 0; e < events.size(); e++)
                if (!mask[events[e].counter] || events[e].at_edge + COUNT_LATENCY[events[e].counter] > low)
                    kept.push_back(events[e]);
            events = kept;
            for (int c = 0; c < COUNTERS; c++)
                if (mask[c]) begin
                    clear_low[c]  = low;
                    clear_high[c] = high;
                end
        endfunction

        // Value range for a read that samples the counter between two edges.
        function void read_range(int counter, longint first_edge, longint last_edge,
                                 output longint low, output longint high);
            low  = 0;
            high = 0;
            for (int e = 0; e < events.size(); e++) begin
                longint at;
                if (events[e].counter != counter)
                    continue;
                at = events[e].at_edge;
                if (at > clear_high[counter] && at + COUNT_LATENCY[counter] < first_edge)
                    low++;
                if (at + COUNT_LATENCY[counter] > clear_low[counter] && at <= last_edge)
                    high++;
            end
            low  = low  & 64'hFFFF_FFFF;
            high = high & 64'hFFFF_FFFF;
        endfunction

        // A core reset flushes every event, counted or still in flight.
        function void reset(longint now);
            events.delete();
            for (int c = 0; c < COUNTERS; c++) begin
                clear_low[c]  = now;
                clear_high[c] = now;
            end
        endfunction
    endclass

    // ========================================================================
    // Register file
    // ========================================================================

    class bdp_register_model;
        bit [31:0] uw_lo;
        bit [31:0] uw_hi;
        bit [63:0] uw_active;
        bit [6:0]  pretrig;
        bit [11:0] burst_len;
        bit [15:0] carrier_en;
        bit [6:0]  thresh [CARRIERS];
        int        num_contexts;

        function new(int contexts);
            num_contexts = contexts;
            reset();
        endfunction

        function void reset();
            uw_lo      = 0;
            uw_hi      = 0;
            uw_active  = 0;
            pretrig    = 0;
            burst_len  = 64;
            carrier_en = 0;
            foreach (thresh[c])
                thresh[c] = 64;
        endfunction

        static function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
            bit [31:0] result;
            result = old_value;
            for (int b = 0; b < 4; b++)
                if (strobe[b])
                    result[8*b +: 8] = data[8*b +: 8];
            return result;
        endfunction

        static function bit is_counter(bit [11:0] addr);
            bit [11:0] word;
            word = {addr[11:2], 2'b00};
            return word >= ADDR_COUNTER && word <= ADDR_COUNTER + 12'h010;
        endfunction

        static function bit is_core_side(bit [11:0] addr);
            return is_counter(addr) || {addr[11:2], 2'b00} == ADDR_CNT_CLEAR;
        endfunction

        static function int counter_index(bit [11:0] addr);
            return int'(addr[4:2]);
        endfunction

        static function bit is_used(bit [11:0] addr);
            bit [11:0] word;
            word = {addr[11:2], 2'b00};
            case (word)
                ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_UW_LO, ADDR_UW_HI, ADDR_PRETRIG,
                ADDR_BURST_LEN, ADDR_CARRIER_EN, ADDR_CNT_CLEAR: return 1;
                default: return (word >= ADDR_THRESH && word < ADDR_THRESH + 12'h040) || is_counter(word);
            endcase
        endfunction

        // Returns the response; clear_mask gives the counters a clear names.
        function bit [1:0] write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe,
                                 bit core_blocked, output bit [4:0] clear_mask);
            bit [11:0] word;
            bit [31:0] merged;
            word = {addr[11:2], 2'b00};
            clear_mask = 0;
            if (!is_used(word))
                return RESP_SLVERR;
            if (is_core_side(word) && core_blocked)
                return RESP_SLVERR;
            case (word)
                ADDR_UW_LO: uw_lo = merge(uw_lo, data, strobe);
                ADDR_UW_HI: begin
                    uw_hi = merge(uw_hi, data, strobe);
                    uw_active = {uw_hi, uw_lo};
                end
                ADDR_PRETRIG: begin
                    merged = merge({25'd0, pretrig}, data, strobe);
                    pretrig = (merged[6:0] > PRETRIG_MAX) ? 7'(PRETRIG_MAX) : merged[6:0];
                end
                ADDR_BURST_LEN: begin
                    merged = merge({20'd0, burst_len}, data, strobe);
                    burst_len = (merged[11:0] == 0) ? 12'd1 : merged[11:0];
                end
                ADDR_CARRIER_EN: begin
                    merged = merge({16'd0, carrier_en}, data, strobe);
                    carrier_en = merged[15:0];
                end
                ADDR_CNT_CLEAR: begin
                    if (strobe[0])
                        clear_mask = data[4:0];
                end
                default: begin
                    if (word >= ADDR_THRESH && word < ADDR_THRESH + 12'h040) begin
                        merged = merge({25'd0, thresh[word[5:2]]}, data, strobe);
                        thresh[word[5:2]] = merged[6:0];
                    end
                end
            endcase
            return RESP_OKAY;
        endfunction

        // Read of a register that is not core-side; counters are ranged by the caller.
        function bit [31:0] read_value(bit [11:0] addr, bit [1:0] status_bits);
            bit [11:0] word;
            word = {addr[11:2], 2'b00};
            case (word)
                ADDR_ID:         return ID_VALUE;
                ADDR_CONFIG:     return {8'd0, 8'(RING_WORDS), 8'(CARRIERS), 8'(num_contexts)};
                ADDR_STATUS:     return {30'd0, status_bits};
                ADDR_UW_LO:      return uw_lo;
                ADDR_UW_HI:      return uw_hi;
                ADDR_PRETRIG:    return {25'd0, pretrig};
                ADDR_BURST_LEN:  return {20'd0, burst_len};
                ADDR_CARRIER_EN: return {16'd0, carrier_en};
                default: begin
                    if (word >= ADDR_THRESH && word < ADDR_THRESH + 12'h040)
                        return {25'd0, thresh[word[5:2]]};
                    return 0;
                end
            endcase
        endfunction
    endclass

    // ========================================================================
    // Memory test contents
    // ========================================================================

    class bdp_memory_model;
        bit [31:0] ring [4][512];
        bit [31:0] ring_known [4][512];
        bit [63:0] history [2][64];
        bit [63:0] history_known [2][64];

        function new();
            forget();
        endfunction

        // Functional operation overwrites the macros, so nothing is known after it.
        function void forget();
            for (int r = 0; r < 4; r++)
                for (int a = 0; a < 512; a++) begin
                    ring[r][a] = 0;
                    ring_known[r][a] = 0;
                end
            for (int h = 0; h < 2; h++)
                for (int a = 0; a < 64; a++) begin
                    history[h][a] = 0;
                    history_known[h][a] = 0;
                end
        endfunction

        // One access; returns the expected read data and which of its bits are known.
        function void access(bit [2:0] select, bit [8:0] addr, bit [63:0] wdata, bit [63:0] mask,
                             bit write_enable, bit read_enable,
                             output bit [63:0] rdata, output bit [63:0] known);
            rdata = 0;
            known = {64{1'b1}};
            if (select < 4) begin
                if (write_enable) begin
                    ring[select][addr] = (ring[select][addr] & ~mask[31:0]) | (wdata[31:0] & mask[31:0]);
                    ring_known[select][addr] |= mask[31:0];
                end
                if (read_enable) begin
                    rdata = {32'd0, ring[select][addr]};
                    known = {32'hFFFF_FFFF, ring_known[select][addr]};
                end
            end
            else if (select < 6) begin
                if (write_enable) begin
                    history[select - 4][addr[5:0]] = (history[select - 4][addr[5:0]] & ~mask) | (wdata & mask);
                    history_known[select - 4][addr[5:0]] |= mask;
                end
                if (read_enable) begin
                    rdata = history[select - 4][addr[5:0]];
                    known = history_known[select - 4][addr[5:0]];
                end
            end
        endfunction
    endclass

    // ========================================================================
    // Core: ingress, time, detector, windows
    // ========================================================================

    localparam int PEAK_IDLE    = 0;
    localparam int PEAK_SEARCH  = 1;
    localparam int PEAK_HOLDOFF = 2;

    class bdp_core_model;
        bdp_register_model regs;
        bdp_counter_model  counters;

        // Reset and memory test state
        bit      reset_stage1;
        bit      reset_stage2;
        int      port_samples;
        bit      reset_seen;
        bit      bist_registered;
        bit      held;
        bit      held_before;
        bit      held_by_reset;
        bit      held_by_bist;
        longint  now;
        int      epoch;

        // Ingress and time
        bit        expect_any;
        int        expected_carrier;
        bit [47:0] timestamp;
        bit        timestamp_known;
        int        run_length;
        bit        accepted_now;

        // Per carrier
        int        count [CARRIERS];
        sample_t   history [CARRIERS][SAMPLE_RECORD];
        bit [63:0] slot [CARRIERS][2];
        int        arm [CARRIERS];
        int        peak_state [CARRIERS];
        int        search_trigger [CARRIERS];
        int        search_metric [CARRIERS][3];
        int        holdoff_until [CARRIERS];
        bit [15:0] sequence_number [CARRIERS];

        // Decisions made at the last edge, and those still open to a late setting
        bdp_detection detections [$];
        bdp_detection recent [$];
        int           detection_total;

        // Coverage of the trigger rules
        int           holdoff_blocked [CARRIERS];
        int           unarmed_blocked [CARRIERS];

        function new(bdp_register_model register_model, bdp_counter_model counter_model);
            regs = register_model;
            counters = counter_model;
            reset_stage1 = 0;
            reset_stage2 = 0;
            port_samples = 0;
            reset_seen = 0;
            bist_registered = 0;
            held = 1;
            held_before = 1;
            held_by_reset = 1;
            held_by_bist = 0;
            now = 0;
            epoch = 0;
            detection_total = 0;
            for (int c = 0; c < CARRIERS; c++) begin
                holdoff_blocked[c] = 0;
                unarmed_blocked[c] = 0;
            end
            clear_core();
        endfunction

        function void clear_core();
            expect_any = 1;
            expected_carrier = 0;
            recent.delete();
            timestamp = 0;
            timestamp_known = 0;
            run_length = 0;
            accepted_now = 0;
            for (int c = 0; c < CARRIERS; c++) begin
                count[c] = 0;
                slot[c][0] = 0;
                slot[c][1] = 0;
                arm[c] = 0;
                peak_state[c] = PEAK_IDLE;
                search_trigger[c] = 0;
                holdoff_until[c] = 0;
                sequence_number[c] = 0;
            end
        endfunction

        function sample_t sample_of(int carrier, int number);
            return history[carrier][number % SAMPLE_RECORD];
        endfunction

        function bit sample_held(int carrier, int number);
            return number >= 0 && number < count[carrier] && count[carrier] - number <= SAMPLE_RECORD;
        endfunction

        // Read window of a ring slot: a grant can latch the address of sample
        // number from the third edge after it was presented, and no later
        // than the edge after sample number + 128 was presented, from which
        // the slot counts as lost. Either bound is -1 while its sample has
        // not been accepted.
        function void read_window(int carrier, int number, output longint earliest, output longint latest);
            sample_t s;
            earliest = -1;
            latest = -1;
            if (sample_held(carrier, number)) begin
                s = sample_of(carrier, number);
                earliest = s.presented + 3;
            end
            if (sample_held(carrier, number + RING_WORDS)) begin
                s = sample_of(carrier, number + RING_WORDS);
                latest = s.presented + 1;
            end
        endfunction

        // One core_clk edge with the values presented at it.
        function void core_edge(bit rst_port_n, bit valid, shortint sample_i, shortint sample_q,
                                bit [3:0] sample_carrier, bit timer_load, bit [47:0] timer_value,
                                bit bist_en);
            bit first_functional;
            bit discontinuity;

            now++;
            detections.delete();
            accepted_now = 0;

            // Reset synchronizer and memory test register
            held_before = held;
            held_by_reset = !reset_stage2;
            // The synchronizer holds a sampled port value from the third edge on
            if (port_samples >= 2 && !reset_stage2)
                reset_seen = 1;
            port_samples++;
            held_by_bist = bist_registered;
            held = held_by_reset || held_by_bist;
            reset_stage2 = reset_stage1;
            reset_stage1 = rst_port_n;
            bist_registered = bist_en;

            if (held) begin
                if (!held_before || now == 1)
                    epoch++;
                clear_core();
                counters.reset(now);
                return;
            end

            first_functional = held_before;

            // Disabled carriers lose their arming
            for (int c = 0; c < CARRIERS; c++)
                if (!regs.carrier_en[c])
                    arm[c] = 0;

            // Cycle counter
            if (timer_load) begin
                timestamp = timer_value;
                timestamp_known = 1;
            end
            else if (!first_functional)
                timestamp = timestamp + 1;

            // Rotation check
            discontinuity = first_functional || timer_load || !valid;
            if (valid) begin
                if (expect_any || int'(sample_carrier) == expected_carrier) begin
                    accepted_now = 1;
                    expect_any = 0;
                    expected_carrier = (int'(sample_carrier) + 1) % CARRIERS;
                end
                else begin
                    discontinuity = 1;
                    counters.count_event(CNT_ROTATION, now);
                end
            end
            run_length = discontinuity ? 0 : (run_length >= RUN_LENGTH_MAX ? RUN_LENGTH_MAX : run_length + 1);

            if (accepted_now)
                accept(int'(sample_carrier), sample_i, sample_q);
        endfunction

        function void accept(int c, shortint sample_i, shortint sample_q);
            int      n;
            int      phase;
            bit [1:0] sign;
            bit      symbol_valid;
            int      metric;
            sample_t s;

            n = count[c];
            phase = n % 2;
            symbol_valid = n >= 2;
            if (symbol_valid) begin
                sample_t old;
                old = sample_of(c, n - 2);
                sign = differential_sign(sample_i, sample_q, old.i, old.q);
            end
            else
                sign = 0;
            slot[c][phase] = {sign[1], sign[0], slot[c][phase][63:2]};
            metric = correlation_metric(slot[c][phase], regs.uw_active);

            s.number = n;
            s.i = sample_i;
            s.q = sample_q;
            s.timestamp = timestamp;
            s.timestamp_known = timestamp_known;
            s.run_length = run_length;
            s.presented = now;
            s.metric = metric;
            history[c][n % SAMPLE_RECORD] = s;
            count[c] = n + 1;

            // Arming
            if (symbol_valid && regs.carrier_en[c])
                arm[c] = (arm[c] >= ARM_COUNT) ? ARM_COUNT : arm[c] + 1;
            else
                arm[c] = 0;

            // Peak search and hold-off
            if (peak_state[c] == PEAK_HOLDOFF && n > holdoff_until[c])
                peak_state[c] = PEAK_IDLE;
            if (regs.carrier_en[c] && metric >= int'(regs.thresh[c])) begin
                if (peak_state[c] == PEAK_HOLDOFF && arm[c] >= ARM_COUNT)
                    holdoff_blocked[c]++;
                if (peak_state[c] == PEAK_IDLE && arm[c] < ARM_COUNT && symbol_valid)
                    unarmed_blocked[c]++;
            end
            case (peak_state[c])
                PEAK_SEARCH: begin
                    search_metric[c][n - search_trigger[c]] = metric;
                    if (n == search_trigger[c] + 2)
                        decide(c);
                end
                PEAK_IDLE: begin
                    if (regs.carrier_en[c] && arm[c] >= ARM_COUNT && metric >= int'(regs.thresh[c])) begin
                        peak_state[c] = PEAK_SEARCH;
                        search_trigger[c] = n;
                        search_metric[c][0] = metric;
                    end
                end
                default: ;
            endcase
        endfunction

        function void decide(int c);
            bdp_detection d;
            int           best;
            int           t;

            t = search_trigger[c];
            best = 0;
            for (int j = 1; j < 3; j++)
                if (search_metric[c][j] > search_metric[c][best])
                    best = j;

            d = new();
            d.epoch = epoch;
            d.carrier = c;
            d.sequence_number = sequence_number[c];
            d.trigger = t;
            d.mark = t + best;
            d.metric = search_metric[c][best];
            for (int j = 0; j < 3; j++)
                d.search[j] = search_metric[c][j];
            window(d, int'(regs.pretrig), int'(regs.burst_len));
            d.decision_edge = now;

            sequence_number[c] = sequence_number[c] + 1;
            holdoff_until[c] = (d.mark + d.burst_len > t + 2) ? d.mark + d.burst_len : t + 2;
            peak_state[c] = PEAK_HOLDOFF;

            counters.count_event(CNT_DETECT, now);
            detection_total++;
            detections.push_back(d);
            while (recent.size() > 0 && recent[0].decision_edge < now - DECISION_LATENCY)
                void'(recent.pop_front());
            recent.push_back(d);
        endfunction

        function void window(bdp_detection d, int pretrig, int burst_len);
            sample_t marked;
            int      ahead;
            d.pretrig = pretrig;
            d.burst_len = burst_len;
            d.first = (d.mark - pretrig < 0) ? 0 : d.mark - pretrig;
            d.cut = d.mark - pretrig < 0;
            d.length = d.mark - pretrig + burst_len - d.first;
            if (d.length < 0)
                d.length = 0;
            marked = sample_of(d.carrier, d.mark);
            ahead = 16 * (d.mark - d.first);
            d.timestamp = marked.timestamp - 48'(ahead);
            d.timestamp_known = marked.timestamp_known;
            d.estimated = ahead >= marked.run_length;
        endfunction

        // The core decides up to 9 edges after the model, so a detection just
        // before a change of PRETRIG or BURST_LEN may take either setting, as
        // a whole. The other one is kept as the detection's alternative.
        function void settings_changed();
            while (recent.size() > 0 && recent[0].decision_edge < now - DECISION_LATENCY)
                void'(recent.pop_front());
            foreach (recent[i]) begin
                bdp_detection d;
                bdp_detection other;
                d = recent[i];
                if (d.epoch != epoch || (d.pretrig == int'(regs.pretrig) && d.burst_len == int'(regs.burst_len)))
                    continue;
                other = new();
                other.epoch = d.epoch;
                other.carrier = d.carrier;
                other.sequence_number = d.sequence_number;
                other.trigger = d.trigger;
                other.mark = d.mark;
                other.metric = d.metric;
                other.search = d.search;
                other.decision_edge = d.decision_edge;
                window(other, int'(regs.pretrig), int'(regs.burst_len));
                d.alternative = other;
            end
        endfunction
    endclass

endpackage
