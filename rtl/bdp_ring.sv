// ============================================================================
// bdp_ring.sv: ring addressing, write counts and the four ring memories
// ============================================================================

module bdp_ring (
    input  logic           clk,
    input  logic           core_hold,
    input  logic           scan_en,

    input  logic           acc_valid,
    input  logic [3:0]     acc_carrier,
    input  logic [31:0]    acc_sample,
    output logic [7:0]     acc_index,
    output logic           acc_beyond,
    output logic [31:0]    prev_sample,

    output logic           ring_accept,
    output logic [3:0]     ring_accept_carrier,
    output logic [16*8-1:0] ring_count,
    input  logic [3:0]     ring_read_select,
    input  logic [8:0]     ring_read_address,

    input  logic           bist_mode,
    input  logic [3:0]     ring_bist_a_men,
    input  logic [3:0]     ring_bist_a_wen,
    input  logic [3:0]     ring_bist_a_ren,
    input  logic [3:0]     ring_bist_b_men,
    input  logic [3:0]     ring_bist_b_wen,
    input  logic [3:0]     ring_bist_b_ren,
    input  logic [8:0]     ring_bist_addr,
    input  logic [31:0]    ring_bist_din,
    input  logic [31:0]    ring_bist_bm,
    output logic [4*32-1:0] ring_a_capture,
    output logic [4*32-1:0] ring_b_capture
);

    logic [15:0]      carrier_beyond;
    logic [7:0]       index_next;
    logic             beyond_next;
    logic [8:0]       history_address;
    logic [3:0]       history_select;

    logic             write_valid;
    logic [3:0]       write_carrier;
    logic [6:0]       write_slot;
    logic [31:0]      write_data;
    logic [8:0]       write_address;
    logic [3:0]       write_select;
    logic [8:0]       port_a_address [4];
    logic             write_clk;

    logic [1:0]       capture_ring;
    logic             capture_ring_clk;

    // ------------------------------------------------------------------------
    // Write counts
    // ------------------------------------------------------------------------

    // Each carrier counts its accepted samples modulo 256 and keeps a flag
    // once 128 have been accepted, which is all the detector and the window
    // need to tell a full ring from a partly written one.
    assign acc_index   = ring_count[acc_carrier*8 +: 8];
    assign acc_beyond  = carrier_beyond[acc_carrier];
    assign index_next  = acc_index + 8'd1;
    assign beyond_next = acc_beyond | (acc_index == 8'd127);

    for (genvar carrier = 0; carrier < 16; carrier++) begin : g_count
        logic       count_enable;
        logic       count_clk;
        logic [7:0] count;
        logic       beyond;

        assign count_enable = core_hold | (acc_valid & (acc_carrier == carrier));

        bdp_clock_gate u_gate_count (
            .clk       (clk),
            .enable    (count_enable),
            .scan_en   (scan_en),
            .gated_clk (count_clk)
        );

        always_ff @(posedge count_clk) begin
            if (core_hold) begin
                count  <= '0;
                beyond <= 1'b0;
            end else begin
                count  <= index_next;
                beyond <= beyond_next;
            end
        end

        assign ring_count[carrier*8 +: 8] = count;
        assign carrier_beyond[carrier]     = beyond;
    end

    assign ring_accept         = acc_valid;
    assign ring_accept_carrier = acc_carrier;

    // ------------------------------------------------------------------------
    // Port A reads x[n-2] at edge 1 and writes x[n] at edge 2
    // ------------------------------------------------------------------------

    assign history_address = {acc_carrier[3:2], acc_index[6:0] - 7'd2};

    always_comb begin
        for (int ring = 0; ring < 4; ring++) begin
            history_select[ring] = acc_valid & (acc_carrier[1:0] == ring[1:0]);
        end
    end

    always_ff @(posedge clk) begin
        if (core_hold) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= acc_valid;
        end
    end

    bdp_clock_gate u_gate_write (
        .clk       (clk),
        .enable    (acc_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_carrier <= acc_carrier;
        write_slot    <= acc_index[6:0];
        write_data    <= acc_sample;
    end

    assign write_address = {write_carrier[3:2], write_slot};

    always_comb begin
        for (int ring = 0; ring < 4; ring++) begin
            write_select[ring] = write_valid & (write_carrier[1:0] == ring[1:0]);
        end
    end

    // Ring of the read that the capture registers hold from edge 2
    bdp_clock_gate u_gate_capture_ring (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (capture_ring_clk)
    );

    always_ff @(posedge capture_ring_clk) begin
        capture_ring <= write_carrier[1:0];
    end

    assign prev_sample = ring_a_capture[capture_ring*32 +: 32];

    // ------------------------------------------------------------------------
    // Ring memories
    // ------------------------------------------------------------------------

    // Consecutive accepted samples belong to consecutive carriers, so the
    // read at stage 0 and the write at stage 1 always fall in different rings.
    always_comb begin
        for (int ring = 0; ring < 4; ring++) begin
            port_a_address[ring] = write_select[ring] ? write_address : history_address;
        end
    end

    bdp_sram_ring u_ring0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .a_read     (history_select[0]),
        .a_write    (write_select[0]),
        .a_address  (port_a_address[0]),
        .a_data     (write_data),
        .a_capture  (ring_a_capture[31:0]),
        .b_read     (ring_read_select[0]),
        .b_address  (ring_read_address),
        .b_capture  (ring_b_capture[31:0]),
        .bist_mode  (bist_mode),
        .bist_a_men (ring_bist_a_men[0]),
        .bist_a_wen (ring_bist_a_wen[0]),
        .bist_a_ren (ring_bist_a_ren[0]),
        .bist_b_men (ring_bist_b_men[0]),
        .bist_b_wen (ring_bist_b_wen[0]),
        .bist_b_ren (ring_bist_b_ren[0]),
        .bist_addr  (ring_bist_addr),
        .bist_din   (ring_bist_din),
        .bist_bm    (ring_bist_bm)
    );

    bdp_sram_ring u_ring1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .a_read     (history_select[1]),
        .a_write    (write_select[1]),
        .a_address  (port_a_address[1]),
        .a_data     (write_data),
        .a_capture  (ring_a_capture[63:32]),
        .b_read     (ring_read_select[1]),
        .b_address  (ring_read_address),
        .b_capture  (ring_b_capture[63:32]),
        .bist_mode  (bist_mode),
        .bist_a_men (ring_bist_a_men[1]),
        .bist_a_wen (ring_bist_a_wen[1]),
        .bist_a_ren (ring_bist_a_ren[1]),
        .bist_b_men (ring_bist_b_men[1]),
        .bist_b_wen (ring_bist_b_wen[1]),
        .bist_b_ren (ring_bist_b_ren[1]),
        .bist_addr  (ring_bist_addr),
        .bist_din   (ring_bist_din),
        .bist_bm    (ring_bist_bm)
    );

    bdp_sram_ring u_ring2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .a_read     (history_select[2]),
        .a_write    (write_select[2]),
        .a_address  (port_a_address[2]),
        .a_data     (write_data),
        .a_capture  (ring_a_capture[95:64]),
        .b_read     (ring_read_select[2]),
        .b_address  (ring_read_address),
        .b_capture  (ring_b_capture[95:64]),
        .bist_mode  (bist_mode),
        .bist_a_men (ring_bist_a_men[2]),
        .bist_a_wen (ring_bist_a_wen[2]),
        .bist_a_ren (ring_bist_a_ren[2]),
        .bist_b_men (ring_bist_b_men[2]),
        .bist_b_wen (ring_bist_b_wen[2]),
        .bist_b_ren (ring_bist_b_ren[2]),
        .bist_addr  (ring_bist_addr),
        .bist_din   (ring_bist_din),
        .bist_bm    (ring_bist_bm)
    );

    bdp_sram_ring u_ring3 (
        .clk        (clk),
        .scan_en    (scan_en),
        .a_read     (history_select[3]),
        .a_write    (write_select[3]),
        .a_address  (port_a_address[3]),
        .a_data     (write_data),
        .a_capture  (ring_a_capture[127:96]),
        .b_read     (ring_read_select[3]),
        .b_address  (ring_read_address),
        .b_capture  (ring_b_capture[127:96]),
        .bist_mode  (bist_mode),
        .bist_a_men (ring_bist_a_men[3]),
        .bist_a_wen (ring_bist_a_wen[3]),
        .bist_a_ren (ring_bist_a_ren[3]),
        .bist_b_men (ring_bist_b_men[3]),
        .bist_b_wen (ring_bist_b_wen[3]),
        .bist_b_ren (ring_bist_b_ren[3]),
        .bist_addr  (ring_bist_addr),
        .bist_din   (ring_bist_din),
        .bist_bm    (ring_bist_bm)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    property one_port_a_access;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        (history_select & write_select) == 4'd0;
    endproperty

    assert_one_port_a_access: assert property (one_port_a_access);

    property one_port_b_read;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        (ring_read_select & (ring_read_select - 4'd1)) == 4'd0;
    endproperty

    assert_one_port_b_read: assert property (one_port_b_read);

endmodule
