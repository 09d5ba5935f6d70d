// ============================================================================
// bdp_history.sv: sign history read, shift and write-back
// ============================================================================

module bdp_history #(
    parameter int TAG_WIDTH = 69
) (
    input  logic                 clk,
    input  logic                 core_hold,
    input  logic                 scan_en,
    input  logic                 product_valid,
    input  logic [3:0]           product_carrier,
    input  logic                 product_phase,
    input  logic                 sign_valid,
    input  logic [3:0]           sign_carrier,
    input  logic                 sign_phase,
    input  logic                 sign_symbol_valid,
    input  logic [1:0]           sign_pair,
    input  logic [TAG_WIDTH-1:0] sign_tag,
    input  logic                 bist_mode,
    input  logic [1:0]           hist_bist_men,
    input  logic [1:0]           hist_bist_wen,
    input  logic [1:0]           hist_bist_ren,
    input  logic [5:0]           hist_bist_addr,
    input  logic [63:0]          hist_bist_din,
    input  logic [63:0]          hist_bist_bm,
    output logic [2*64-1:0]      hist_capture,
    output logic                 window_valid,
    output logic [3:0]           window_carrier,
    output logic                 window_symbol_valid,
    output logic [63:0]          window,
    output logic [TAG_WIDTH-1:0] window_tag
);

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    // Even carriers live in u_hist0 and odd ones in u_hist1, at word
    // {carrier[3:1], phase}. Symbol k of a word sits in bits 2k+1:2k with
    // the newest at the top, which lines it up with the pattern register.
    // The slot is read at edge 4 and the shifted word written back at edge 5
    // straight from DOUT. Consecutive samples alternate between the two
    // memories, so one memory never sees a read and a write in one cycle.

    logic [1:0]  hist_read;
    logic [1:0]  hist_write;
    logic [5:0]  read_address;
    logic [5:0]  write_address;
    logic [63:0] hist_dout [2];

    assign read_address  = {2'b00, product_carrier[3:1], product_phase};
    assign write_address = {2'b00, sign_carrier[3:1], sign_phase};

    assign hist_read[0]  = product_valid & ~product_carrier[0];
    assign hist_read[1]  = product_valid & product_carrier[0];
    assign hist_write[0] = sign_valid & ~sign_carrier[0];
    assign hist_write[1] = sign_valid & sign_carrier[0];

    bdp_sram_hist u_hist0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (hist_read[0] | hist_write[0]),
        .wen       (hist_write[0]),
        .ren       (hist_read[0]),
        .addr      (hist_write[0] ? write_address : read_address),
        .din       ({sign_pair, hist_dout[0][63:2]}),
        .dout      (hist_dout[0]),
        .bist_mode (bist_mode),
        .bist_men  (hist_bist_men[0]),
        .bist_wen  (hist_bist_wen[0]),
        .bist_ren  (hist_bist_ren[0]),
        .bist_addr (hist_bist_addr),
        .bist_din  (hist_bist_din),
        .bist_bm   (hist_bist_bm),
        .capture   (hist_capture[63:0])
    );

    bdp_sram_hist u_hist1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .men       (hist_read[1] | hist_write[1]),
        .wen       (hist_write[1]),
        .ren       (hist_read[1]),
        .addr      (hist_write[1] ? write_address : read_address),
        .din       ({sign_pair, hist_dout[1][63:2]}),
        .dout      (hist_dout[1]),
        .bist_mode (bist_mode),
        .bist_men  (hist_bist_men[1]),
        .bist_wen  (hist_bist_wen[1]),
        .bist_ren  (hist_bist_ren[1]),
        .bist_addr (hist_bist_addr),
        .bist_din  (hist_bist_din),
        .bist_bm   (hist_bist_bm),
        .capture   (hist_capture[127:64])
    );

    // Port use
    // The checks also stay off while the hold is still unknown after power-up.
    hist0_exclusive: assert property (@(posedge clk) disable iff (core_hold !== 1'b0) !(hist_read[0] && hist_write[0]));
    hist1_exclusive: assert property (@(posedge clk) disable iff (core_hold !== 1'b0) !(hist_read[1] && hist_write[1]));

    // ------------------------------------------------------------------------
    // Stage 5: newest symbol joins the captured history
    // ------------------------------------------------------------------------

    logic [1:0] window_sign;
    logic       stage5_clk;

    bdp_clock_gate u_gate_stage5 (
        .clk       (clk),
        .enable    (sign_valid),
        .scan_en   (scan_en),
        .gated_clk (stage5_clk)
    );

    always_ff @(posedge clk) begin
        if (core_hold) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= sign_valid;
        end
    end

    always_ff @(posedge stage5_clk) begin
        window_carrier      <= sign_carrier;
        window_symbol_valid <= sign_symbol_valid;
        window_sign         <= sign_pair;
        window_tag          <= sign_tag;
    end

    assign window = window_carrier[0] ? {window_sign, hist_capture[127:66]} : {window_sign, hist_capture[63:2]};

endmodule
