// ============================================================================
// bdp_diffmul.sv: signs of the differential product x[n]*conj(x[n-2])
// ============================================================================

module bdp_diffmul #(
    parameter int TAG_WIDTH = 69
) (
    input  logic                 clk,
    input  logic                 core_hold,
    input  logic                 scan_en,
    input  logic                 acc_valid,
    input  logic [3:0]           acc_carrier,
    input  logic [31:0]          acc_sample,
    input  logic [7:0]           acc_index,
    input  logic                 acc_beyond,
    input  logic [TAG_WIDTH-1:0] acc_tag,
    input  logic [31:0]          prev_sample,
    output logic                 product_valid,
    output logic [3:0]           product_carrier,
    output logic                 product_phase,
    output logic                 sign_valid,
    output logic [3:0]           sign_carrier,
    output logic                 sign_phase,
    output logic                 sign_symbol_valid,
    output logic [1:0]           sign_pair,
    output logic [TAG_WIDTH-1:0] sign_tag
);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each 16x16 product is split on the first factor into a signed high
    // byte and an unsigned low byte. Both halves fit 24 bits.
    function automatic logic signed [23:0] high_product(input logic [7:0] high_byte, input logic [15:0] other);
        high_product = $signed(high_byte) * $signed(other);
    endfunction

    function automatic logic signed [23:0] low_product(input logic [7:0] low_byte, input logic [15:0] other);
        low_product = $signed({1'b0, low_byte}) * $signed(other);
    endfunction

    function automatic logic signed [33:0] widen(input logic signed [23:0] value);
        widen = {{10{value[23]}}, value};
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: accepted sample
    // ------------------------------------------------------------------------

    logic                 stage1_valid;
    logic [3:0]           stage1_carrier;
    logic                 stage1_phase;
    logic                 stage1_symbol_valid;
    logic [31:0]          stage1_sample;
    logic [TAG_WIDTH-1:0] stage1_tag;
    logic                 stage1_clk;

    bdp_clock_gate u_gate_stage1 (
        .clk       (clk),
        .enable    (acc_valid),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge clk) begin
        if (core_hold) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= acc_valid;
        end
    end

    always_ff @(posedge stage1_clk) begin
        stage1_carrier      <= acc_carrier;
        stage1_phase        <= acc_index[0];
        stage1_symbol_valid <= acc_beyond | (|acc_index[7:1]);
        stage1_sample       <= acc_sample;
        stage1_tag          <= acc_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 2: aligned with x[n-2] at the ring capture registers
    // ------------------------------------------------------------------------

    logic                 stage2_valid;
    logic [3:0]           stage2_carrier;
    logic                 stage2_phase;
    logic                 stage2_symbol_valid;
    logic [31:0]          stage2_sample;
    logic [TAG_WIDTH-1:0] stage2_tag;
    logic                 stage2_clk;

    bdp_clock_gate u_gate_stage2 (
        .clk       (clk),
        .enable    (stage1_valid),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge clk) begin
        if (core_hold) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge stage2_clk) begin
        stage2_carrier      <= stage1_carrier;
        stage2_phase        <= stage1_phase;
        stage2_symbol_valid <= stage1_symbol_valid;
        stage2_sample       <= stage1_sample;
        stage2_tag          <= stage1_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 3: partial products
    // ------------------------------------------------------------------------

    logic [15:0] current_i;
    logic [15:0] current_q;
    logic [15:0] previous_i;
    logic [15:0] previous_q;

    assign current_i  = stage2_sample[31:16];
    assign current_q  = stage2_sample[15:0];
    assign previous_i = prev_sample[31:16];
    assign previous_q = prev_sample[15:0];

    logic                 stage3_symbol_valid;
    logic [TAG_WIDTH-1:0] stage3_tag;
    logic signed [23:0]   ii_high;
    logic signed [23:0]   ii_low;
    logic signed [23:0]   qq_high;
    logic signed [23:0]   qq_low;
    logic signed [23:0]   qi_high;
    logic signed [23:0]   qi_low;
    logic signed [23:0]   iq_high;
    logic signed [23:0]   iq_low;
    logic                 stage3_clk;

    bdp_clock_gate u_gate_stage3 (
        .clk       (clk),
        .enable    (stage2_valid),
        .scan_en   (scan_en),
        .gated_clk (stage3_clk)
    );

    always_ff @(posedge clk) begin
        if (core_hold) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= stage2_valid;
        end
    end

    always_ff @(posedge stage3_clk) begin
        product_carrier     <= stage2_carrier;
        product_phase       <= stage2_phase;
        stage3_symbol_valid <= stage2_symbol_valid;
        stage3_tag          <= stage2_tag;
        ii_high             <= high_product(current_i[15:8], previous_i);
        ii_low              <= low_product(current_i[7:0], previous_i);
        qq_high             <= high_product(current_q[15:8], previous_q);
        qq_low              <= low_product(current_q[7:0], previous_q);
        qi_high             <= high_product(current_q[15:8], previous_i);
        qi_low              <= low_product(current_q[7:0], previous_i);
        iq_high             <= high_product(current_i[15:8], previous_q);
        iq_low              <= low_product(current_i[7:0], previous_q);
    end

    // ------------------------------------------------------------------------
    // Stage 4: sign pair
    // ------------------------------------------------------------------------

    logic signed [33:0] real_part;
    logic signed [33:0] imag_part;

    assign real_part = (widen(ii_high) <<< 8) + widen(ii_low) + (widen(qq_high) <<< 8) + widen(qq_low);
    assign imag_part = (widen(qi_high) <<< 8) + widen(qi_low) - (widen(iq_high) <<< 8) - widen(iq_low);

    logic stage4_clk;

    bdp_clock_gate u_gate_stage4 (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .gated_clk (stage4_clk)
    );

    always_ff @(posedge clk) begin
        if (core_hold) begin
            sign_valid <= 1'b0;
        end else begin
            sign_valid <= product_valid;
        end
    end

    // An invalid symbol is stored as 0 so that x[n-2] words never written
    // since reset cannot carry unknown values into the history.
    always_ff @(posedge stage4_clk) begin
        sign_carrier      <= product_carrier;
        sign_phase        <= product_phase;
        sign_symbol_valid <= stage3_symbol_valid;
        sign_pair[0]      <= (real_part < 34'sd0) & stage3_symbol_valid;
        sign_pair[1]      <= (imag_part < 34'sd0) & stage3_symbol_valid;
        sign_tag          <= stage3_tag;
    end

endmodule
