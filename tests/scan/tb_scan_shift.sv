// ============================================================================
// tb_scan_shift.sv: flushes a pattern through every scan chain
// ============================================================================

`timescale 1ns/10ps

module tb_scan_shift;

    localparam int CHAINS     = 8;
    localparam int PERIOD_NS  = 40;
    localparam int DRIVE_NS   = 16;
    localparam int STROBE_NS  = 24;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic                 core_clk = 1'b0;
    logic                 cfg_clk = 1'b0;
    logic                 core_rst_n = 1'b1;
    logic                 cfg_rst_n = 1'b1;
    logic                 scan_mode = 1'b1;
    logic                 scan_en = 1'b1;
    logic [CHAINS-1:0]    scan_in = '0;
    wire  [CHAINS-1:0]    scan_out;

    logic                 smp_valid = 1'b0;
    logic [15:0]          smp_i = '0;
    logic [15:0]          smp_q = '0;
    logic [3:0]           smp_carrier = '0;
    wire                  m_axis_tvalid;
    logic                 m_axis_tready = 1'b0;
    wire  [31:0]          m_axis_tdata;
    wire                  m_axis_tlast;
    logic                 s_axil_awvalid = 1'b0;
    wire                  s_axil_awready;
    logic [11:0]          s_axil_awaddr = '0;
    logic                 s_axil_wvalid = 1'b0;
    wire                  s_axil_wready;
    logic [31:0]          s_axil_wdata = '0;
    logic [3:0]           s_axil_wstrb = '0;
    wire                  s_axil_bvalid;
    logic                 s_axil_bready = 1'b0;
    wire  [1:0]           s_axil_bresp;
    logic                 s_axil_arvalid = 1'b0;
    wire                  s_axil_arready;
    logic [11:0]          s_axil_araddr = '0;
    wire                  s_axil_rvalid;
    logic                 s_axil_rready = 1'b0;
    wire  [31:0]          s_axil_rdata;
    wire  [1:0]           s_axil_rresp;
    logic                 tmr_load = 1'b0;
    logic [47:0]          tmr_value = '0;
    logic                 bist_en = 1'b0;
    logic [2:0]           bist_sel = '0;
    logic                 bist_port_b = 1'b0;
    logic [8:0]           bist_addr = '0;
    logic [63:0]          bist_wdata = '0;
    logic [63:0]          bist_bm = '0;
    logic                 bist_we = 1'b0;
    logic                 bist_re = 1'b0;
    wire  [63:0]          bist_rdata;

    // The stream ID is as wide as the context count needs, so it is taken
    // into a wire wide enough for any count.
    wire  [7:0]           stream_id;

    rooibos_bdp dut (.m_axis_tid(stream_id), .*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Both clocks shift at 25 MHz with aligned rising edges.
    always #(PERIOD_NS / 2) core_clk = ~core_clk;
    always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

    // ------------------------------------------------------------------------
    // Pattern and check
    // ------------------------------------------------------------------------
    int    length [CHAINS];
    int    inverts [CHAINS];
    int    longest;
    int    shifts;
    bit    pattern [CHAINS][$];
    int    errors [CHAINS];
    int    compared [CHAINS];
    string sdf_file;
    string sdf_values;

    // Serial bits from a 16-bit LFSR, seeded per chain so that no two chains
    // carry the same stream.
    function automatic bit [15:0] lfsr_next(bit [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    initial begin
        bit [15:0] state [CHAINS];
        logic      expected;

        // The SDF carries each delay as (min::max), with no typical value.
        if (!$value$plusargs("sdf_values=%s", sdf_values))
            sdf_values = "MAXIMUM";
        if (sdf_values != "MINIMUM" && sdf_values != "MAXIMUM")
            $fatal(1, "+sdf_values=%s is neither MINIMUM nor MAXIMUM", sdf_values);
        if ($value$plusargs("sdf=%s", sdf_file)) begin
            $sdf_annotate(sdf_file, dut, , , sdf_values);
        end else begin
            $fatal(1, "no +sdf= file given");
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
                $fatal(1, "no +chain_length_%0d given", chain);
            if (!$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), inverts[chain]))
                $fatal(1, "no +chain_inverts_%0d given", chain);
            if (length[chain] < 1)
                $fatal(1, "chain %0d has length %0d", chain, length[chain]);
            longest = (length[chain] > longest) ? length[chain] : longest;
            state[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
            errors[chain] = 0;
            compared[chain] = 0;
        end

        // Fill every chain once and then flush a full chain length more, so
        // that each chain shows a whole stream of known bits at its output.
        shifts = 2 * longest + 32;

        // The tester drives each input 16 ns after a rising edge and
        // samples each output 24 ns after it, as the shift constraints
        // assume.
        // After rising edge number p, the last flop of a chain of L holds
        // the bit driven after edge p - L.
        for (int edge_count = 0; edge_count <= shifts; edge_count++) begin
            @(posedge core_clk);
            #(DRIVE_NS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count < shifts) begin
                    state[chain] = lfsr_next(state[chain]);
                    scan_in[chain] = state[chain][0];
                    pattern[chain].push_back(state[chain][0]);
                end
            end
            #(STROBE_NS - DRIVE_NS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count >= length[chain]) begin
                    compared[chain]++;
                    expected = pattern[chain][edge_count - length[chain]] ^ inverts[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 5)
                            $display("chain %0d: edge %0d gave %b, expected %b", chain, edge_count,
                                     scan_out[chain], expected);
                        errors[chain]++;
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
                     compared[chain], errors[chain]);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] != 0 || compared[chain] < longest)
                $error("chain %0d fails the flush", chain);
        end
        $display("scan shift: %0d chains, %0d shifts", CHAINS, shifts);
        $finish;
    end

endmodule
