// ============================================================================
// bdp_stream_out.sv: output FIFO, credits and AXI4-Stream port registers
// ============================================================================

module bdp_stream_out #(
    parameter  int NUM_CONTEXTS = 16,
    localparam int T            = $clog2(NUM_CONTEXTS)
) (
    input  logic         clk,
    input  logic         core_hold,
    input  logic         scan_en,

    input  logic         grant_valid,
    output logic         credit_ok,

    input  logic         beat_valid,
    input  logic [31:0]  beat_data,
    input  logic         beat_last,
    input  logic         beat_truncated,
    input  logic [T-1:0] beat_context,

    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [31:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic [T-1:0] m_axis_tid,

    output logic         evt_packet,
    output logic         evt_trunc
);

    // Seven FIFO entries and the skid register hold the eight words allowed
    // beyond the port register. Credits cover the FIFO alone. A grant takes
    // one and a word leaving the FIFO returns it five cycles later, so seven
    // credits keep up one grant in every cycle with two to spare.
    localparam int          FIFO_DEPTH = 7;
    localparam int          SIDE_WIDTH = T + 2;
    localparam int          WIDTH      = 32 + SIDE_WIDTH;
    localparam logic [2:0]  LAST_ENTRY = 3'(FIFO_DEPTH - 1);
    localparam logic [2:0]  FULL_COUNT = 3'(FIFO_DEPTH);

    logic [WIDTH-1:0]  beat_entry;
    logic [FIFO_DEPTH-1:0][WIDTH-1:0] fifo_entry;
    logic [WIDTH-1:0]  fifo_head;
    logic [2:0]        write_pointer;
    logic [2:0]        read_pointer;
    logic [2:0]        fill;
    logic [2:0]        credits;
    logic              pop;
    logic              fifo_clk;

    logic [31:0]       out_data;
    logic [SIDE_WIDTH-1:0] out_side;
    logic              out_valid;
    logic [31:0]       skid_data;
    logic [SIDE_WIDTH-1:0] skid_side;
    logic              skid_valid;
    logic              skid_clk;
    logic [31:0]       hold_data;
    logic [31:0]       load_data;
    logic [SIDE_WIDTH-1:0] hold_side;
    logic [SIDE_WIDTH-1:0] load_side;
    logic              hold_valid;
    logic              load_valid;

    logic              ready_port;
    logic              sent_valid;
    logic              sent_last;
    logic              sent_truncated;

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    assign beat_entry = {beat_data, beat_truncated, beat_last, beat_context};

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry_value;

        bdp_clock_gate u_gate_entry (
            .clk       (clk),
            .enable    (beat_valid & (write_pointer == 3'(entry))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_value <= beat_entry;
        end

        assign fifo_entry[entry] = entry_value;
    end

    // Decoded read, so that the unused pointer value reads nothing
    always_comb begin
        fifo_head = '0;
        for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
            fifo_head = fifo_head | ({WIDTH{read_pointer == 3'(entry)}} & fifo_entry[entry]);
        end
    end

    // A word moves on whenever the output pair cannot be full after this
    // edge, which is known without the stream's ready.
    assign pop = (fill != 3'd0) & ~(out_valid & skid_valid);

    bdp_clock_gate u_gate_fifo (
        .clk       (clk),
        .enable    (core_hold | beat_valid | pop | grant_valid),
        .scan_en   (scan_en),
        .gated_clk (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
        if (core_hold) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
            credits       <= FULL_COUNT;
        end else begin
            if (beat_valid) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? 3'd0 : read_pointer + 3'd1;
            end
            fill    <= fill + {2'd0, beat_valid} - {2'd0, pop};
            credits <= credits - {2'd0, grant_valid} + {2'd0, pop};
        end
    end

    assign credit_ok = credits != 3'd0;

    // ------------------------------------------------------------------------
    // Port and skid registers
    // ------------------------------------------------------------------------

    // m_axis_tready only picks the load or the hold value of the port
    // register and the skid flag, and both values are formed from registers.
    // A refused word stays on the port and the next one waits in the skid.
    assign hold_valid = out_valid | pop;
    assign load_valid = skid_valid | pop;
    assign hold_data  = (out_valid | ~pop) ? out_data : fifo_head[WIDTH-1 -: 32];
    assign load_data  = skid_valid ? skid_data : (pop ? fifo_head[WIDTH-1 -: 32] : out_data);

    // The side bits are cleared in both values so that the reset stays
    // ahead of the ready selection.
    always_comb begin
        if (core_hold) begin
            hold_side = '0;
            load_side = '0;
        end else begin
            hold_side = (out_valid | ~pop) ? out_side : fifo_head[SIDE_WIDTH-1:0];
            load_side = skid_valid ? skid_side : (pop ? fifo_head[SIDE_WIDTH-1:0] : out_side);
        end
    end

    always_ff @(posedge clk) begin
        out_data <= m_axis_tready ? load_data : hold_data;
        out_side <= m_axis_tready ? load_side : hold_side;
    end

    always_ff @(posedge clk) begin
        if (core_hold) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid  <= m_axis_tready ? load_valid : hold_valid;
            skid_valid <= ~m_axis_tready & (skid_valid | (out_valid & pop));
        end
    end

    // The skid takes every word that leaves the FIFO. It is only marked
    // valid when the port register cannot take the word at the same edge.
    bdp_clock_gate u_gate_skid (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= fifo_head[WIDTH-1 -: 32];
        skid_side <= fifo_head[SIDE_WIDTH-1:0];
    end

    assign m_axis_tvalid = out_valid;
    assign m_axis_tdata  = out_data;
    assign m_axis_tlast  = out_side[T];
    assign m_axis_tid    = out_side[T-1:0];

    // ------------------------------------------------------------------------
    // Packet events
    // ------------------------------------------------------------------------

    // The transfer is seen one edge late through the ready port register,
    // to keep m_axis_tready off every other path.
    always_ff @(posedge clk) begin
        ready_port <= m_axis_tready;
    end

    always_ff @(posedge clk) begin
        if (core_hold) begin
            sent_valid     <= 1'b0;
            sent_last      <= 1'b0;
            sent_truncated <= 1'b0;
        end else begin
            sent_valid     <= out_valid;
            sent_last      <= out_side[T];
            sent_truncated <= out_side[T+1];
        end
    end

    assign evt_packet = ready_port & sent_valid & sent_last;
    assign evt_trunc  = ready_port & sent_valid & sent_last & sent_truncated;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    property fifo_room;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        beat_valid |-> ((fill != FULL_COUNT) || pop);
    endproperty

    assert_fifo_room: assert property (fifo_room);

    property credits_bounded;
        @(posedge clk) disable iff (core_hold !== 1'b0)
        credits <= FULL_COUNT;
    endproperty

    assert_credits_bounded: assert property (credits_bounded);

endmodule
