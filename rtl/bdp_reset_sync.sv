// ============================================================================
// bdp_reset_sync.sv: two-stage reset synchronizer, synchronous both ways
// ============================================================================

module bdp_reset_sync (
    input  logic clk,
    input  logic rst_port_n,
    input  logic scan_mode,
    output logic rst
);

    logic stage1_n;
    logic stage2_n;
    logic selected_n;

    // Neither stage has an asynchronous clear: the internal reset must change
    // only on clock edges, because registers read by the other domain reset
    // synchronously from it.
    always_ff @(posedge clk) begin
        stage1_n <= rst_port_n;
        stage2_n <= stage1_n;
    end

    // Test bypass as a kit multiplexer, so that synthesis cannot merge the
    // port into the functional reset path with a consensus term.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2_n),
        .A1 (rst_port_n),
        .S  (scan_mode),
        .X  (selected_n)
    );

    assign rst = ~selected_n;

endmodule
