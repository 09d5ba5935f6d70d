// ============================================================================
// bdp_timebase.sv: 48-bit cycle counter with timer load
// ============================================================================

module bdp_timebase (
    input  logic        clk,
    input  logic        core_hold,
    input  logic        port_enable,
    input  logic        tmr_load,
    input  logic [47:0] tmr_value,
    output logic        load_taken,
    output logic [47:0] timestamp
);

    logic        load_port;
    logic [47:0] value_port;
    logic [47:0] count;
    logic [47:0] count_next;

    // Port registers
    always_ff @(posedge clk) begin
        load_port  <= tmr_load;
        value_port <= tmr_value;
    end

    // The counter holds the timestamp of the last edge. A sample presented
    // with a load takes the loaded value, so the load bypasses the
    // increment, and the late load qualifier only selects at the end.
    assign count_next = count + 48'd1;
    assign load_taken = load_port & port_enable;
    assign timestamp  = load_taken ? value_port : count_next;

    always_ff @(posedge clk) begin
        if (core_hold) begin
            count <= '0;
        end else begin
            count <= timestamp;
        end
    end

endmodule
