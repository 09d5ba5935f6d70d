// ============================================================================
// bdp_packetizer.sv: beat pipeline, packet words and CRC-32 per context
// ============================================================================

module bdp_packetizer #(
    parameter  int NUM_CONTEXTS = 16,
    localparam int T            = $clog2(NUM_CONTEXTS)
) (
    input  logic           clk,
    input  logic           core_hold,
    input  logic           scan_en,

    input  logic           grant_valid,
    input  logic [T-1:0]   grant_index,
    input  logic [2:0]     grant_kind,
    input  logic [1:0]     grant_ring,

    output logic [T-1:0]   info_context,
    input  logic [3:0]     info_carrier,
    input  logic [15:0]    info_sequence,
    input  logic [47:0]    info_stamp,
    input  logic [6:0]     info_metric,
    input  logic [11:0]    info_length,
    input  logic           info_cut,
    input  logic           info_estimated,
    input  logic           info_truncated,
    input  logic [11:0]    info_remaining,

    input  logic [4*32-1:0] ring_b_capture,

    output logic           beat_valid,
    output logic [31:0]    beat_data,
    output logic           beat_last,
    output logic           beat_truncated,
    output logic [T-1:0]   beat_context
);

    // Beat kinds, the phase codes of bdp_contexts
    localparam logic [2:0] KIND_HEAD0   = 3'd1;
    localparam logic [2:0] KIND_HEAD1   = 3'd2;
    localparam logic [2:0] KIND_HEAD2   = 3'd3;
    localparam logic [2:0] KIND_HEAD3   = 3'd4;
    localparam logic [2:0] KIND_SAMPLE  = 3'd5;
    localparam logic [2:0] KIND_CHECK   = 3'd7;

    localparam logic [31:0] CRC_INITIAL    = 32'hFFFF_FFFF;
    localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

    logic           select_valid;
    logic [T-1:0]   select_context;
    logic [2:0]     select_kind;
    logic [1:0]     select_ring;
    logic           select_clk;
    logic [11:0]    samples_sent;
    logic [31:0]    header_word;

    logic           fetch_valid;
    logic [T-1:0]   fetch_context;
    logic [31:0]    fetch_header;
    logic [1:0]     fetch_ring;
    logic           fetch_sample;
    logic           fetch_first;
    logic           fetch_check;
    logic           fetch_truncated;
    logic           fetch_clk;

    logic           check_valid;
    logic [T-1:0]   check_context;
    logic [31:0]    check_word;
    logic           check_first;
    logic           check_last;
    logic           check_truncated;
    logic           check_clk;

    logic [(1 << T)-1:0][31:0] crc_table;
    logic [31:0]    crc_current;
    logic [31:0]    crc_next;

    // IEEE 802.3 CRC-32, reflected, with each word taken as four bytes from
    // data[7:0] up. One call equals four byte steps of the zlib algorithm.
    function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
        logic [31:0] value;
        value = crc ^ data;
        for (int step = 0; step < 32; step++) begin
            value = (value >> 1) ^ (value[0] ? CRC_POLYNOMIAL : 32'd0);
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Select stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_hold) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= grant_valid;
        end
    end

    bdp_clock_gate u_gate_select (
        .clk       (clk),
        .enable    (grant_valid),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_context <= grant_index;
        select_kind    <= grant_kind;
        select_ring    <= grant_ring;
    end

    assign info_context = select_context;
    assign samples_sent = info_length - info_remaining;

    always_comb begin
        case (select_kind)
            KIND_HEAD0: header_word = {4'hA, info_carrier, 6'd0, info_cut, info_estimated, info_sequence};
            KIND_HEAD1: header_word = info_stamp[31:0];
            KIND_HEAD2: header_word = {info_stamp[47:32], 9'd0, info_metric};
            KIND_HEAD3: header_word = {20'd0, info_length};
            default:    header_word = {info_truncated, 19'd0, samples_sent};
        endcase
    end

    // ------------------------------------------------------------------------
    // Fetch stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_hold) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= select_valid;
        end
    end

    bdp_clock_gate u_gate_fetch (
        .clk       (clk),
        .enable    (select_valid),
        .scan_en   (scan_en),
        .gated_clk (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        fetch_context   <= select_context;
        fetch_header    <= header_word;
        fetch_ring      <= select_ring;
        fetch_sample    <= select_kind == KIND_SAMPLE;
        fetch_first     <= select_kind == KIND_HEAD0;
        fetch_check     <= select_kind == KIND_CHECK;
        fetch_truncated <= info_truncated;
    end

    // ------------------------------------------------------------------------
    // CRC stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_hold) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= fetch_valid;
        end
    end

    bdp_clock_gate u_gate_check (
        .clk       (clk),
        .enable    (fetch_valid),
        .scan_en   (scan_en),
        .gated_clk (check_clk)
    );

    always_ff @(posedge check_clk) begin
        check_context   <= fetch_context;
        check_word      <= fetch_sample ? ring_b_capture[fetch_ring*32 +: 32] : fetch_header;
        check_first     <= fetch_first;
        check_last      <= fetch_check;
        check_truncated <= fetch_truncated;
    end

    // The context's CRC is read and written back in this one stage, so a
    // context granted on consecutive cycles (its trailer and then its CRC
    // beat) finds the previous beat already folded in. No bypass is needed.
    assign crc_current = check_first ? CRC_INITIAL : crc_table[check_context];
    assign crc_next    = crc_word(crc_current, check_word);

    for (genvar x = 0; x < NUM_CONTEXTS; x++) begin : g_crc
        logic        crc_clk;
        logic [31:0] crc_value;

        bdp_clock_gate u_gate_crc (
            .clk       (clk),
            .enable    (check_valid & ~check_last & (check_context == T'(x))),
            .scan_en   (scan_en),
            .gated_clk (crc_clk)
        );

        always_ff @(posedge crc_clk) begin
            crc_value <= crc_next;
        end

        assign crc_table[x] = crc_value;
    end

    // Rows past the last context pad the table to 2^T
    for (genvar x = NUM_CONTEXTS; x < (1 << T); x++) begin : g_padding
        assign crc_table[x] = '0;
    end

    assign beat_valid     = check_valid;
    assign beat_data      = check_last ? ~crc_current : check_word;
    assign beat_last      = check_last;
    assign beat_truncated = check_last & check_truncated;
    assign beat_context   = check_context;

endmodule
