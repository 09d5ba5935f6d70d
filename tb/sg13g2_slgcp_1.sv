// ============================================================================
// sg13g2_slgcp_1.sv: behavioural clock gate cell for simulation
// ============================================================================

module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    // Transparent while CLK is low, so the enable is stable through the high phase
    always_latch begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
