// ============================================================================
// bdp_bench_pkg.sv: stimulus source and stream scoreboard
// ============================================================================

package bdp_bench_pkg;

    import bdp_model_pkg::*;

    // ========================================================================
    // Pseudo-random numbers (xorshift64*)
    // ========================================================================

    class bdp_random;
        bit [63:0] state;

        function new(longint seed);
            state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0)
                state = 1;
            repeat (4)
                void'(next());
        endfunction

        function bit [63:0] next();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function int below(int limit);
            bit [63:0] value;
            if (limit <= 1)
                return 0;
            value = next();
            return int'(value[62:31] % 32'(limit));
        endfunction

        function int between(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int per_mille);
            return below(1000) < per_mille;
        endfunction

        function bit [31:0] word();
            bit [63:0] value;
            value = next();
            return value[63:32];
        endfunction
    endclass

    // ========================================================================
    // Clock gate log, filled by the monitor bound to each gate cell
    // ========================================================================

    string gate_path [$];
    int    gate_pulses [$];
    int    gate_faults = 0;
    bit    gate_checks_on = 0;

    function automatic int gate_add(string path);
        gate_path.push_back(path);
        gate_pulses.push_back(0);
        return gate_path.size() - 1;
    endfunction

    function automatic bit text_contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1;
        return 0;
    endfunction

    // First gate whose instance path holds the given part, or -1
    function automatic int gate_find(string part);
        foreach (gate_path[g])
            if (text_contains(gate_path[g], part))
                return g;
        return -1;
    endfunction

    // ========================================================================
    // Planned burst: a chain of differential symbols on one sample phase
    // ========================================================================

    localparam int KIND_POINT   = 0;
    localparam int KIND_COPY    = 1;
    localparam int KIND_ROTATE  = 2;
    localparam int KIND_FIXED   = 3;

    // Corner symbols: Im exactly 0, Re exactly 0, Re of 2^31 (one past the
    // signed 32-bit range) and Im of 2^31 - 32768, the largest each part reaches.
    localparam int CORNER_NONE       = 0;
    localparam int CORNER_COPY       = 1;
    localparam int CORNER_ROTATE     = 2;
    localparam int CORNER_EXTREME_RE = 3;
    localparam int CORNER_EXTREME_IM = 4;

    // Eight points at multiples of 45 degrees; the angle of a product of two
    // of them is exact, so only the noise moves it off a quadrant centre.
    localparam int POINT_AXIS     = 28000;
    localparam int POINT_DIAGONAL = 19799;
    localparam int POINT_NOISE    = 2800;

    // Nearest multiple of 45 degrees to the angle of a sample
    function automatic int nearest_phase(shortint i, shortint q);
        longint a;
        longint b;
        int     base;
        a = (i < 0) ? -longint'(i) : longint'(i);
        b = (q < 0) ? -longint'(q) : longint'(q);
        if (b * 10000 < a * 4142)
            base = 0;
        else if (a * 10000 < b * 4142)
            base = 2;
        else
            base = 1;
        if (i >= 0 && q >= 0)
            return base;
        if (i < 0 && q >= 0)
            return 4 - base;
        if (i < 0)
            return 4 + base;
        return (8 - base) % 8;
    endfunction

    class bdp_burst;
        int      last;
        int      symbols;
        bit      started;
        int      kind [];
        int      phase [];
        shortint fixed_i [];
        shortint fixed_q [];

        function int first_sample();
            return last - 2 * symbols;
        endfunction

        // errors: sample numbers whose symbol is turned by 180 degrees
        // A quarter turn of one symbol leaves the metric at 64 alone, but
        // with the opposite turn that a wrong sign at the corner gives, it
        // drops to 60. So each corner gets such a partner symbol.
        function new(int last_sample, int symbol_count, bit [63:0] pattern, int errors [$],
                     int corner, int corner_symbol, int start_phase, int partner_symbol = 0);
            int rotation [];
            int total;
            last = last_sample;
            symbols = symbol_count;
            started = 0;
            kind = new[symbols + 1];
            phase = new[symbols + 1];
            fixed_i = new[symbols + 1];
            fixed_q = new[symbols + 1];
            rotation = new[symbols + 1];

            // Rotation of each symbol from the pattern
            for (int j = 1; j <= symbols; j++) begin
                int sample;
                int index;
                bit [1:0] sign;
                sample = first_sample() + 2 * j;
                index = ((31 - (last - sample) / 2) % 32 + 32) % 32;
                sign = {pattern[2*index+1], pattern[2*index]};
                case (sign)
                    2'b00: rotation[j] = 1;
                    2'b01: rotation[j] = 3;
                    2'b11: rotation[j] = 5;
                    default: rotation[j] = 7;
                endcase
                foreach (errors[e])
                    if (errors[e] == sample)
                        rotation[j] = (rotation[j] + 4) % 8;
                kind[j] = KIND_POINT;
            end
            kind[0] = KIND_POINT;

            // Corner symbols need the positive quadrant and no error
            if (corner != CORNER_NONE && (corner_symbol < 1 || corner_symbol > symbols || rotation[corner_symbol] != 1))
                corner = CORNER_NONE;
            if (corner != CORNER_NONE && partner_symbol >= 1 && partner_symbol <= symbols && partner_symbol != corner_symbol)
                rotation[partner_symbol] = (rotation[partner_symbol] +
                                            ((corner == CORNER_COPY || corner == CORNER_EXTREME_IM) ? 2 : 6)) % 8;
            case (corner)
                CORNER_COPY: begin
                    rotation[corner_symbol] = 0;
                    kind[corner_symbol] = KIND_COPY;
                end
                CORNER_ROTATE: begin
                    rotation[corner_symbol] = 2;
                    kind[corner_symbol] = KIND_ROTATE;
                end
                CORNER_EXTREME_RE: begin
                    rotation[corner_symbol] = 0;
                    kind[corner_symbol - 1] = KIND_FIXED;
                    fixed_i[corner_symbol - 1] = -32768;
                    fixed_q[corner_symbol - 1] = -32768;
                    kind[corner_symbol] = KIND_FIXED;
                    fixed_i[corner_symbol] = -32768;
                    fixed_q[corner_symbol] = -32768;
                end
                CORNER_EXTREME_IM: begin
                    rotation[corner_symbol] = 2;
                    kind[corner_symbol - 1] = KIND_FIXED;
                    fixed_i[corner_symbol - 1] = -32768;
                    fixed_q[corner_symbol - 1] = 32767;
                    kind[corner_symbol] = KIND_FIXED;
                    fixed_i[corner_symbol] = -32768;
                    fixed_q[corner_symbol] = -32768;
                end
                default: ;
            endcase

            // Start phase chosen so that an extreme point sits at its own angle
            total = 0;
            if (corner == CORNER_EXTREME_RE || corner == CORNER_EXTREME_IM) begin
                for (int j = 1; j < corner_symbol; j++)
                    total += rotation[j];
                phase[0] = (((corner == CORNER_EXTREME_RE ? 5 : 3) - total) % 8 + 8) % 8;
            end
            else
                phase[0] = start_phase % 8;
            for (int j = 1; j <= symbols; j++)
                phase[j] = (phase[j - 1] + rotation[j]) % 8;
        endfunction

        function bit covers(int sample);
            return sample >= first_sample() && sample <= last && ((last - sample) % 2) == 0;
        endfunction
    endclass

    // ========================================================================
    // Sample source
    // ========================================================================

    class bdp_sample_source;
        bdp_random rng;
        bdp_burst  plan [CARRIERS][$];
        bit [63:0] pattern;
        int        noise_corner_per_mille;
        int        corner_per_mille;
        int        corner_rotation;
        int        corners_used [5];

        function new(bdp_random generator);
            rng = generator;
            pattern = 0;
            noise_corner_per_mille = 20;
            corner_per_mille = 300;
            corner_rotation = 0;
            foreach (corners_used[k])
                corners_used[k] = 0;
        endfunction

        function void clear_plan();
            for (int c = 0; c < CARRIERS; c++)
                plan[c].delete();
        endfunction

        // Plans are kept in order of their last sample.
        function void add(int carrier, bdp_burst burst);
            int position;
            position = plan[carrier].size();
            while (position > 0 && plan[carrier][position - 1].last > burst.last)
                position--;
            plan[carrier].insert(position, burst);
        endfunction

        // Standard 32-symbol burst with its peak at sample mark.
        function void add_burst(int carrier, int mark, int error_count = 0, bit allow_corner = 1);
            int errors [$];
            int corner;
            int corner_symbol;
            int partner;
            bdp_burst burst;
            while (errors.size() < error_count) begin
                int sample;
                bit repeated;
                sample = mark - 2 * rng.below(32);
                repeated = 0;
                foreach (errors[e])
                    if (errors[e] == sample)
                        repeated = 1;
                if (!repeated)
                    errors.push_back(sample);
            end
            corner = CORNER_NONE;
            corner_symbol = 0;
            if (allow_corner && rng.chance(corner_per_mille)) begin
                int positive [$];
                // Chain symbol j is pattern symbol j - 1; corners need the positive quadrant
                for (int j = 2; j <= 32; j++) begin
                    bit clean;
                    clean = pattern[2*(j-1)+:2] == 2'b00;
                    foreach (errors[e])
                        if (mark - 2 * (32 - j) == errors[e])
                            clean = 0;
                    if (clean)
                        positive.push_back(j);
                end
                if (positive.size() > 0) begin
                    corner = 1 + corner_rotation;
                    corner_rotation = (corner_rotation + 1) % 4;
                    corner_symbol = positive[rng.below(positive.size())];
                    corners_used[corner]++;
                end
            end
            partner = 0;
            if (corner != CORNER_NONE) begin
                partner = 1 + rng.below(32);
                if (partner == corner_symbol)
                    partner = (corner_symbol % 32) + 1;
            end
            burst = new(mark, 32, pattern, errors, corner, corner_symbol, rng.below(8), partner);
            add(carrier, burst);
        endfunction

        function void add_chain(int carrier, int last, int symbols, int errors [$]);
            bdp_burst burst;
            burst = new(last, symbols, pattern, errors, CORNER_NONE, 0, rng.below(8));
            add(carrier, burst);
        endfunction

        function void point(int phase_index, output shortint i, output shortint q);
            int pi;
            int pq;
            case (phase_index)
                0: begin pi =  POINT_AXIS;     pq = 0;               end
                1: begin pi =  POINT_DIAGONAL; pq =  POINT_DIAGONAL; end
                2: begin pi = 0;               pq =  POINT_AXIS;     end
                3: begin pi = -POINT_DIAGONAL; pq =  POINT_DIAGONAL; end
                4: begin pi = -POINT_AXIS;     pq = 0;               end
                5: begin pi = -POINT_DIAGONAL; pq = -POINT_DIAGONAL; end
                6: begin pi = 0;               pq = -POINT_AXIS;     end
                default: begin pi = POINT_DIAGONAL; pq = -POINT_DIAGONAL; end
            endcase
            i = shortint'(pi + rng.between(-POINT_NOISE, POINT_NOISE));
            q = shortint'(pq + rng.between(-POINT_NOISE, POINT_NOISE));
        endfunction

        function void noise(bdp_core_model model, int carrier, output shortint i, output shortint q);
            bit [31:0] value;
            value = rng.word();
            i = shortint'(value[31:16]);
            q = shortint'(value[15:0]);
            if (rng.chance(noise_corner_per_mille)) begin
                int n;
                sample_t old;
                n = model.count[carrier];
                case (rng.below(7))
                    0: begin i = 0;      q = 0;      end
                    1: begin i = -32768; q = -32768; end
                    2: begin i = 32767;  q = -32768; end
                    3: begin i = -32768; q = 32767;  end
                    4: begin i = 0;      q = -32768; end
                    default: begin
                        if (n >= 2) begin
                            old = model.sample_of(carrier, n - 2);
                            if (rng.chance(500)) begin
                                i = old.i;
                                q = old.q;
                            end
                            else if (old.q != -32768) begin
                                i = -old.q;
                                q = old.i;
                            end
                        end
                    end
                endcase
            end
        endfunction

        // Value of the next accepted sample of a carrier.
        function void next_sample(bdp_core_model model, int carrier, output shortint i, output shortint q);
            int n;
            n = model.count[carrier];
            while (plan[carrier].size() > 0 && plan[carrier][0].last < n)
                void'(plan[carrier].pop_front());
            foreach (plan[carrier][b]) begin
                bdp_burst burst;
                burst = plan[carrier][b];
                if (burst.first_sample() > n)
                    break;
                if (burst.covers(n)) begin
                    int j;
                    sample_t old;
                    j = (n - burst.first_sample()) / 2;
                    // A chain whose start was already sent as noise is turned
                    // to follow the sample that was sent.
                    if (j > 0 && !burst.started) begin
                        int shift;
                        old = model.sample_of(carrier, n - 2);
                        shift = (nearest_phase(old.i, old.q) - burst.phase[j - 1] + 8) % 8;
                        for (int p = 0; p <= burst.symbols; p++) begin
                            burst.phase[p] = (burst.phase[p] + shift) % 8;
                            if (shift != 0 && burst.kind[p] == KIND_FIXED)
                                burst.kind[p] = KIND_POINT;
                        end
                    end
                    burst.started = 1;
                    case (burst.kind[j])
                        KIND_COPY: begin
                            old = model.sample_of(carrier, n - 2);
                            i = old.i;
                            q = old.q;
                        end
                        KIND_ROTATE: begin
                            old = model.sample_of(carrier, n - 2);
                            i = -old.q;
                            q = old.i;
                        end
                        KIND_FIXED: begin
                            i = burst.fixed_i[j];
                            q = burst.fixed_q[j];
                        end
                        default: point(burst.phase[j], i, q);
                    endcase
                    return;
                end
            end
            noise(model, carrier, i, q);
        endfunction
    endclass

    // ========================================================================
    // Stream scoreboard
    // ========================================================================

    // Edges from the one that latches a grant to the word's transfer, with
    // the output FIFO empty
    localparam int GRANT_TO_TRANSFER = 5;

    localparam int WORD_BAD       = 0;
    localparam int WORD_HEADER    = 1;
    localparam int WORD_SAMPLE    = 2;
    localparam int WORD_TRAILER   = 3;
    localparam int WORD_TRUNCATED = 4;
    localparam int WORD_CRC       = 5;

    class bdp_tid_state;
        bdp_detection packet;
        int           words;
        int           samples;
        bit           trailer_seen;
        bit           truncated;
        bit [31:0]    crc;
        longint       last_position;
        longint       last_edge;
        longint       previous_edge;
        bit           lost;

        function new();
            packet = null;
            lost = 0;
            words = 0;
            samples = 0;
            trailer_seen = 0;
            truncated = 0;
            crc = CRC_INIT;
            last_position = 0;
            last_edge = 0;
            previous_edge = 0;
        endfunction
    endclass

    class bdp_stream_scoreboard;
        bdp_core_model model;
        int            num_contexts;
        int            errors;
        int            error_limit;
        bdp_tid_state  tids [];

        // Detections of the current epoch
        bdp_detection  epoch_detections [$];
        bdp_detection  by_key [int];
        int            analysed;
        int            unresolved;

        // Port log for the grant measurements
        longint        position;
        int            transfers_by_edge [$];
        longint        log_start_edge;

        // Figures
        longint        idle_beats;
        int            max_wait_low;
        int            max_wait_high;
        int            packets_finished;
        int            packets_truncated;
        int            packets_abandoned;
        int            packets_cut;
        int            packets_estimated;
        int            drops;
        int            words_total;
        int            lowest_free_checked;
        int            max_open;
        int            alternatives_taken;

        // Grant edges, known while the stream has been ready in every cycle
        // since the output path was empty
        bit            exact_edges;
        int            edge_checks;
        int            kept_at_edge;
        int            stopped_at_edge;
        int            granted_tid [longint];
        string         kept_report;
        string         stopped_report;

        function new(bdp_core_model core_model, int contexts);
            model = core_model;
            num_contexts = contexts;
            errors = 0;
            error_limit = 30;
            tids = new[64];
            foreach (tids[t])
                tids[t] = new();
            analysed = 0;
            unresolved = 0;
            position = 0;
            log_start_edge = 0;
            idle_beats = 0;
            max_wait_low = 0;
            max_wait_high = 0;
            packets_finished = 0;
            packets_truncated = 0;
            packets_abandoned = 0;
            packets_cut = 0;
            packets_estimated = 0;
            drops = 0;
            words_total = 0;
            lowest_free_checked = 0;
            max_open = 0;
            alternatives_taken = 0;
            exact_edges = 0;
            edge_checks = 0;
            kept_at_edge = 0;
            stopped_at_edge = 0;
            kept_report = "";
            stopped_report = "";
        endfunction

        function void fail(string message);
            errors++;
            if (errors <= error_limit)
                $display("BENCH ERROR at core edge %0d: %s", model.now, message);
        endfunction

        function int key(int carrier, bit [15:0] sequence_number);
            return carrier * 65536 + int'(sequence_number);
        endfunction

        function void add_detection(bdp_detection d);
            epoch_detections.push_back(d);
            by_key[key(d.carrier, d.sequence_number)] = d;
            unresolved++;
        endfunction

        // A core reset or memory test abandons every open packet.
        function void new_epoch();
            foreach (tids[t]) begin
                if (tids[t].packet != null)
                    packets_abandoned++;
                tids[t] = new();
            end
            epoch_detections.delete();
            by_key.delete();
            analysed = 0;
            unresolved = 0;
        endfunction

        // ---------------------------------------------------------------------
        // Readiness of a context's next word
        // ---------------------------------------------------------------------
        // A context's next word is the first of its packet not yet seen on the
        // port. Its ready edge comes from the model: the header from the edge
        // after the decision, taken 9 edges after the model's decision edge
        // as the latest case; a sample from the second edge after it was
        // presented, or from the edge after the sample 128 later was presented
        // once it may be lost; the trailer and the CRC from the transfer of
        // the word before them, which is no earlier than their ready edge.
        // The late bound is used for the figures, so a wait or an idle cycle
        // is only counted when the specification leaves no doubt about it.

        function longint sample_ready(bdp_detection d, int sent, bit late, output bit known);
            int number;
            sample_t s;
            number = d.first + sent;
            known = 0;
            if (late && model.sample_held(d.carrier, number + RING_WORDS)) begin
                s = model.sample_of(d.carrier, number + RING_WORDS);
                known = 1;
                return s.presented + 3;
            end
            if (model.sample_held(d.carrier, number)) begin
                s = model.sample_of(d.carrier, number);
                known = 1;
                return s.presented + 2;
            end
            return 0;
        endfunction

        function longint next_ready(bdp_tid_state st, bit late, output bit known);
            bdp_detection d;
            d = st.packet;
            known = 1;
            if (st.words < 4)
                return d.decision_edge + (late ? 10 : 0);
            if (st.trailer_seen)
                return st.last_edge;
            if (st.samples >= d.length)
                return st.last_edge;
            return sample_ready(d, st.samples, late, known);
        endfunction

        function longint transfers_through(longint edge_number);
            longint index;
            index = edge_number - log_start_edge;
            if (index < 0)
                return 0;
            if (index >= transfers_by_edge.size())
                return position;
            return transfers_by_edge[index];
        endfunction

        // ---------------------------------------------------------------------
        // One cycle of the stream port
        // ---------------------------------------------------------------------

        // Idle beat: m_axis_tready high, no transfer, and some open packet's
        // next word ready for at least 8 cycles. A packet counts as open from
        // its H0 on the port, since the model cannot tell a claim from a drop
        // before that.
        function void cycle(longint edge_number, bit ready, bit transfer, bit counting);
            if (!ready)
                exact_edges = 0;
            if (ready && !transfer && counting) begin
                foreach (tids[t]) begin
                    bit known;
                    longint ready_edge;
                    if (tids[t].packet == null || tids[t].lost)
                        continue;
                    ready_edge = next_ready(tids[t], 1, known);
                    if (known && ready_edge <= edge_number - 8) begin
                        idle_beats++;
                        break;
                    end
                end
            end
            if (transfers_by_edge.size() == 0)
                log_start_edge = edge_number;
            transfers_by_edge.push_back(int'(position));
        endfunction

        // Grant wait of a word, measured from the port. Words keep their grant
        // order through the output FIFO, so every word between a context's
        // previous word and this one was granted to another context between
        // their grants. Of those, the words transferred by the ready edge and
        // the 9 that the output path can hold then (8 and the port register)
        // may have been granted before this word was ready, so they are not
        // counted. The result is a lower bound that is exact for a context
        // that stays ready, and max_wait_low is the figure. max_wait_high
        // counts every word after the ready edge and is printed for reference.
        function void measure_wait(bdp_tid_state st, longint edge_number, longint previous_position, bit first_word);
            bit known_late;
            bit known_early;
            longint ready_late;
            longint ready_early;
            longint low;
            longint high;
            longint floor_low;
            longint floor_high;
            ready_late = next_ready(st, 1, known_late);
            ready_early = next_ready(st, 0, known_early);
            if (!known_late || !known_early)
                return;
            if (ready_late > edge_number)
                ready_late = edge_number;
            if (ready_early > edge_number)
                ready_early = edge_number;
            floor_low = transfers_through(ready_late) + 9;
            floor_high = transfers_through(ready_early - 1);
            if (!first_word) begin
                if (previous_position > floor_low)
                    floor_low = previous_position;
                if (previous_position > floor_high)
                    floor_high = previous_position;
            end
            low = position - 1 - floor_low;
            high = position - 1 - floor_high;
            if (low > max_wait_low)
                max_wait_low = int'(low);
            if (high > max_wait_high)
                max_wait_high = int'(high);
        endfunction

        function void transfer(longint edge_number, int tid, bit [31:0] data, bit last);
            bdp_tid_state st;
            bdp_detection d;
            bit [31:0] expected;
            string what;
            int kind;
            longint previous_position;

            position++;
            words_total++;
            if (tid >= num_contexts) begin
                fail($sformatf("word on TID %0d, beyond %0d contexts", tid, num_contexts));
                return;
            end
            st = tids[tid];

            if (st.lost) begin
                if (last)
                    tids[tid] = new();
                return;
            end

            // First word: find the detection it belongs to
            if (st.packet == null) begin
                int k;
                if (data[31:28] != 4'hA || data[23:18] != 0) begin
                    fail($sformatf("TID %0d: word %08h with no open packet is not a header", tid, data));
                    st.lost = !last;
                    return;
                end
                k = key(int'(data[27:24]), data[15:0]);
                if (!by_key.exists(k) || by_key[k].started) begin
                    fail($sformatf("TID %0d: header %08h matches no detection of carrier %0d with sequence %0d",
                                   tid, data, data[27:24], data[15:0]));
                    st.lost = !last;
                    return;
                end
                d = by_key[k];
                d.started = 1;
                d.tid = tid;
                d.first_word_edge = edge_number;
                st.packet = d;
                st.words = 0;
                st.samples = 0;
                st.trailer_seen = 0;
                st.truncated = 0;
                st.crc = CRC_INIT;
                previous_position = 0;
                measure_wait(st, edge_number, 0, 1);
                if (open_packets() > max_open)
                    max_open = open_packets();
            end
            else begin
                previous_position = st.last_position;
                measure_wait(st, edge_number, previous_position, 0);
            end
            d = st.packet;

            // A detection next to a settings change may have taken the other setting
            kind = check_word(st, d, data, last, expected, what);
            if (d.alternative != null) begin
                bit [31:0] other_expected;
                string     other_what;
                int        other_kind;
                other_kind = check_word(st, d.alternative, data, last, other_expected, other_what);
                if (kind == WORD_BAD && other_kind != WORD_BAD) begin
                    bdp_detection other;
                    other = d.alternative;
                    other.started = 1;
                    other.tid = tid;
                    other.first_word_edge = d.first_word_edge;
                    foreach (epoch_detections[i])
                        if (epoch_detections[i] == d)
                            epoch_detections[i] = other;
                    by_key[key(d.carrier, d.sequence_number)] = other;
                    st.packet = other;
                    d = other;
                    kind = other_kind;
                    alternatives_taken++;
                end
                else if (other_kind == WORD_BAD)
                    d.alternative = null;
            end
            if (kind == WORD_BAD) begin
                mismatch(st, tid, data, expected, what);
                return;
            end

            if (exact_edges)
                check_read_edge(st, d, kind, edge_number);

            case (kind)
                WORD_SAMPLE: begin
                    st.samples++;
                end
                WORD_TRUNCATED: begin
                    st.truncated = 1;
                    st.trailer_seen = 1;
                end
                WORD_TRAILER:
                    st.trailer_seen = 1;
                WORD_CRC: begin
                    d.finished = 1;
                    d.crc_edge = edge_number;
                    d.truncated = st.truncated;
                    d.sent = st.samples;
                    packets_finished++;
                    if (st.truncated)
                        packets_truncated++;
                    if (d.cut)
                        packets_cut++;
                    if (d.estimated)
                        packets_estimated++;
                    model.counters.count_event(CNT_PACKET, edge_number);
                    if (st.truncated)
                        model.counters.count_event(CNT_TRUNC, edge_number);
                    tids[tid] = new();
                    tids[tid].last_position = position;
                    tids[tid].last_edge = edge_number;
                    return;
                end
                default: ;
            endcase
            advance(st, edge_number, data);
        endfunction

        // Judges one word against a detection without changing any state.
        function int check_word(bdp_tid_state st, bdp_detection d, bit [31:0] data, bit last,
                                output bit [31:0] expected, output string what);
            int number;
            expected = 0;
            what = "";

            if (st.words < 4) begin
                bit [31:0] mask;
                expected = d.header_word(st.words);
                mask = 32'hFFFF_FFFF;
                if (!d.timestamp_known && st.words == 1)
                    mask = 0;
                if (!d.timestamp_known && st.words == 2)
                    mask = 32'h0000_FFFF;
                what = $sformatf("header H%0d", st.words);
                if (((data ^ expected) & mask) != 0)
                    return WORD_BAD;
                if (last) begin
                    what = $sformatf("TLAST on header H%0d", st.words);
                    return WORD_BAD;
                end
                return WORD_HEADER;
            end

            if (st.trailer_seen) begin
                expected = crc32_final(st.crc);
                what = last ? "CRC" : "CRC word without TLAST";
                return (data == expected && last) ? WORD_CRC : WORD_BAD;
            end

            number = d.first + st.samples;
            if (st.samples < d.length) begin
                if (number >= model.count[d.carrier]) begin
                    what = $sformatf("sample %0d sent before it was accepted", number);
                    return WORD_BAD;
                end
                if (model.sample_held(d.carrier, number)) begin
                    sample_t s;
                    s = model.sample_of(d.carrier, number);
                    expected = {16'(s.i), 16'(s.q)};
                    if (data == expected) begin
                        what = "TLAST on a sample word";
                        return last ? WORD_BAD : WORD_SAMPLE;
                    end
                end
            end
            else
                expected = d.trailer_word(0, st.samples);

            // Trailer
            what = $sformatf("sample %0d of %0d or trailer", st.samples, d.length);
            if (data[30:16] != 0 || int'(data[15:0]) != st.samples || last)
                return WORD_BAD;
            if (!data[31]) begin
                what = "trailer without truncation flag";
                return (st.samples == d.length) ? WORD_TRAILER : WORD_BAD;
            end
            if (st.samples >= d.length) begin
                what = "truncation flag on a complete packet";
                return WORD_BAD;
            end
            if (number + RING_WORDS >= model.count[d.carrier]) begin
                what = $sformatf("truncated at sample %0d before sample %0d overwrote it", number, number + RING_WORDS);
                return WORD_BAD;
            end
            return WORD_TRUNCATED;
        endfunction

        // With the stream ready in every cycle since the output path was
        // empty, no word waits in the FIFO, so each word is transferred five
        // edges after the edge that latched its grant. A sample word must then
        // lie in its slot's read window, and a truncation trailer must come
        // after the window of the first sample not sent has closed.
        function void check_read_edge(bdp_tid_state st, bdp_detection d, int kind, longint edge_number);
            int     number;
            longint granted;
            longint earliest;
            longint latest;
            string  where;
            granted = edge_number - GRANT_TO_TRANSFER;
            granted_tid[granted] = d.tid;
            if (kind != WORD_SAMPLE && kind != WORD_TRUNCATED)
                return;
            number = d.first + st.samples;
            model.read_window(d.carrier, number, earliest, latest);
            where = $sformatf("carrier %0d sample %0d (TID %0d)", d.carrier, number, d.tid);
            edge_checks++;
            if (kind == WORD_SAMPLE) begin
                if (earliest < 0 || granted < earliest)
                    fail($sformatf("%s read at edge %0d, before edge %0d of its slot", where, granted, earliest));
                if (latest >= 0 && granted > latest)
                    fail($sformatf("%s read at edge %0d, after edge %0d, the last before its slot was lost",
                                   where, granted, latest));
                if (latest >= 0 && granted == latest) begin
                    if (kept_at_edge == 0)
                        kept_report = $sformatf("%s read at edge %0d, sample %0d presented at edge %0d",
                                                where, granted, number + RING_WORDS, latest - 1);
                    kept_at_edge++;
                end
            end
            else begin
                if (latest < 0)
                    fail($sformatf("%s: trailer at edge %0d before sample %0d was accepted",
                                   where, granted, number + RING_WORDS));
                else if (granted <= latest)
                    fail($sformatf("%s: trailer at edge %0d, while the slot could still be read at edge %0d",
                                   where, granted, latest));
                else if (granted == latest + 1) begin
                    if (stopped_at_edge == 0)
                        stopped_report = $sformatf("%s lost, trailer at edge %0d, sample %0d presented at edge %0d",
                                                   where, granted, number + RING_WORDS, latest - 1);
                    stopped_at_edge++;
                end
            end
        endfunction

        function void advance(bdp_tid_state st, longint edge_number, bit [31:0] data);
            st.crc = crc32_word(st.crc, data);
            st.words++;
            st.last_position = position;
            st.previous_edge = st.last_edge;
            st.last_edge = edge_number;
        endfunction

        function void mismatch(bdp_tid_state st, int tid, bit [31:0] data, bit [31:0] expected, string what);
            fail($sformatf("TID %0d %s: got %08h, expected %08h (packet %s, word %0d)",
                           tid, what, data, expected, st.packet.describe(), st.words));
            st.lost = 1;
        endfunction

        // ---------------------------------------------------------------------
        // End of a quiet phase: every packet done, drops and claims judged
        // ---------------------------------------------------------------------

        function int open_packets();
            int total;
            total = 0;
            foreach (tids[t])
                if (tids[t].packet != null || tids[t].lost)
                    total++;
            return total;
        endfunction

        // Upper bound of the contexts that can be busy at an edge.
        function int possibly_busy(longint edge_number, bdp_detection except);
            int total;
            total = 0;
            foreach (epoch_detections[i]) begin
                bdp_detection p;
                p = epoch_detections[i];
                if (p == except || !p.started)
                    continue;
                if (p.decision_edge <= edge_number && (!p.finished || p.crc_edge >= edge_number))
                    total++;
            end
            return total;
        endfunction

        function bit tid_possibly_busy(int tid, longint low, longint high, bdp_detection except);
            foreach (epoch_detections[i]) begin
                bdp_detection p;
                p = epoch_detections[i];
                if (p == except || !p.started || p.tid != tid)
                    continue;
                if (p.decision_edge <= high && (!p.finished || p.crc_edge >= low))
                    return 1;
            end
            return 0;
        endfunction

        function void analyse();
            if (open_packets() != 0)
                fail($sformatf("%0d packets still open at the end of a phase", open_packets()));
            for (int i = analysed; i < epoch_detections.size(); i++) begin
                bdp_detection d;
                d = epoch_detections[i];
                if (!d.started) begin
                    int most;
                    most = 0;
                    for (longint c = d.decision_edge; c <= d.decision_edge + 9; c++) begin
                        int busy;
                        busy = possibly_busy(c, d);
                        if (busy > most)
                            most = busy;
                    end
                    if (most < num_contexts)
                        fail($sformatf("no packet for %s, but at most %0d contexts were busy",
                                       d.describe(), most));
                    drops++;
                    model.counters.count_event(CNT_DROP, d.decision_edge);
                end
                else begin
                    for (int y = 0; y < d.tid; y++)
                        if (!tid_possibly_busy(y, d.decision_edge, d.decision_edge + 9, d))
                            fail($sformatf("%s took TID %0d while TID %0d was free", d.describe(), d.tid, y));
                    lowest_free_checked++;
                end
            end
            analysed = epoch_detections.size();
            unresolved = 0;
        endfunction
    endclass

endpackage
