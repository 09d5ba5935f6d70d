// ============================================================================
// bdp_arbiter.sv: rotating-priority grant of the ring read port
// ============================================================================

module bdp_arbiter #(
    parameter  int NUM_CONTEXTS = 16,
    localparam int T            = $clog2(NUM_CONTEXTS)
) (
    input  logic                    clk,
    input  logic                    core_hold,
    input  logic                    scan_en,

    input  logic [NUM_CONTEXTS-1:0] cand_idle,
    input  logic [NUM_CONTEXTS-1:0] cand_served,
    input  logic                    credit_ok,

    output logic [NUM_CONTEXTS-1:0] grant,
    output logic                    grant_valid,
    output logic [T-1:0]            grant_index
);

    logic [NUM_CONTEXTS-1:0] request;
    logic [NUM_CONTEXTS-1:0] above_last;
    logic [NUM_CONTEXTS-1:0] eligible;
    logic [NUM_CONTEXTS-1:0] eligible_high;
    logic [NUM_CONTEXTS-1:0] below_eligible;
    logic [NUM_CONTEXTS-1:0] below_high;
    logic                    any_high;
    logic                    priority_clk;

    // Exclusive prefix OR in log depth, so bit i is set when any bit below it is
    function automatic logic [NUM_CONTEXTS-1:0] lower_any(input logic [NUM_CONTEXTS-1:0] bits);
        logic [NUM_CONTEXTS-1:0] span;
        span = bits << 1;
        for (int step = 1; step < NUM_CONTEXTS; step = step * 2) begin
            span = span | (span << step);
        end
        return span;
    endfunction

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // Contexts above the last one served come first, so the context just
    // served has the lowest priority in the next cycle.
    assign eligible       = request & {NUM_CONTEXTS{credit_ok}};
    assign eligible_high  = eligible & above_last;
    assign below_eligible = lower_any(eligible);
    assign below_high     = lower_any(eligible_high);
    assign any_high       = below_high[NUM_CONTEXTS-1] | eligible_high[NUM_CONTEXTS-1];
    assign grant_valid    = below_eligible[NUM_CONTEXTS-1] | eligible[NUM_CONTEXTS-1];

    assign grant = any_high ? (eligible_high & ~below_high) : (eligible & ~below_eligible);

    always_comb begin
        grant_index = '0;
        for (int bit_index = 0; bit_index < T; bit_index++) begin
            for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
                if (context_index[bit_index]) begin
                    grant_index[bit_index] = grant_index[bit_index] | grant[context_index];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request and priority registers
    // ------------------------------------------------------------------------

    // Only the candidate that this cycle's grant selects is registered, so
    // the request of the next cycle already counts the beat taken now.
    always_ff @(posedge clk) begin
        if (core_hold) begin
            request <= '0;
        end else begin
            request <= (grant & cand_served) | (~grant & cand_idle);
        end
    end

    // The prefix of the granted one-hot equals the prefix of the vector it
    // was picked from, so the new priority mask needs no second prefix.
    bdp_clock_gate u_gate_priority (
        .clk       (clk),
        .enable    (core_hold | grant_valid),
        .scan_en   (scan_en),
        .gated_clk (priority_clk)
    );

    always_ff @(posedge priority_clk) begin
        if (core_hold) begin
            above_last <= '0;
        end else begin
            above_last <= any_high ? below_high : below_eligible;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    property one_grant;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        (grant & (grant - 1'b1)) == '0;
    endproperty

    assert_one_grant: assert property (one_grant);

    property grant_only_with_credit;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        grant_valid |-> credit_ok;
    endproperty

    assert_grant_only_with_credit: assert property (grant_only_with_credit);

endmodule
