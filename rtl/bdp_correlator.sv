// ============================================================================
// bdp_correlator.sv: 32-symbol correlation with the unique word
// ============================================================================

module bdp_correlator #(
    parameter int TAG_WIDTH = 69
) (
    input  logic                 clk,
    input  logic                 core_hold,
    input  logic                 scan_en,
    input  logic                 window_valid,
    input  logic [3:0]           window_carrier,
    input  logic                 window_symbol_valid,
    input  logic [63:0]          window,
    input  logic [TAG_WIDTH-1:0] window_tag,
    input  logic [63:0]          cfg_uw,
    output logic                 mismatch_valid,
    output logic [3:0]           mismatch_carrier,
    output logic                 mismatch_symbol_valid,
    output logic [6:0]           mismatch_same,
    output logic [5:0]           mismatch_cross_iq,
    output logic [5:0]           mismatch_cross_qi,
    output logic [TAG_WIDTH-1:0] mismatch_tag
);

    // With s the received and u the pattern sign bits, each symbol adds
    // 2 - 2(sI^uI) - 2(sQ^uQ) to CR and 2(sI^uQ) - 2(sQ^uI) to CI, so both
    // sums follow from three mismatch counts: CR = 64 - 2 same and
    // CI = 2 (cross_iq - cross_qi). The counts are registered as they are.

    function automatic logic [6:0] count_ones(input logic [63:0] bits);
        logic [6:0] total;
        total = '0;
        for (int k = 0; k < 64; k++) begin
            total = total + 7'(bits[k]);
        end
        count_ones = total;
    endfunction

    logic [63:0] same_mismatch;
    logic [31:0] cross_iq;
    logic [31:0] cross_qi;
    logic [6:0]  same_count;
    logic [5:0]  iq_count;
    logic [5:0]  qi_count;

    assign same_mismatch = window ^ cfg_uw;

    for (genvar k = 0; k < 32; k++) begin : g_symbol
        assign cross_iq[k] = window[2*k] ^ cfg_uw[2*k+1];
        assign cross_qi[k] = window[2*k+1] ^ cfg_uw[2*k];
    end

    assign same_count = count_ones(same_mismatch);
    assign iq_count   = 6'(count_ones({32'd0, cross_iq}));
    assign qi_count   = 6'(count_ones({32'd0, cross_qi}));

    // Stage 6: mismatch counts
    logic stage6_clk;

    bdp_clock_gate u_gate_stage6 (
        .clk       (clk),
        .enable    (window_valid),
        .scan_en   (scan_en),
        .gated_clk (stage6_clk)
    );

    always_ff @(posedge clk) begin
        if (core_hold) begin
            mismatch_valid <= 1'b0;
        end else begin
            mismatch_valid <= window_valid;
        end
    end

    always_ff @(posedge stage6_clk) begin
        mismatch_carrier      <= window_carrier;
        mismatch_symbol_valid <= window_symbol_valid;
        mismatch_same         <= same_count;
        mismatch_cross_iq     <= iq_count;
        mismatch_cross_qi     <= qi_count;
        mismatch_tag          <= window_tag;
    end

endmodule
