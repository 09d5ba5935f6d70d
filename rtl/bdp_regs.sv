// ============================================================================
// bdp_regs.sv: AXI4-Lite slave and register file
// ============================================================================

module bdp_regs #(
    parameter int NUM_CONTEXTS = 16
) (
    input  logic            cfg_clk,
    input  logic            cfg_rst,
    input  logic            scan_en,
    input  logic            s_axil_awvalid,
    output logic            s_axil_awready,
    input  logic [11:0]     s_axil_awaddr,
    input  logic            s_axil_wvalid,
    output logic            s_axil_wready,
    input  logic [31:0]     s_axil_wdata,
    input  logic [3:0]      s_axil_wstrb,
    output logic            s_axil_bvalid,
    input  logic            s_axil_bready,
    output logic [1:0]      s_axil_bresp,
    input  logic            s_axil_arvalid,
    output logic            s_axil_arready,
    input  logic [11:0]     s_axil_araddr,
    output logic            s_axil_rvalid,
    input  logic            s_axil_rready,
    output logic [31:0]     s_axil_rdata,
    output logic [1:0]      s_axil_rresp,
    input  logic            core_rst,
    input  logic            bist_mode,
    input  logic [5*32-1:0] counter_values,
    output logic [63:0]     cfg_uw,
    output logic [16*7-1:0] cfg_thresh,
    output logic [15:0]     cfg_carrier_en,
    output logic [6:0]      cfg_pretrig,
    output logic [11:0]     cfg_burst_len,
    output logic [4:0]      cnt_clear,
    output logic            cfg_phase
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0]  WORD_ID         = 10'h000;
    localparam logic [9:0]  WORD_CONFIG     = 10'h001;
    localparam logic [9:0]  WORD_STATUS     = 10'h002;
    localparam logic [9:0]  WORD_UW_LO      = 10'h004;
    localparam logic [9:0]  WORD_UW_HI      = 10'h005;
    localparam logic [9:0]  WORD_PRETRIG    = 10'h006;
    localparam logic [9:0]  WORD_BURST_LEN  = 10'h007;
    localparam logic [9:0]  WORD_CARRIER_EN = 10'h008;
    localparam logic [9:0]  WORD_THRESH     = 10'h010;
    localparam logic [9:0]  WORD_COUNTER    = 10'h040;
    localparam logic [9:0]  WORD_CNT_CLEAR  = 10'h048;

    localparam logic [31:0] BLOCK_ID        = 32'h4244_5002;
    localparam logic [31:0] BLOCK_CONFIG    = {8'd0, 8'd128, 8'd16, 8'(NUM_CONTEXTS)};
    localparam logic [6:0]  PRETRIG_LIMIT   = 7'd117;
    localparam logic [11:0] BURST_LEN_RESET = 12'd64;
    localparam logic [6:0]  THRESH_RESET    = 7'd64;

    localparam logic [1:0]  RESP_OKAY       = 2'b00;
    localparam logic [1:0]  RESP_SLVERR     = 2'b10;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic        awvalid_port;
    logic [9:0]  awaddr_port;
    logic        wvalid_port;
    logic [31:0] wdata_port;
    logic [3:0]  wstrb_port;
    logic        arvalid_port;
    logic [9:0]  araddr_port;

    always_ff @(posedge cfg_clk) begin
        awvalid_port <= s_axil_awvalid;
        awaddr_port  <= s_axil_awaddr[11:2];
        wvalid_port  <= s_axil_wvalid;
        wdata_port   <= s_axil_wdata;
        wstrb_port   <= s_axil_wstrb;
        arvalid_port <= s_axil_arvalid;
        araddr_port  <= s_axil_araddr[11:2];
    end

    // Core state copy
    logic core_in_reset;
    logic core_in_test;
    logic core_inactive;

    always_ff @(posedge cfg_clk) begin
        core_in_reset <= core_rst;
        core_in_test  <= bist_mode;
    end

    assign core_inactive = core_in_reset | core_in_test;

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    // The address and data ports are registered, so a ready is raised one
    // cycle after its valid is seen and the handshake edge loads the port
    // registers. The response valids are the exception: bready and rready
    // select hold or clear on them directly, because a response that stayed
    // valid one edge past its handshake would be taken twice.

    typedef enum logic [2:0] {
        ACCESS_IDLE,
        ACCESS_WRITE_TAKE,
        ACCESS_WRITE_EXECUTE,
        ACCESS_READ_TAKE,
        ACCESS_READ_EXECUTE
    } access_state_t;

    access_state_t access_state;
    logic          write_execute;
    logic          read_execute;
    logic          response_pending;

    assign write_execute    = access_state == ACCESS_WRITE_EXECUTE;
    assign read_execute     = access_state == ACCESS_READ_EXECUTE;
    assign response_pending = s_axil_bvalid | s_axil_rvalid;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            access_state   <= ACCESS_IDLE;
            s_axil_awready <= 1'b0;
            s_axil_wready  <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (!response_pending && awvalid_port && wvalid_port) begin
                        access_state   <= ACCESS_WRITE_TAKE;
                        s_axil_awready <= 1'b1;
                        s_axil_wready  <= 1'b1;
                    end else if (!response_pending && !awvalid_port && arvalid_port) begin
                        access_state   <= ACCESS_READ_TAKE;
                        s_axil_arready <= 1'b1;
                    end
                end
                ACCESS_WRITE_TAKE: begin
                    access_state   <= ACCESS_WRITE_EXECUTE;
                    s_axil_awready <= 1'b0;
                    s_axil_wready  <= 1'b0;
                end
                ACCESS_READ_TAKE: begin
                    access_state   <= ACCESS_READ_EXECUTE;
                    s_axil_arready <= 1'b0;
                end
                default: begin
                    access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            s_axil_bvalid <= 1'b0;
        end else if (write_execute) begin
            s_axil_bvalid <= 1'b1;
        end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            s_axil_rvalid <= 1'b0;
        end else if (read_execute) begin
            s_axil_rvalid <= 1'b1;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    function automatic logic is_config_word(input logic [9:0] word);
        is_config_word = (word <= WORD_STATUS)
                       || (word >= WORD_UW_LO && word <= WORD_CARRIER_EN)
                       || (word[9:4] == WORD_THRESH[9:4]);
    endfunction

    function automatic logic is_core_word(input logic [9:0] word);
        is_core_word = (word >= WORD_COUNTER && word <= WORD_COUNTER + 10'd4) || (word == WORD_CNT_CLEAR);
    endfunction

    logic       write_config;
    logic       write_core;
    logic [1:0] write_response;

    assign write_config = is_config_word(awaddr_port);
    assign write_core   = is_core_word(awaddr_port) & ~core_inactive;

    always_comb begin
        if (write_config || write_core) begin
            write_response = RESP_OKAY;
        end else begin
            write_response = RESP_SLVERR;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    // Each byte lane of a register has its own clock gate, so a strobe
    // needs no hold multiplexer. The gates open during reset as well.

    function automatic logic lane_write(input logic execute, input logic [9:0] word, input logic [9:0] target, input logic strobe);
        lane_write = execute & (word == target) & strobe;
    endfunction

    logic [31:0] uw_lo;
    logic [31:0] uw_hi;
    logic [31:0] uw_active_lo;

    for (genvar b = 0; b < 4; b++) begin : g_uw_lane
        logic       lo_clk;
        logic       hi_clk;
        logic [7:0] lo_byte;
        logic [7:0] hi_byte;

        bdp_clock_gate u_gate_uw_lo (
            .clk       (cfg_clk),
            .enable    (cfg_rst | lane_write(write_execute, awaddr_port, WORD_UW_LO, wstrb_port[b])),
            .scan_en   (scan_en),
            .gated_clk (lo_clk)
        );

        bdp_clock_gate u_gate_uw_hi (
            .clk       (cfg_clk),
            .enable    (cfg_rst | lane_write(write_execute, awaddr_port, WORD_UW_HI, wstrb_port[b])),
            .scan_en   (scan_en),
            .gated_clk (hi_clk)
        );

        always_ff @(posedge lo_clk) begin
            if (cfg_rst) begin
                lo_byte <= '0;
            end else begin
                lo_byte <= wdata_port[8*b +: 8];
            end
        end

        always_ff @(posedge hi_clk) begin
            if (cfg_rst) begin
                hi_byte <= '0;
            end else begin
                hi_byte <= wdata_port[8*b +: 8];
            end
        end

        assign uw_lo[8*b +: 8] = lo_byte;
        assign uw_hi[8*b +: 8] = hi_byte;
    end

    // Pattern commit
    // Any write to UW_HI, whatever its strobes, makes both halves active
    // together at one edge.
    logic uw_commit_clk;

    bdp_clock_gate u_gate_uw_commit (
        .clk       (cfg_clk),
        .enable    (cfg_rst | lane_write(write_execute, awaddr_port, WORD_UW_HI, 1'b1)),
        .scan_en   (scan_en),
        .gated_clk (uw_commit_clk)
    );

    always_ff @(posedge uw_commit_clk) begin
        if (cfg_rst) begin
            uw_active_lo <= '0;
        end else begin
            uw_active_lo <= uw_lo;
        end
    end

    assign cfg_uw = {uw_hi, uw_active_lo};

    // Pre-trigger count
    logic pretrig_clk;

    bdp_clock_gate u_gate_pretrig (
        .clk       (cfg_clk),
        .enable    (cfg_rst | lane_write(write_execute, awaddr_port, WORD_PRETRIG, wstrb_port[0])),
        .scan_en   (scan_en),
        .gated_clk (pretrig_clk)
    );

    always_ff @(posedge pretrig_clk) begin
        if (cfg_rst) begin
            cfg_pretrig <= '0;
        end else if (wdata_port[6:0] > PRETRIG_LIMIT) begin
            cfg_pretrig <= PRETRIG_LIMIT;
        end else begin
            cfg_pretrig <= wdata_port[6:0];
        end
    end

    // Burst length
    // The 0-to-1 rule applies to the merged value, so both lanes share one
    // gate here and the strobes select per lane.
    logic        burst_len_clk;
    logic [11:0] burst_len_merged;

    assign burst_len_merged[7:0]  = wstrb_port[0] ? wdata_port[7:0] : cfg_burst_len[7:0];
    assign burst_len_merged[11:8] = wstrb_port[1] ? wdata_port[11:8] : cfg_burst_len[11:8];

    bdp_clock_gate u_gate_burst_len (
        .clk       (cfg_clk),
        .enable    (cfg_rst | lane_write(write_execute, awaddr_port, WORD_BURST_LEN, |wstrb_port[1:0])),
        .scan_en   (scan_en),
        .gated_clk (burst_len_clk)
    );

    always_ff @(posedge burst_len_clk) begin
        if (cfg_rst) begin
            cfg_burst_len <= BURST_LEN_RESET;
        end else if (burst_len_merged == 12'd0) begin
            cfg_burst_len <= 12'd1;
        end else begin
            cfg_burst_len <= burst_len_merged;
        end
    end

    // Carrier enables
    for (genvar b = 0; b < 2; b++) begin : g_enable_lane
        logic       enable_clk;
        logic [7:0] enable_byte;

        bdp_clock_gate u_gate_carrier_en (
            .clk       (cfg_clk),
            .enable    (cfg_rst | lane_write(write_execute, awaddr_port, WORD_CARRIER_EN, wstrb_port[b])),
            .scan_en   (scan_en),
            .gated_clk (enable_clk)
        );

        always_ff @(posedge enable_clk) begin
            if (cfg_rst) begin
                enable_byte <= '0;
            end else begin
                enable_byte <= wdata_port[8*b +: 8];
            end
        end

        assign cfg_carrier_en[8*b +: 8] = enable_byte;
    end

    // Thresholds
    for (genvar c = 0; c < 16; c++) begin : g_thresh
        logic       thresh_clk;
        logic [6:0] thresh;

        bdp_clock_gate u_gate_thresh (
            .clk       (cfg_clk),
            .enable    (cfg_rst | lane_write(write_execute, awaddr_port, WORD_THRESH + 10'(c), wstrb_port[0])),
            .scan_en   (scan_en),
            .gated_clk (thresh_clk)
        );

        always_ff @(posedge thresh_clk) begin
            if (cfg_rst) begin
                thresh <= THRESH_RESET;
            end else begin
                thresh <= wdata_port[6:0];
            end
        end

        assign cfg_thresh[7*c +: 7] = thresh;
    end

    // ------------------------------------------------------------------------
    // Counter clear
    // ------------------------------------------------------------------------

    // The clear lasts one cfg_clk cycle, which spans two core cycles. The
    // phase bit toggles at every cfg_clk edge, and the core acts on the
    // clear only in the core cycle in which the phase has just changed.
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cnt_clear <= '0;
            cfg_phase <= 1'b0;
        end else begin
            cnt_clear <= (write_core && awaddr_port == WORD_CNT_CLEAR && wstrb_port[0] && write_execute) ? wdata_port[4:0] : 5'd0;
            cfg_phase <= ~cfg_phase;
        end
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic        read_core;

    assign read_core = is_core_word(araddr_port) & ~core_inactive;

    // Counter words, padded to a power of two for the read select
    logic [31:0] counter_word [8];

    for (genvar k = 0; k < 8; k++) begin : g_counter_word
        if (k < 5) begin : g_used
            assign counter_word[k] = counter_values[32*k +: 32];
        end else begin : g_unused
            assign counter_word[k] = '0;
        end
    end

    always_comb begin
        read_data     = '0;
        read_response = RESP_OKAY;
        if (araddr_port == WORD_ID) begin
            read_data = BLOCK_ID;
        end else if (araddr_port == WORD_CONFIG) begin
            read_data = BLOCK_CONFIG;
        end else if (araddr_port == WORD_STATUS) begin
            read_data = {30'd0, core_in_test, core_in_reset};
        end else if (araddr_port == WORD_UW_LO) begin
            read_data = uw_lo;
        end else if (araddr_port == WORD_UW_HI) begin
            read_data = uw_hi;
        end else if (araddr_port == WORD_PRETRIG) begin
            read_data = {25'd0, cfg_pretrig};
        end else if (araddr_port == WORD_BURST_LEN) begin
            read_data = {20'd0, cfg_burst_len};
        end else if (araddr_port == WORD_CARRIER_EN) begin
            read_data = {16'd0, cfg_carrier_en};
        end else if (araddr_port[9:4] == WORD_THRESH[9:4]) begin
            read_data = {25'd0, cfg_thresh[7*araddr_port[3:0] +: 7]};
        end else if (read_core && araddr_port != WORD_CNT_CLEAR) begin
            read_data = counter_word[araddr_port[2:0]];
        end else if (!read_core) begin
            read_response = RESP_SLVERR;
        end
    end

    logic write_response_clk;
    logic read_response_clk;

    bdp_clock_gate u_gate_write_response (
        .clk       (cfg_clk),
        .enable    (cfg_rst | write_execute),
        .scan_en   (scan_en),
        .gated_clk (write_response_clk)
    );

    always_ff @(posedge write_response_clk) begin
        if (cfg_rst) begin
            s_axil_bresp <= RESP_OKAY;
        end else begin
            s_axil_bresp <= write_response;
        end
    end

    bdp_clock_gate u_gate_read_response (
        .clk       (cfg_clk),
        .enable    (cfg_rst | read_execute),
        .scan_en   (scan_en),
        .gated_clk (read_response_clk)
    );

    always_ff @(posedge read_response_clk) begin
        if (cfg_rst) begin
            s_axil_rresp <= RESP_OKAY;
            s_axil_rdata <= '0;
        end else begin
            s_axil_rresp <= read_response;
            s_axil_rdata <= read_data;
        end
    end

endmodule
