// ============================================================================
// bdp_ingress.sv: sample port, rotation check and run length
// ============================================================================

module bdp_ingress (
    input  logic        clk,
    input  logic        core_hold,
    input  logic        smp_valid,
    input  logic [15:0] smp_i,
    input  logic [15:0] smp_q,
    input  logic [3:0]  smp_carrier,
    input  logic        load_taken,
    output logic        port_enable,
    output logic        acc_valid,
    output logic [3:0]  acc_carrier,
    output logic [31:0] acc_sample,
    output logic [11:0] run_length,
    output logic        evt_rotation
);

    localparam logic [11:0] RUN_LIMIT = 12'd4095;

    logic        valid_port;
    logic [15:0] i_port;
    logic [15:0] q_port;
    logic [3:0]  carrier_port;
    logic        hold_delayed;
    logic        hold_delayed_twice;
    logic        first_edge;
    logic        any_carrier;
    logic [3:0]  expected_carrier;
    logic        carrier_match;
    logic        rotation_drop;
    logic        discontinuity;
    logic [11:0] run_count;

    // Port registers
    always_ff @(posedge clk) begin
        valid_port   <= smp_valid;
        i_port       <= smp_i;
        q_port       <= smp_q;
        carrier_port <= smp_carrier;
    end

    // Reset release
    // The edge after the hold ends still carries a sample registered while
    // the synchronizer was releasing, so samples are taken one edge later.
    always_ff @(posedge clk) begin
        hold_delayed       <= core_hold;
        hold_delayed_twice <= hold_delayed;
    end

    assign port_enable = ~core_hold & ~hold_delayed;
    assign first_edge  = ~hold_delayed & hold_delayed_twice;

    // Rotation check
    assign carrier_match = any_carrier | (carrier_port == expected_carrier);
    assign acc_valid     = valid_port & port_enable & carrier_match;
    assign rotation_drop = valid_port & port_enable & ~carrier_match;
    assign acc_carrier   = carrier_port;
    assign acc_sample    = {i_port, q_port};

    always_ff @(posedge clk) begin
        if (core_hold) begin
            any_carrier      <= 1'b1;
            expected_carrier <= '0;
        end else if (acc_valid) begin
            any_carrier      <= 1'b0;
            expected_carrier <= carrier_port + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_hold) begin
            evt_rotation <= 1'b0;
        end else begin
            evt_rotation <= rotation_drop;
        end
    end

    // Run length since the last discontinuity
    assign discontinuity = first_edge | (port_enable & (~valid_port | rotation_drop | load_taken));

    always_comb begin
        if (discontinuity) begin
            run_length = '0;
        end else if (run_count == RUN_LIMIT) begin
            run_length = RUN_LIMIT;
        end else begin
            run_length = run_count + 12'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_hold) begin
            run_count <= '0;
        end else begin
            run_count <= run_length;
        end
    end

endmodule
