// ============================================================================
// bdp_counters.sv: event counters read by the register file
// ============================================================================

module bdp_counters (
    input  logic            clk,
    input  logic            core_hold,
    input  logic            scan_en,
    input  logic [4:0]      cnt_clear,
    input  logic            cfg_phase,
    input  logic            evt_detect,
    input  logic            evt_drop,
    input  logic            evt_rotation,
    input  logic            evt_packet,
    input  logic            evt_trunc,
    output logic [5*32-1:0] counter_values
);

    logic       phase_seen;
    logic       first_core_cycle;
    logic [4:0] clear_now;
    logic [4:0] events;

    // Clear in the first core cycle of its cfg_clk cycle
    always_ff @(posedge clk) begin
        phase_seen <= cfg_phase;
    end

    assign first_core_cycle = cfg_phase ^ phase_seen;
    assign clear_now        = cnt_clear & {5{first_core_cycle}};

    // Counter order follows the register map from 0x100
    assign events = {evt_trunc, evt_packet, evt_rotation, evt_drop, evt_detect};

    for (genvar k = 0; k < 5; k++) begin : g_counter
        logic        counter_clk;
        logic [31:0] count;

        bdp_clock_gate u_gate_counter (
            .clk       (clk),
            .enable    (core_hold | clear_now[k] | (events[k] & ~&count)),
            .scan_en   (scan_en),
            .gated_clk (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (core_hold | clear_now[k]) begin
                count <= '0;
            end else begin
                count <= count + 32'd1;
            end
        end

        assign counter_values[32*k +: 32] = count;
    end

endmodule
