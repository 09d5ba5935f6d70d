// ============================================================================
// bdp_sram_ring.sv: 512x32 two-port ring memory with read-data capture
// ============================================================================

module bdp_sram_ring (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        a_read,
    input  logic        a_write,
    input  logic [8:0]  a_address,
    input  logic [31:0] a_data,
    output logic [31:0] a_capture,

    input  logic        b_read,
    input  logic [8:0]  b_address,
    output logic [31:0] b_capture,

    input  logic        bist_mode,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm
);

    logic        a_enable;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        a_read_pending;
    logic        b_read_pending;
    logic        a_capture_clk;
    logic        b_capture_clk;

    assign a_enable = a_read | a_write;

    // ------------------------------------------------------------------------
    // Read-data capture
    // ------------------------------------------------------------------------

    // These flops sit at the DOUT pins and take every read, functional or
    // test, one edge after the macro latched it. They hold data only, so they
    // have no reset and keep capturing while the core is held.
    always_ff @(posedge clk) begin
        a_read_pending <= bist_mode ? (bist_a_men & bist_a_ren) : a_read;
        b_read_pending <= bist_mode ? (bist_b_men & bist_b_ren) : b_read;
    end

    bdp_clock_gate u_gate_capture_a (
        .clk       (clk),
        .enable    (a_read_pending),
        .scan_en   (scan_en),
        .gated_clk (a_capture_clk)
    );

    bdp_clock_gate u_gate_capture_b (
        .clk       (clk),
        .enable    (b_read_pending),
        .scan_en   (scan_en),
        .gated_clk (b_capture_clk)
    );

    always_ff @(posedge a_capture_clk) begin
        a_capture <= a_dout;
    end

    always_ff @(posedge b_capture_clk) begin
        b_capture <= b_dout;
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (a_read),
        .A_ADDR      (a_address),
        .A_DIN       (a_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_mode),
        .A_BIST_MEN  (bist_a_men),
        .A_BIST_WEN  (bist_a_wen),
        .A_BIST_REN  (bist_a_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm),
        .B_CLK       (clk),
        .B_MEN       (b_read),
        .B_WEN       (1'b0),
        .B_REN       (b_read),
        .B_ADDR      (b_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_mode),
        .B_BIST_MEN  (bist_b_men),
        .B_BIST_WEN  (bist_b_wen),
        .B_BIST_REN  (bist_b_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_din),
        .B_BIST_BM   (bist_bm)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The macro has no collision handling and its model returns the old word,
    // so a read of the word being written would pass in simulation unseen.
    // The mode is tested on its sampled value, which is unknown until the
    // first reset edge, so the checks start only once the mode is known.
    property read_apart_from_write;
        @(posedge clk)
        (!bist_mode && b_read && a_write) |-> (a_address != b_address);
    endproperty

    assert_read_apart_from_write: assert property (read_apart_from_write);

    property port_a_single_access;
        @(posedge clk)
        !bist_mode |-> !(a_read && a_write);
    endproperty

    assert_port_a_single_access: assert property (port_a_single_access);

endmodule
