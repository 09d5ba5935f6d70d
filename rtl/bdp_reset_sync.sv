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

    // Neither stage has an asynchronous clear: the internal reset must change
    // only on clock edges, because registers read by the other domain reset
    // synchronously from it.
    always_ff @(posedge clk) begin
        stage1_n <= rst_port_n;
        stage2_n <= stage1_n;
    end

    assign rst = scan_mode ? ~rst_port_n : ~stage2_n;

endmodule
