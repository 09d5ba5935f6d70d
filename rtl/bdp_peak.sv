// ============================================================================
// bdp_peak.sv: threshold, largest of three, hold-off and arming
// ============================================================================

module bdp_peak #(
    parameter int TAG_WIDTH = 69
) (
    input  logic                 clk,
    input  logic                 core_hold,
    input  logic                 scan_en,
    input  logic                 mismatch_valid,
    input  logic [3:0]           mismatch_carrier,
    input  logic                 mismatch_symbol_valid,
    input  logic [6:0]           mismatch_same,
    input  logic [5:0]           mismatch_cross_iq,
    input  logic [5:0]           mismatch_cross_qi,
    input  logic [TAG_WIDTH-1:0] mismatch_tag,
    input  logic [16*7-1:0]      cfg_thresh,
    input  logic [15:0]          cfg_carrier_en,
    input  logic [6:0]           cfg_pretrig,
    input  logic [11:0]          cfg_burst_len,
    output logic                 decision_valid,
    output logic [3:0]           decision_carrier,
    output logic [7:0]           decision_index,
    output logic                 det_valid,
    output logic [3:0]           det_carrier,
    output logic [6:0]           det_metric,
    output logic [7:0]           det_index,
    output logic                 det_beyond,
    output logic [47:0]          det_ts,
    output logic [11:0]          det_run,
    output logic [6:0]           det_pretrig,
    output logic [11:0]          det_burst_len
);

    localparam logic [1:0] SEARCH_IDLE   = 2'd0;
    localparam logic [1:0] SEARCH_SECOND = 2'd1;
    localparam logic [1:0] SEARCH_THIRD  = 2'd2;
    localparam logic [5:0] ARM_FULL      = 6'd63;

    // ------------------------------------------------------------------------
    // Stage 7: metric and threshold decision
    // ------------------------------------------------------------------------

    // M = |CR| + |CI| = 2 |32 - same| + 2 |cross_iq - cross_qi|
    logic [5:0] real_half;
    logic [5:0] imag_half;
    logic [6:0] metric;
    logic [6:0] threshold;

    assign real_half = (mismatch_same >= 7'd32) ? 6'(mismatch_same - 7'd32) : 6'(7'd32 - mismatch_same);
    assign imag_half = (mismatch_cross_iq >= mismatch_cross_qi) ? mismatch_cross_iq - mismatch_cross_qi : mismatch_cross_qi - mismatch_cross_iq;
    assign metric    = {real_half + imag_half, 1'b0};
    assign threshold = cfg_thresh[7*mismatch_carrier +: 7];

    logic                 stage7_clk;
    logic                 stage7_symbol_valid;
    logic                 stage7_meets;
    logic [6:0]           stage7_metric;
    logic [TAG_WIDTH-1:0] stage7_tag;

    bdp_clock_gate u_gate_stage7 (
        .clk       (clk),
        .enable    (mismatch_valid),
        .scan_en   (scan_en),
        .gated_clk (stage7_clk)
    );

    always_ff @(posedge clk) begin
        if (core_hold) begin
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= mismatch_valid;
        end
    end

    always_ff @(posedge stage7_clk) begin
        decision_carrier    <= mismatch_carrier;
        stage7_symbol_valid <= mismatch_symbol_valid;
        stage7_meets        <= metric >= threshold;
        stage7_metric       <= metric;
        stage7_tag          <= mismatch_tag;
    end

    // Tag fields: {beyond, index, run, timestamp}
    assign decision_index = stage7_tag[67:60];

    // ------------------------------------------------------------------------
    // Carrier state banks
    // ------------------------------------------------------------------------

    // A carrier's samples are at least 16 cycles apart, so its bank is read
    // and written back well before its next sample reaches this stage.

    logic [1:0]           search_bank      [16];
    logic [11:0]          holdoff_bank     [16];
    logic [5:0]           arm_bank         [16];
    logic [6:0]           best_metric_bank [16];
    logic                 best_offset_bank [16];
    logic [TAG_WIDTH-1:0] best_tag_bank    [16];

    logic [1:0]           current_search;
    logic [11:0]          current_holdoff;
    logic [5:0]           current_arm;
    logic [6:0]           current_best_metric;
    logic                 current_best_offset;
    logic [TAG_WIDTH-1:0] current_best_tag;
    logic                 enabled;

    assign current_search      = search_bank[decision_carrier];
    assign current_holdoff     = holdoff_bank[decision_carrier];
    assign current_arm         = arm_bank[decision_carrier];
    assign current_best_metric = best_metric_bank[decision_carrier];
    assign current_best_offset = best_offset_bank[decision_carrier];
    assign current_best_tag    = best_tag_bank[decision_carrier];
    assign enabled             = cfg_carrier_en[decision_carrier];

    // ------------------------------------------------------------------------
    // Peak search
    // ------------------------------------------------------------------------

    // The arm count saturates at 63, so the sample that finds it full and
    // brings its own valid symbol is the 64th in a row.
    logic       symbol_counts;
    logic       armed;
    logic [5:0] arm_next;

    assign symbol_counts = stage7_symbol_valid & enabled;
    assign armed         = symbol_counts & (current_arm == ARM_FULL);

    always_comb begin
        if (!symbol_counts) begin
            arm_next = '0;
        end else if (current_arm == ARM_FULL) begin
            arm_next = ARM_FULL;
        end else begin
            arm_next = current_arm + 6'd1;
        end
    end

    logic        idle;
    logic        trigger;
    logic        better;
    logic        finish;
    logic        record_write;
    logic [11:0] holdoff_after_third;
    logic [11:0] holdoff_after_second;
    logic [11:0] holdoff_after_first;
    logic [11:0] burst_holdoff;
    logic [1:0]  search_next;
    logic [11:0] holdoff_next;

    assign idle         = current_search == SEARCH_IDLE;
    assign trigger      = idle & (current_holdoff == 12'd0) & armed & stage7_meets;
    assign better       = stage7_metric > current_best_metric;
    assign finish       = current_search == SEARCH_THIRD;
    assign record_write = trigger | ((current_search == SEARCH_SECOND) & better);

    // Samples t+3 up to m+L are held off. The candidates for m = t, t+1
    // and t+2 are formed from the burst length alone, so the metric compare
    // only selects among them.
    assign holdoff_after_third  = cfg_burst_len;
    assign holdoff_after_second = (cfg_burst_len == 12'd0) ? 12'd0 : cfg_burst_len - 12'd1;
    assign holdoff_after_first  = (cfg_burst_len < 12'd2) ? 12'd0 : cfg_burst_len - 12'd2;

    always_comb begin
        if (better) begin
            burst_holdoff = holdoff_after_third;
        end else if (current_best_offset) begin
            burst_holdoff = holdoff_after_second;
        end else begin
            burst_holdoff = holdoff_after_first;
        end
    end

    always_comb begin
        if (idle) begin
            search_next  = trigger ? SEARCH_SECOND : SEARCH_IDLE;
            holdoff_next = (current_holdoff == 12'd0) ? 12'd0 : current_holdoff - 12'd1;
        end else if (current_search == SEARCH_SECOND) begin
            search_next  = SEARCH_THIRD;
            holdoff_next = current_holdoff;
        end else begin
            search_next  = SEARCH_IDLE;
            holdoff_next = burst_holdoff;
        end
    end

    // ------------------------------------------------------------------------
    // Per-carrier registers
    // ------------------------------------------------------------------------

    for (genvar c = 0; c < 16; c++) begin : g_carrier
        logic                 selected;
        logic                 control_clk;
        logic                 arm_clk;
        logic                 record_clk;
        logic [1:0]           search_state;
        logic [11:0]          holdoff;
        logic [5:0]           arm_count;
        logic [6:0]           best_metric;
        logic                 best_offset;
        logic [TAG_WIDTH-1:0] best_tag;

        assign selected = decision_valid & (decision_carrier == c[3:0]);

        // Search and hold-off
        bdp_clock_gate u_gate_control (
            .clk       (clk),
            .enable    (core_hold | selected),
            .scan_en   (scan_en),
            .gated_clk (control_clk)
        );

        always_ff @(posedge control_clk) begin
            if (core_hold) begin
                search_state <= SEARCH_IDLE;
                holdoff      <= '0;
            end else begin
                search_state <= search_next;
                holdoff      <= holdoff_next;
            end
        end

        // Arm count
        // A disabled carrier restarts its count at once, even when the
        // enable comes back before its next sample reaches this stage.
        bdp_clock_gate u_gate_arm (
            .clk       (clk),
            .enable    (core_hold | selected | (~cfg_carrier_en[c] & (|arm_count))),
            .scan_en   (scan_en),
            .gated_clk (arm_clk)
        );

        always_ff @(posedge arm_clk) begin
            if (core_hold | ~selected) begin
                arm_count <= '0;
            end else begin
                arm_count <= arm_next;
            end
        end

        // Best candidate
        bdp_clock_gate u_gate_record (
            .clk       (clk),
            .enable    (selected & record_write),
            .scan_en   (scan_en),
            .gated_clk (record_clk)
        );

        always_ff @(posedge record_clk) begin
            best_metric <= stage7_metric;
            best_offset <= ~idle;
            best_tag    <= stage7_tag;
        end

        assign search_bank[c]      = search_state;
        assign holdoff_bank[c]     = holdoff;
        assign arm_bank[c]         = arm_count;
        assign best_metric_bank[c] = best_metric;
        assign best_offset_bank[c] = best_offset;
        assign best_tag_bank[c]    = best_tag;
    end

    // ------------------------------------------------------------------------
    // Detection
    // ------------------------------------------------------------------------

    logic                 detect_clk;
    logic [TAG_WIDTH-1:0] det_tag;

    always_ff @(posedge clk) begin
        if (core_hold) begin
            det_valid <= 1'b0;
        end else begin
            det_valid <= decision_valid & finish;
        end
    end

    bdp_clock_gate u_gate_detect (
        .clk       (clk),
        .enable    (decision_valid & finish),
        .scan_en   (scan_en),
        .gated_clk (detect_clk)
    );

    // PRETRIG and BURST_LEN are taken at the decision, at the edge that
    // loads the carrier's hold-off from the same BURST_LEN, and the claim
    // reads these copies, so that one detection uses one value of each.
    always_ff @(posedge detect_clk) begin
        det_carrier   <= decision_carrier;
        det_pretrig   <= cfg_pretrig;
        det_burst_len <= cfg_burst_len;
        if (better) begin
            det_metric <= stage7_metric;
            det_tag    <= stage7_tag;
        end else begin
            det_metric <= current_best_metric;
            det_tag    <= current_best_tag;
        end
    end

    assign det_ts     = det_tag[47:0];
    assign det_run    = det_tag[59:48];
    assign det_index  = det_tag[67:60];
    assign det_beyond = det_tag[68];

endmodule
