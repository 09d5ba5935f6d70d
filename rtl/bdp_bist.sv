// ============================================================================
// bdp_bist.sv: memory test port, test bus and read-back
// ============================================================================

module bdp_bist (
    input  logic              clk,
    input  logic              core_rst,
    input  logic              bist_en,
    input  logic [2:0]        bist_sel,
    input  logic              bist_port_b,
    input  logic [8:0]        bist_addr,
    input  logic [63:0]       bist_wdata,
    input  logic [63:0]       bist_bm,
    input  logic              bist_we,
    input  logic              bist_re,
    output logic [63:0]       bist_rdata,
    output logic              bist_mode,
    output logic [3:0]        ring_bist_a_men,
    output logic [3:0]        ring_bist_a_wen,
    output logic [3:0]        ring_bist_a_ren,
    output logic [3:0]        ring_bist_b_men,
    output logic [3:0]        ring_bist_b_wen,
    output logic [3:0]        ring_bist_b_ren,
    output logic [8:0]        ring_bist_addr,
    output logic [31:0]       ring_bist_din,
    output logic [31:0]       ring_bist_bm,
    input  logic [4*32-1:0]   ring_a_capture,
    input  logic [4*32-1:0]   ring_b_capture,
    output logic [1:0]        hist_bist_men,
    output logic [1:0]        hist_bist_wen,
    output logic [1:0]        hist_bist_ren,
    output logic [5:0]        hist_bist_addr,
    output logic [63:0]       hist_bist_din,
    output logic [63:0]       hist_bist_bm,
    input  logic [2*64-1:0]   hist_capture
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic        test_enable;
    logic [2:0]  test_select;
    logic        test_port_b;
    logic [8:0]  test_address;
    logic [63:0] test_wdata;
    logic [63:0] test_mask;
    logic        test_write;
    logic        test_read;

    always_ff @(posedge clk) begin
        test_enable  <= bist_en;
        test_select  <= bist_sel;
        test_port_b  <= bist_port_b;
        test_address <= bist_addr;
        test_wdata   <= bist_wdata;
        test_mask    <= bist_bm;
        test_write   <= bist_we;
        test_read    <= bist_re;
    end

    assign bist_mode = test_enable;

    // ------------------------------------------------------------------------
    // Test bus
    // ------------------------------------------------------------------------

    // The port registers drive the macro test pins through the select
    // decode alone, so an access presented at edge k reaches its memory at
    // edge k+1.
    logic access;

    assign access = test_enable & ~core_rst & (test_write | test_read);

    for (genvar r = 0; r < 4; r++) begin : g_ring_select
        logic ring_selected;

        assign ring_selected      = access & (test_select == 3'(r));
        assign ring_bist_a_men[r] = ring_selected & ~test_port_b;
        assign ring_bist_a_wen[r] = ring_selected & ~test_port_b & test_write;
        assign ring_bist_a_ren[r] = ring_selected & ~test_port_b & test_read;
        assign ring_bist_b_men[r] = ring_selected & test_port_b;
        assign ring_bist_b_wen[r] = ring_selected & test_port_b & test_write;
        assign ring_bist_b_ren[r] = ring_selected & test_port_b & test_read;
    end

    for (genvar h = 0; h < 2; h++) begin : g_hist_select
        logic hist_selected;

        assign hist_selected    = access & (test_select == 3'(4 + h));
        assign hist_bist_men[h] = hist_selected;
        assign hist_bist_wen[h] = hist_selected & test_write;
        assign hist_bist_ren[h] = hist_selected & test_read;
    end

    assign ring_bist_addr = test_address;
    assign ring_bist_din  = test_wdata[31:0];
    assign ring_bist_bm   = test_mask[31:0];
    assign hist_bist_addr = test_address[5:0];
    assign hist_bist_din  = test_wdata;
    assign hist_bist_bm   = test_mask;

    // ------------------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------------------

    // Edge k+1: macro read. Edge k+2: capture registers at the DOUT pins.
    // Edge k+3: bist_rdata, selected from the capture registers.
    logic       read_at_macro;
    logic [2:0] read_select_at_macro;
    logic       read_port_b_at_macro;
    logic       read_captured;
    logic [2:0] read_select_captured;
    logic       read_port_b_captured;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            read_at_macro <= 1'b0;
            read_captured <= 1'b0;
        end else begin
            read_at_macro <= access & test_read & (test_select <= 3'd5);
            read_captured <= read_at_macro;
        end
    end

    always_ff @(posedge clk) begin
        read_select_at_macro <= test_select;
        read_port_b_at_macro <= test_port_b;
        read_select_captured <= read_select_at_macro;
        read_port_b_captured <= read_port_b_at_macro;
    end

    logic [63:0] read_word;

    always_comb begin
        if (read_select_captured[2]) begin
            read_word = hist_capture[64*read_select_captured[0] +: 64];
        end else if (read_port_b_captured) begin
            read_word = {32'd0, ring_b_capture[32*read_select_captured[1:0] +: 32]};
        end else begin
            read_word = {32'd0, ring_a_capture[32*read_select_captured[1:0] +: 32]};
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            bist_rdata <= '0;
        end else if (read_captured && bist_mode) begin
            bist_rdata <= read_word;
        end else begin
            bist_rdata <= '0;
        end
    end

endmodule
