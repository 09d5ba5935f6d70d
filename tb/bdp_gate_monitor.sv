// ============================================================================
// bdp_gate_monitor.sv: white-box monitor of every clock gate cell
// ============================================================================

// The sign-off bench must not reach inside the design, so this file is left
// out of its file list and is compiled only into local runs of the bench,
// after tb_rooibos_bdp.sv. The bench then checks the gating rule of the
// specification in every run and the gate of each register field in the
// register run.
//
// The monitor is bound to the gate cell, whose pins are the ports of
// bdp_clock_gate, because netlists keep the cell under the wrapper's name and
// drop the wrapper. It takes the scan enable from the block's own port, so a
// gate whose SCE pin is not driven by that port is caught as well.

module bdp_gate_monitor (
    input logic clk,
    input logic enable,
    input logic gated_clk
);

    import bdp_bench_pkg::*;

    int   index;
    logic enable_before = 1'bx;
    logic scan_before = 1'bx;
    bit   pulsed = 0;

    initial index = gate_add($sformatf("%m"));

    always @(posedge clk) begin
        enable_before = enable;
        scan_before = tb_rooibos_bdp.scan_en;
    end

    always @(posedge gated_clk) begin
        pulsed = 1;
        gate_pulses[index]++;
    end

    // Pulse with the enable low in functional mode
    always @(negedge clk) begin
        if (pulsed && gate_checks_on && enable_before === 1'b0 && scan_before === 1'b0) begin
            gate_faults++;
            if (gate_faults <= 10)
                $display("BENCH ERROR at %0t: gated clock of %s pulsed with its enable low", $time, gate_path[index]);
        end
        pulsed = 0;
    end

endmodule

bind sg13g2_slgcp_1 bdp_gate_monitor u_gate_monitor (
    .clk       (CLK),
    .enable    (GATE),
    .gated_clk (GCLK)
);
