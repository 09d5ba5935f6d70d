// ============================================================================
// bdp_contexts.sv: burst context pool, claims and request candidates
// ============================================================================

module bdp_contexts #(
    parameter  int NUM_CONTEXTS = 16,
    localparam int T            = $clog2(NUM_CONTEXTS)
) (
    input  logic                    clk,
    input  logic                    core_hold,
    input  logic                    scan_en,

    input  logic                    det_valid,
    input  logic [3:0]              det_carrier,
    input  logic [6:0]              det_metric,
    input  logic [7:0]              det_index,
    input  logic                    det_beyond,
    input  logic [47:0]             det_ts,
    input  logic [11:0]             det_run,
    input  logic [6:0]              det_pretrig,
    input  logic [11:0]             det_burst_len,

    input  logic                    ring_accept,
    input  logic [3:0]              ring_accept_carrier,
    input  logic [16*8-1:0]         ring_count,

    output logic [NUM_CONTEXTS-1:0] cand_idle,
    output logic [NUM_CONTEXTS-1:0] cand_served,
    input  logic [NUM_CONTEXTS-1:0] grant,

    output logic [3:0]              ring_read_select,
    output logic [8:0]              ring_read_address,
    output logic [2:0]              grant_kind,
    output logic [1:0]              grant_ring,

    input  logic [T-1:0]            info_context,
    output logic [3:0]              info_carrier,
    output logic [15:0]             info_sequence,
    output logic [47:0]             info_stamp,
    output logic [6:0]              info_metric,
    output logic [11:0]             info_length,
    output logic                    info_cut,
    output logic                    info_estimated,
    output logic                    info_truncated,
    output logic [11:0]             info_remaining,

    output logic                    evt_detect,
    output logic                    evt_drop
);

    // Context phases, which also name the kind of the beat granted
    localparam logic [2:0] PHASE_FREE    = 3'd0;
    localparam logic [2:0] PHASE_HEAD0   = 3'd1;
    localparam logic [2:0] PHASE_HEAD3   = 3'd4;
    localparam logic [2:0] PHASE_SAMPLE  = 3'd5;
    localparam logic [2:0] PHASE_TRAILER = 3'd6;
    localparam logic [2:0] PHASE_CHECK   = 3'd7;

    localparam int DESCRIPTOR_WIDTH = 18;
    localparam int SLOTS            = 1 << T;

    logic [NUM_CONTEXTS-1:0]       context_free;
    logic [NUM_CONTEXTS-1:0]       claim_now;
    logic                          any_free;

    logic [7:0]                    claim_count;
    logic                          claim_accept;
    logic                          below_pretrig;
    logic [6:0]                    pretrig_count;
    logic [7:0]                    first_index;
    logic [7:0]                    first_lag;
    logic [12:0]                   cut_span;
    logic [11:0]                   window_length;
    logic [10:0]                   back_cycles;
    logic [47:0]                   window_stamp;
    logic                          window_estimated;
    logic [15:0]                   claim_sequence;
    logic [15:0]                   carrier_sequence [16];

    // Field tables padded to 2^T rows, so that every select value reads a row
    logic [SLOTS-1:0][3:0]         context_carrier;
    logic [SLOTS-1:0][15:0]        context_sequence;
    logic [SLOTS-1:0][47:0]        context_stamp;
    logic [SLOTS-1:0][6:0]         context_metric;
    logic [SLOTS-1:0][11:0]        context_length;
    logic [SLOTS-1:0]              context_cut;
    logic [SLOTS-1:0]              context_estimated;
    logic [SLOTS-1:0]              context_truncated;
    logic [SLOTS-1:0][11:0]        context_remaining;

    logic [NUM_CONTEXTS-1:0][DESCRIPTOR_WIDTH-1:0] context_descriptor;
    logic [DESCRIPTOR_WIDTH-1:0][NUM_CONTEXTS-1:0] descriptor_column;
    logic [DESCRIPTOR_WIDTH-1:0]                   granted_descriptor;

    logic [NUM_CONTEXTS-1:0]       check_reading;
    logic [NUM_CONTEXTS-1:0]       check_unwritten;
    logic [NUM_CONTEXTS-1:0]       check_overwritten;
    logic [NUM_CONTEXTS-1:0]       check_lag_error;

    function automatic logic [NUM_CONTEXTS-1:0] lower_any(input logic [NUM_CONTEXTS-1:0] bits);
        logic [NUM_CONTEXTS-1:0] span;
        span = bits << 1;
        for (int step = 1; step < NUM_CONTEXTS; step = step * 2) begin
            span = span | (span << step);
        end
        return span;
    endfunction

    // ------------------------------------------------------------------------
    // Claim
    // ------------------------------------------------------------------------

    // Lowest free context
    assign any_free  = |context_free;
    assign claim_now = (context_free & ~lower_any(context_free)) & {NUM_CONTEXTS{det_valid & ~core_hold}};

    // Window start f = max(m - P, 0), cut when m < P
    assign below_pretrig = ~det_beyond & (det_index < {1'b0, det_pretrig});
    assign pretrig_count = below_pretrig ? det_index[6:0] : det_pretrig;
    assign first_index   = det_index - {1'b0, pretrig_count};
    assign cut_span      = {1'b0, det_burst_len} + {6'd0, det_index[6:0]} - {6'd0, det_pretrig};

    always_comb begin
        if (!below_pretrig) begin
            window_length = det_burst_len;
        end else if (cut_span[12]) begin
            window_length = '0;
        end else begin
            window_length = cut_span[11:0];
        end
    end

    // Header timestamp and estimate flag
    assign back_cycles      = {pretrig_count, 4'd0};
    assign window_stamp     = det_ts - {37'd0, back_cycles};
    assign window_estimated = {1'b0, back_cycles} >= det_run;

    // Samples already accepted beyond f, counting one accepted in this cycle
    assign claim_count  = ring_count[det_carrier*8 +: 8];
    assign claim_accept = ring_accept & (ring_accept_carrier == det_carrier);
    assign first_lag    = claim_count + {7'd0, claim_accept} - first_index;

    // ------------------------------------------------------------------------
    // Sequence numbers
    // ------------------------------------------------------------------------

    // A dropped detection still takes its number, so software sees the gap.
    assign claim_sequence = carrier_sequence[det_carrier];

    for (genvar carrier = 0; carrier < 16; carrier++) begin : g_sequence
        logic        sequence_enable;
        logic        sequence_clk;
        logic [15:0] sequence_value;

        assign sequence_enable = core_hold | (det_valid & (det_carrier == carrier));

        bdp_clock_gate u_gate_sequence (
            .clk       (clk),
            .enable    (sequence_enable),
            .scan_en   (scan_en),
            .gated_clk (sequence_clk)
        );

        always_ff @(posedge sequence_clk) begin
            if (core_hold) begin
                sequence_value <= '0;
            end else begin
                sequence_value <= claim_sequence + 16'd1;
            end
        end

        assign carrier_sequence[carrier] = sequence_value;
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_hold) begin
            evt_detect <= 1'b0;
            evt_drop   <= 1'b0;
        end else begin
            evt_detect <= det_valid;
            evt_drop   <= det_valid & ~any_free;
        end
    end

    // ------------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------------

    for (genvar x = 0; x < NUM_CONTEXTS; x++) begin : g_context
        logic [2:0]  phase;
        logic [2:0]  phase_next;
        logic        truncated;
        logic        truncated_next;
        logic [7:0]  lag;
        logic [7:0]  lag_step;
        logic [7:0]  read_index;
        logic [11:0] remaining;
        logic [3:0]  carrier;
        logic [15:0] sequence_number;
        logic [47:0] stamp;
        logic [6:0]  metric;
        logic [11:0] length;
        logic        cut;
        logic        estimated;

        logic        claimed;
        logic        granted;
        logic        in_window;
        logic        tracking;
        logic        accept_mine;
        logic        read_now;
        logic        lost;
        logic        remaining_zero;
        logic        remaining_one;
        logic        samples_left;
        logic        window_done;
        logic        lag_nonzero;
        logic        lag_above_one;
        logic [3:0]  ring_select;
        logic        state_clk;
        logic        pointer_clk;
        logic        field_clk;

        assign claimed = claim_now[x];
        assign granted = grant[x];

        // Write-state tracking
        // lag counts the carrier's accepted samples from the next unread one
        // on. It stops once the window has been cut short.
        assign in_window   = (phase != PHASE_FREE) & (phase <= PHASE_SAMPLE);
        assign tracking    = in_window & ~truncated;
        assign accept_mine = ring_accept & tracking & (carrier == ring_accept_carrier);
        assign read_now    = granted & (phase == PHASE_SAMPLE);
        assign lag_step    = lag + {7'd0, accept_mine} - {7'd0, read_now};

        // Overrun check
        // The next unread sample counts as lost from the cycle in which the
        // sample 128 later is accepted, two edges ahead of its ring write.
        // The phase turns to the trailer at that edge, so no later grant can
        // put the slot on port B while port A writes it or after it.
        assign lost           = lag_step > 8'd128;
        assign remaining_zero = remaining == 12'd0;
        assign remaining_one  = remaining == 12'd1;
        assign samples_left   = read_now ? ~remaining_one : ~remaining_zero;
        assign truncated_next = truncated | (tracking & samples_left & lost);
        assign window_done    = ~samples_left | truncated_next;

        always_comb begin
            case (phase)
                PHASE_FREE: begin
                    phase_next = PHASE_FREE;
                end
                PHASE_HEAD3: begin
                    if (!granted) begin
                        phase_next = PHASE_HEAD3;
                    end else if (window_done) begin
                        phase_next = PHASE_TRAILER;
                    end else begin
                        phase_next = PHASE_SAMPLE;
                    end
                end
                PHASE_SAMPLE: begin
                    phase_next = window_done ? PHASE_TRAILER : PHASE_SAMPLE;
                end
                default: begin
                    phase_next = granted ? phase + 3'd1 : phase;
                end
            endcase
        end

        // Request candidates
        // Both are formed from the registers of this cycle alone. cand_idle
        // says a beat is ready next cycle if this one is not served, and
        // cand_served says one is still ready if it is. A sample may be read
        // once its count has reached the carrier register, which puts the
        // port B read at least one edge after the port A write.
        assign lag_nonzero   = |lag;
        assign lag_above_one = |lag[7:1];

        always_comb begin
            case (phase)
                PHASE_FREE: begin
                    cand_idle[x]   = claimed;
                    cand_served[x] = 1'b0;
                end
                PHASE_HEAD3: begin
                    cand_idle[x]   = 1'b1;
                    cand_served[x] = remaining_zero | truncated | lag_nonzero;
                end
                PHASE_SAMPLE: begin
                    cand_idle[x]   = lag_nonzero;
                    cand_served[x] = remaining_one | lag_above_one;
                end
                PHASE_CHECK: begin
                    cand_idle[x]   = 1'b1;
                    cand_served[x] = 1'b0;
                end
                default: begin
                    cand_idle[x]   = 1'b1;
                    cand_served[x] = 1'b1;
                end
            endcase
        end

        // State registers
        bdp_clock_gate u_gate_state (
            .clk       (clk),
            .enable    (core_hold | claimed | granted | accept_mine),
            .scan_en   (scan_en),
            .gated_clk (state_clk)
        );

        always_ff @(posedge state_clk) begin
            if (core_hold) begin
                phase     <= PHASE_FREE;
                truncated <= 1'b0;
            end else if (claimed) begin
                phase     <= PHASE_HEAD0;
                truncated <= 1'b0;
            end else begin
                phase     <= phase_next;
                truncated <= truncated_next;
            end
        end

        always_ff @(posedge state_clk) begin
            lag <= claimed ? first_lag : lag_step;
        end

        // Read pointer and samples left
        bdp_clock_gate u_gate_pointer (
            .clk       (clk),
            .enable    (claimed | read_now),
            .scan_en   (scan_en),
            .gated_clk (pointer_clk)
        );

        always_ff @(posedge pointer_clk) begin
            read_index <= claimed ? first_index : read_index + 8'd1;
            remaining  <= claimed ? window_length : remaining - 12'd1;
        end

        // Packet fields taken at the claim
        bdp_clock_gate u_gate_field (
            .clk       (clk),
            .enable    (claimed),
            .scan_en   (scan_en),
            .gated_clk (field_clk)
        );

        always_ff @(posedge field_clk) begin
            carrier         <= det_carrier;
            sequence_number <= claim_sequence;
            stamp           <= window_stamp;
            metric          <= det_metric;
            length          <= window_length;
            cut             <= below_pretrig;
            estimated       <= window_estimated;
        end

        // Exports
        always_comb begin
            for (int ring = 0; ring < 4; ring++) begin
                ring_select[ring] = (phase == PHASE_SAMPLE) & (carrier[1:0] == ring[1:0]);
            end
        end

        assign context_free[x]       = phase == PHASE_FREE;
        assign context_descriptor[x] = {ring_select, carrier[3:2], read_index[6:0], phase, carrier[1:0]};
        assign context_carrier[x]    = carrier;
        assign context_sequence[x]   = sequence_number;
        assign context_stamp[x]      = stamp;
        assign context_metric[x]     = metric;
        assign context_length[x]     = length;
        assign context_cut[x]        = cut;
        assign context_estimated[x]  = estimated;
        assign context_truncated[x]  = truncated;
        assign context_remaining[x]  = remaining;

        // Assertion terms
        logic [7:0] carrier_count;
        logic [7:0] written_ahead;

        assign carrier_count = ring_count[carrier*8 +: 8];
        assign written_ahead = carrier_count - (read_index + {7'd0, read_now});

        assign check_reading[x]     = read_now;
        assign check_unwritten[x]   = (written_ahead == 8'd0) | (written_ahead > 8'd128);
        assign check_overwritten[x] = read_now & (8'(carrier_count - read_index) > 8'd128);
        assign check_lag_error[x]   = tracking & (lag != 8'(carrier_count - read_index));
    end

    for (genvar x = NUM_CONTEXTS; x < SLOTS; x++) begin : g_padding
        assign context_carrier[x]   = '0;
        assign context_sequence[x]  = '0;
        assign context_stamp[x]     = '0;
        assign context_metric[x]    = '0;
        assign context_length[x]    = '0;
        assign context_cut[x]       = 1'b0;
        assign context_estimated[x] = 1'b0;
        assign context_truncated[x] = 1'b0;
        assign context_remaining[x] = '0;
    end

    // ------------------------------------------------------------------------
    // Granted context
    // ------------------------------------------------------------------------

    // One-hot AND-OR selection, one reduction tree per bit
    always_comb begin
        for (int bit_index = 0; bit_index < DESCRIPTOR_WIDTH; bit_index++) begin
            for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
                descriptor_column[bit_index][context_index] = context_descriptor[context_index][bit_index];
            end
            granted_descriptor[bit_index] = |(grant & descriptor_column[bit_index]);
        end
    end

    assign ring_read_select  = granted_descriptor[17:14];
    assign ring_read_address = granted_descriptor[13:5];
    assign grant_kind        = granted_descriptor[4:2];
    assign grant_ring        = granted_descriptor[1:0];

    // ------------------------------------------------------------------------
    // Packet fields of the context in the beat pipeline
    // ------------------------------------------------------------------------

    assign info_carrier   = context_carrier[info_context];
    assign info_sequence  = context_sequence[info_context];
    assign info_stamp     = context_stamp[info_context];
    assign info_metric    = context_metric[info_context];
    assign info_length    = context_length[info_context];
    assign info_cut       = context_cut[info_context];
    assign info_estimated = context_estimated[info_context];
    assign info_truncated = context_truncated[info_context];
    assign info_remaining = context_remaining[info_context];

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // read_index counts samples modulo 256 and the ring count is the
    // carrier's accepted total, so their difference places each read after
    // the write of its sample and before that of its overwrite. The terms are
    // formed per context and checked here, outside the generate loop, where
    // the simulator evaluates $past correctly.
    property no_beat_after_check;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        (grant & context_free) == '0;
    endproperty

    property read_after_write;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        (check_reading & $past(check_unwritten)) == '0;
    endproperty

    property read_before_overwrite;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        check_overwritten == '0;
    endproperty

    property lag_matches_pointer;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        check_lag_error == '0;
    endproperty

    // With PRETRIG at most 117 the first sample of a window is still in the
    // ring when its context is claimed, so no window starts truncated.
    property first_sample_kept;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        (|claim_now) |-> (first_lag <= 8'd128);
    endproperty

    assert_no_beat_after_check: assert property (no_beat_after_check);
    assert_read_after_write: assert property (read_after_write);
    assert_read_before_overwrite: assert property (read_before_overwrite);
    assert_lag_matches_pointer: assert property (lag_matches_pointer);
    assert_first_sample_kept: assert property (first_sample_kept);

endmodule
