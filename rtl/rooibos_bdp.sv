// ============================================================================
// rooibos_bdp.sv: burst detector and snapshot packetizer, top level
// ============================================================================

module rooibos_bdp #(
    parameter int NUM_CONTEXTS = 24,
    localparam int T = $clog2(NUM_CONTEXTS)
) (
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,
    input  logic         smp_valid,
    input  logic [15:0]  smp_i,
    input  logic [15:0]  smp_q,
    input  logic [3:0]   smp_carrier,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [31:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic [T-1:0] m_axis_tid,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [11:0]  s_axil_araddr,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    input  logic         tmr_load,
    input  logic [47:0]  tmr_value,
    input  logic         bist_en,
    input  logic [2:0]   bist_sel,
    input  logic         bist_port_b,
    input  logic [8:0]   bist_addr,
    input  logic [63:0]  bist_wdata,
    input  logic [63:0]  bist_bm,
    input  logic         bist_we,
    input  logic         bist_re,
    output logic [63:0]  bist_rdata,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Sample tag: {beyond, index, run length, timestamp}
    localparam int TAG_WIDTH = 69;

    // The chains are stitched after placement.
    assign scan_out = '0;

    // ========================================================================
    // Resets and mode
    // ========================================================================

    logic core_rst;
    logic cfg_rst;
    logic bist_mode;
    logic core_hold;

    bdp_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_port_n (core_rst_n),
        .scan_mode  (scan_mode),
        .rst        (core_rst)
    );

    bdp_reset_sync u_cfg_reset (
        .clk        (cfg_clk),
        .rst_port_n (cfg_rst_n),
        .scan_mode  (scan_mode),
        .rst        (cfg_rst)
    );

    assign core_hold = core_rst | bist_mode;

    // ========================================================================
    // Registers and counters
    // ========================================================================

    logic [63:0]     cfg_uw;
    logic [16*7-1:0] cfg_thresh;
    logic [15:0]     cfg_carrier_en;
    logic [6:0]      cfg_pretrig;
    logic [11:0]     cfg_burst_len;
    logic [4:0]      cnt_clear;
    logic            cfg_phase;
    logic [5*32-1:0] counter_values;
    logic            evt_rotation;
    logic            evt_detect;
    logic            evt_drop;
    logic            evt_packet;
    logic            evt_trunc;

    bdp_regs #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_regs (
        .cfg_clk        (cfg_clk),
        .cfg_rst        (cfg_rst),
        .scan_en        (scan_en),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .core_rst       (core_rst),
        .bist_mode      (bist_mode),
        .counter_values (counter_values),
        .cfg_uw         (cfg_uw),
        .cfg_thresh     (cfg_thresh),
        .cfg_carrier_en (cfg_carrier_en),
        .cfg_pretrig    (cfg_pretrig),
        .cfg_burst_len  (cfg_burst_len),
        .cnt_clear      (cnt_clear),
        .cfg_phase      (cfg_phase)
    );

    bdp_counters u_counters (
        .clk            (core_clk),
        .core_hold      (core_hold),
        .scan_en        (scan_en),
        .cnt_clear      (cnt_clear),
        .cfg_phase      (cfg_phase),
        .evt_detect     (evt_detect),
        .evt_drop       (evt_drop),
        .evt_rotation   (evt_rotation),
        .evt_packet     (evt_packet),
        .evt_trunc      (evt_trunc),
        .counter_values (counter_values)
    );

    // ========================================================================
    // Memory test
    // ========================================================================

    logic [3:0]     ring_bist_a_men;
    logic [3:0]     ring_bist_a_wen;
    logic [3:0]     ring_bist_a_ren;
    logic [3:0]     ring_bist_b_men;
    logic [3:0]     ring_bist_b_wen;
    logic [3:0]     ring_bist_b_ren;
    logic [8:0]     ring_bist_addr;
    logic [31:0]    ring_bist_din;
    logic [31:0]    ring_bist_bm;
    logic [4*32-1:0] ring_a_capture;
    logic [4*32-1:0] ring_b_capture;
    logic [1:0]     hist_bist_men;
    logic [1:0]     hist_bist_wen;
    logic [1:0]     hist_bist_ren;
    logic [5:0]     hist_bist_addr;
    logic [63:0]    hist_bist_din;
    logic [63:0]    hist_bist_bm;
    logic [2*64-1:0] hist_capture;

    bdp_bist u_bist (
        .clk             (core_clk),
        .core_rst        (core_rst),
        .bist_en         (bist_en),
        .bist_sel        (bist_sel),
        .bist_port_b     (bist_port_b),
        .bist_addr       (bist_addr),
        .bist_wdata      (bist_wdata),
        .bist_bm         (bist_bm),
        .bist_we         (bist_we),
        .bist_re         (bist_re),
        .bist_rdata      (bist_rdata),
        .bist_mode       (bist_mode),
        .ring_bist_a_men (ring_bist_a_men),
        .ring_bist_a_wen (ring_bist_a_wen),
        .ring_bist_a_ren (ring_bist_a_ren),
        .ring_bist_b_men (ring_bist_b_men),
        .ring_bist_b_wen (ring_bist_b_wen),
        .ring_bist_b_ren (ring_bist_b_ren),
        .ring_bist_addr  (ring_bist_addr),
        .ring_bist_din   (ring_bist_din),
        .ring_bist_bm    (ring_bist_bm),
        .ring_a_capture  (ring_a_capture),
        .ring_b_capture  (ring_b_capture),
        .hist_bist_men   (hist_bist_men),
        .hist_bist_wen   (hist_bist_wen),
        .hist_bist_ren   (hist_bist_ren),
        .hist_bist_addr  (hist_bist_addr),
        .hist_bist_din   (hist_bist_din),
        .hist_bist_bm    (hist_bist_bm),
        .hist_capture    (hist_capture)
    );

    // ========================================================================
    // Ingress and time
    // ========================================================================

    logic        port_enable;
    logic        load_taken;
    logic [47:0] sample_timestamp;
    logic [11:0] run_length;
    logic        acc_valid;
    logic [3:0]  acc_carrier;
    logic [31:0] acc_sample;
    logic [7:0]  acc_index;
    logic        acc_beyond;
    logic [31:0] prev_sample;

    bdp_timebase u_timebase (
        .clk         (core_clk),
        .core_hold   (core_hold),
        .port_enable (port_enable),
        .tmr_load    (tmr_load),
        .tmr_value   (tmr_value),
        .load_taken  (load_taken),
        .timestamp   (sample_timestamp)
    );

    bdp_ingress u_ingress (
        .clk          (core_clk),
        .core_hold    (core_hold),
        .smp_valid    (smp_valid),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .smp_carrier  (smp_carrier),
        .load_taken   (load_taken),
        .port_enable  (port_enable),
        .acc_valid    (acc_valid),
        .acc_carrier  (acc_carrier),
        .acc_sample   (acc_sample),
        .run_length   (run_length),
        .evt_rotation (evt_rotation)
    );

    // ========================================================================
    // Detector
    // ========================================================================

    logic                 product_valid;
    logic [3:0]           product_carrier;
    logic                 product_phase;
    logic                 sign_valid;
    logic [3:0]           sign_carrier;
    logic                 sign_phase;
    logic                 sign_symbol_valid;
    logic [1:0]           sign_pair;
    logic [TAG_WIDTH-1:0] sign_tag;
    logic                 window_valid;
    logic [3:0]           window_carrier;
    logic                 window_symbol_valid;
    logic [63:0]          window;
    logic [TAG_WIDTH-1:0] window_tag;
    logic                 mismatch_valid;
    logic [3:0]           mismatch_carrier;
    logic                 mismatch_symbol_valid;
    logic [6:0]           mismatch_same;
    logic [5:0]           mismatch_cross_iq;
    logic [5:0]           mismatch_cross_qi;
    logic                 decision_valid;
    logic [3:0]           decision_carrier;
    logic [7:0]           decision_index;
    logic [TAG_WIDTH-1:0] mismatch_tag;
    logic                 det_valid;
    logic [3:0]           det_carrier;
    logic [6:0]           det_metric;
    logic [7:0]           det_index;
    logic                 det_beyond;
    logic [47:0]          det_ts;
    logic [11:0]          det_run;
    logic [6:0]           det_pretrig;
    logic [11:0]          det_burst_len;

    bdp_diffmul #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_diffmul (
        .clk               (core_clk),
        .core_hold         (core_hold),
        .scan_en           (scan_en),
        .acc_valid         (acc_valid),
        .acc_carrier       (acc_carrier),
        .acc_sample        (acc_sample),
        .acc_index         (acc_index),
        .acc_beyond        (acc_beyond),
        .acc_tag           ({acc_beyond, acc_index, run_length, sample_timestamp}),
        .prev_sample       (prev_sample),
        .product_valid     (product_valid),
        .product_carrier   (product_carrier),
        .product_phase     (product_phase),
        .sign_valid        (sign_valid),
        .sign_carrier      (sign_carrier),
        .sign_phase        (sign_phase),
        .sign_symbol_valid (sign_symbol_valid),
        .sign_pair         (sign_pair),
        .sign_tag          (sign_tag)
    );

    bdp_history #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_history (
        .clk                 (core_clk),
        .core_hold           (core_hold),
        .scan_en             (scan_en),
        .product_valid       (product_valid),
        .product_carrier     (product_carrier),
        .product_phase       (product_phase),
        .sign_valid          (sign_valid),
        .sign_carrier        (sign_carrier),
        .sign_phase          (sign_phase),
        .sign_symbol_valid   (sign_symbol_valid),
        .sign_pair           (sign_pair),
        .sign_tag            (sign_tag),
        .bist_mode           (bist_mode),
        .hist_bist_men       (hist_bist_men),
        .hist_bist_wen       (hist_bist_wen),
        .hist_bist_ren       (hist_bist_ren),
        .hist_bist_addr      (hist_bist_addr),
        .hist_bist_din       (hist_bist_din),
        .hist_bist_bm        (hist_bist_bm),
        .hist_capture        (hist_capture),
        .window_valid        (window_valid),
        .window_carrier      (window_carrier),
        .window_symbol_valid (window_symbol_valid),
        .window              (window),
        .window_tag          (window_tag)
    );

    bdp_correlator #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_correlator (
        .clk                 (core_clk),
        .core_hold           (core_hold),
        .scan_en             (scan_en),
        .window_valid        (window_valid),
        .window_carrier      (window_carrier),
        .window_symbol_valid (window_symbol_valid),
        .window              (window),
        .window_tag          (window_tag),
        .cfg_uw              (cfg_uw),
        .mismatch_valid          (mismatch_valid),
        .mismatch_carrier        (mismatch_carrier),
        .mismatch_symbol_valid   (mismatch_symbol_valid),
        .mismatch_same           (mismatch_same),
        .mismatch_cross_iq       (mismatch_cross_iq),
        .mismatch_cross_qi       (mismatch_cross_qi),
        .mismatch_tag            (mismatch_tag)
    );

    bdp_peak #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_peak (
        .clk               (core_clk),
        .core_hold         (core_hold),
        .scan_en           (scan_en),
        .mismatch_valid        (mismatch_valid),
        .mismatch_carrier      (mismatch_carrier),
        .mismatch_symbol_valid (mismatch_symbol_valid),
        .mismatch_same         (mismatch_same),
        .mismatch_cross_iq     (mismatch_cross_iq),
        .mismatch_cross_qi     (mismatch_cross_qi),
        .mismatch_tag          (mismatch_tag),
        .cfg_thresh        (cfg_thresh),
        .cfg_carrier_en    (cfg_carrier_en),
        .cfg_pretrig       (cfg_pretrig),
        .cfg_burst_len     (cfg_burst_len),
        .decision_valid    (decision_valid),
        .decision_carrier  (decision_carrier),
        .decision_index    (decision_index),
        .det_valid         (det_valid),
        .det_carrier       (det_carrier),
        .det_metric        (det_metric),
        .det_index         (det_index),
        .det_beyond        (det_beyond),
        .det_ts            (det_ts),
        .det_run           (det_run),
        .det_pretrig       (det_pretrig),
        .det_burst_len     (det_burst_len)
    );

    // ========================================================================
    // Ring buffers and readout
    // ========================================================================

    logic            ring_accept;
    logic [3:0]      ring_accept_carrier;
    logic [16*8-1:0] ring_count;
    logic [3:0]      ring_read_select;
    logic [8:0]      ring_read_address;

    bdp_ring u_ring (
        .clk                 (core_clk),
        .core_hold           (core_hold),
        .scan_en             (scan_en),
        .acc_valid           (acc_valid),
        .acc_carrier         (acc_carrier),
        .acc_sample          (acc_sample),
        .acc_index           (acc_index),
        .acc_beyond          (acc_beyond),
        .prev_sample         (prev_sample),
        .ring_accept         (ring_accept),
        .ring_accept_carrier (ring_accept_carrier),
        .ring_count          (ring_count),
        .ring_read_select    (ring_read_select),
        .ring_read_address   (ring_read_address),
        .bist_mode           (bist_mode),
        .ring_bist_a_men     (ring_bist_a_men),
        .ring_bist_a_wen     (ring_bist_a_wen),
        .ring_bist_a_ren     (ring_bist_a_ren),
        .ring_bist_b_men     (ring_bist_b_men),
        .ring_bist_b_wen     (ring_bist_b_wen),
        .ring_bist_b_ren     (ring_bist_b_ren),
        .ring_bist_addr      (ring_bist_addr),
        .ring_bist_din       (ring_bist_din),
        .ring_bist_bm        (ring_bist_bm),
        .ring_a_capture      (ring_a_capture),
        .ring_b_capture      (ring_b_capture)
    );

    bdp_readout #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_readout (
        .clk                 (core_clk),
        .core_hold           (core_hold),
        .scan_en             (scan_en),
        .det_valid           (det_valid),
        .det_carrier         (det_carrier),
        .det_metric          (det_metric),
        .det_index           (det_index),
        .det_beyond          (det_beyond),
        .det_ts              (det_ts),
        .det_run             (det_run),
        .det_pretrig         (det_pretrig),
        .det_burst_len       (det_burst_len),
        .ring_accept         (ring_accept),
        .ring_accept_carrier (ring_accept_carrier),
        .ring_count          (ring_count),
        .ring_read_select    (ring_read_select),
        .ring_read_address   (ring_read_address),
        .ring_b_capture      (ring_b_capture),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tid          (m_axis_tid),
        .evt_detect          (evt_detect),
        .evt_drop            (evt_drop),
        .evt_packet          (evt_packet),
        .evt_trunc           (evt_trunc)
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    // The ring pre-trigger depth assumes that a sample's threshold decision
    // is registered at most 9 edges after the sample. Nine cycles after an
    // accepted sample, its decision must have shown in one of the last nine,
    // unless a hold flushed the pipeline in between.
    decision_within_nine: assert property (
        @(posedge core_clk) disable iff (core_hold !== 1'b0)
        ($past(acc_valid, 9) && !$past(core_hold, 1) && !$past(core_hold, 2) && !$past(core_hold, 3)
                             && !$past(core_hold, 4) && !$past(core_hold, 5) && !$past(core_hold, 6)
                             && !$past(core_hold, 7) && !$past(core_hold, 8))
        |-> (   (decision_valid && decision_carrier == $past(acc_carrier, 9) && decision_index == $past(acc_index, 9))
             || ($past(decision_valid, 1) && $past(decision_carrier, 1) == $past(acc_carrier, 9) && $past(decision_index, 1) == $past(acc_index, 9))
             || ($past(decision_valid, 2) && $past(decision_carrier, 2) == $past(acc_carrier, 9) && $past(decision_index, 2) == $past(acc_index, 9))
             || ($past(decision_valid, 3) && $past(decision_carrier, 3) == $past(acc_carrier, 9) && $past(decision_index, 3) == $past(acc_index, 9))
             || ($past(decision_valid, 4) && $past(decision_carrier, 4) == $past(acc_carrier, 9) && $past(decision_index, 4) == $past(acc_index, 9))
             || ($past(decision_valid, 5) && $past(decision_carrier, 5) == $past(acc_carrier, 9) && $past(decision_index, 5) == $past(acc_index, 9))
             || ($past(decision_valid, 6) && $past(decision_carrier, 6) == $past(acc_carrier, 9) && $past(decision_index, 6) == $past(acc_index, 9))
             || ($past(decision_valid, 7) && $past(decision_carrier, 7) == $past(acc_carrier, 9) && $past(decision_index, 7) == $past(acc_index, 9))
             || ($past(decision_valid, 8) && $past(decision_carrier, 8) == $past(acc_carrier, 9) && $past(decision_index, 8) == $past(acc_index, 9)))
    );

endmodule
