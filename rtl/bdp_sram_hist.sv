// ============================================================================
// bdp_sram_hist.sv: 64x64 history memory with read-data capture
// ============================================================================

module bdp_sram_hist (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [5:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] dout,
    input  logic        bist_mode,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [5:0]  bist_addr,
    input  logic [63:0] bist_din,
    input  logic [63:0] bist_bm,
    output logic [63:0] capture
);

    logic read_pending;
    logic capture_clk;

    // Read-data capture
    // These flops sit at the DOUT pins and take every read, functional or
    // test, one edge after the macro latched it. They hold data only.
    always_ff @(posedge clk) begin
        read_pending <= bist_mode ? (bist_men & bist_ren) : (men & ren);
    end

    bdp_clock_gate u_gate_capture (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= dout;
    end

    // Macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_mode),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

endmodule
