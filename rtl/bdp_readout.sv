// ============================================================================
// bdp_readout.sv: contexts, arbiter, packetizer and stream output
// ============================================================================

module bdp_readout #(
    parameter  int NUM_CONTEXTS = 16,
    localparam int T            = $clog2(NUM_CONTEXTS)
) (
    input  logic            clk,
    input  logic            core_hold,
    input  logic            scan_en,

    input  logic            det_valid,
    input  logic [3:0]      det_carrier,
    input  logic [6:0]      det_metric,
    input  logic [7:0]      det_index,
    input  logic            det_beyond,
    input  logic [47:0]     det_ts,
    input  logic [11:0]     det_run,
    input  logic [6:0]      det_pretrig,
    input  logic [11:0]     det_burst_len,

    input  logic            ring_accept,
    input  logic [3:0]      ring_accept_carrier,
    input  logic [16*8-1:0] ring_count,
    output logic [3:0]      ring_read_select,
    output logic [8:0]      ring_read_address,
    input  logic [4*32-1:0] ring_b_capture,

    output logic            m_axis_tvalid,
    input  logic            m_axis_tready,
    output logic [31:0]     m_axis_tdata,
    output logic            m_axis_tlast,
    output logic [T-1:0]    m_axis_tid,

    output logic            evt_detect,
    output logic            evt_drop,
    output logic            evt_packet,
    output logic            evt_trunc
);

    logic [NUM_CONTEXTS-1:0] cand_idle;
    logic [NUM_CONTEXTS-1:0] cand_served;
    logic [NUM_CONTEXTS-1:0] grant;
    logic                    grant_valid;
    logic [T-1:0]            grant_index;
    logic [2:0]              grant_kind;
    logic [1:0]              grant_ring;
    logic                    credit_ok;

    logic [T-1:0]            info_context;
    logic [3:0]              info_carrier;
    logic [15:0]             info_sequence;
    logic [47:0]             info_stamp;
    logic [6:0]              info_metric;
    logic [11:0]             info_length;
    logic                    info_cut;
    logic                    info_estimated;
    logic                    info_truncated;
    logic [11:0]             info_remaining;

    logic                    beat_valid;
    logic [31:0]             beat_data;
    logic                    beat_last;
    logic                    beat_truncated;
    logic [T-1:0]            beat_context;

    bdp_contexts #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_contexts (
        .clk                 (clk),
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
        .cand_idle           (cand_idle),
        .cand_served         (cand_served),
        .grant               (grant),
        .ring_read_select    (ring_read_select),
        .ring_read_address   (ring_read_address),
        .grant_kind          (grant_kind),
        .grant_ring          (grant_ring),
        .info_context        (info_context),
        .info_carrier        (info_carrier),
        .info_sequence       (info_sequence),
        .info_stamp          (info_stamp),
        .info_metric         (info_metric),
        .info_length         (info_length),
        .info_cut            (info_cut),
        .info_estimated      (info_estimated),
        .info_truncated      (info_truncated),
        .info_remaining      (info_remaining),
        .evt_detect          (evt_detect),
        .evt_drop            (evt_drop)
    );

    bdp_arbiter #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_arbiter (
        .clk         (clk),
        .core_hold   (core_hold),
        .scan_en     (scan_en),
        .cand_idle   (cand_idle),
        .cand_served (cand_served),
        .credit_ok   (credit_ok),
        .grant       (grant),
        .grant_valid (grant_valid),
        .grant_index (grant_index)
    );

    bdp_packetizer #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_packetizer (
        .clk            (clk),
        .core_hold      (core_hold),
        .scan_en        (scan_en),
        .grant_valid    (grant_valid),
        .grant_index    (grant_index),
        .grant_kind     (grant_kind),
        .grant_ring     (grant_ring),
        .info_context   (info_context),
        .info_carrier   (info_carrier),
        .info_sequence  (info_sequence),
        .info_stamp     (info_stamp),
        .info_metric    (info_metric),
        .info_length    (info_length),
        .info_cut       (info_cut),
        .info_estimated (info_estimated),
        .info_truncated (info_truncated),
        .info_remaining (info_remaining),
        .ring_b_capture (ring_b_capture),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_truncated (beat_truncated),
        .beat_context   (beat_context)
    );

    bdp_stream_out #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_stream_out (
        .clk            (clk),
        .core_hold      (core_hold),
        .scan_en        (scan_en),
        .grant_valid    (grant_valid),
        .credit_ok      (credit_ok),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_truncated (beat_truncated),
        .beat_context   (beat_context),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tid     (m_axis_tid),
        .evt_packet     (evt_packet),
        .evt_trunc      (evt_trunc)
    );

endmodule
