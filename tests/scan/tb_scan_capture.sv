// ============================================================================
// tb_scan_capture.sv: capture patterns through every scan chain
// ============================================================================

`timescale 1ns/10ps

module tb_scan_capture;

    localparam int CHAINS     = 8;
    localparam int PERIOD_NS  = 40;
    localparam int DRIVE_NS   = 16;
    localparam int STROBE_NS  = 24;
    localparam int RINGS      = 4;
    localparam int RING_WORDS = 512;
    localparam int HIST_WORDS = 64;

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

    logic                 smp_valid;
    logic [15:0]          smp_i;
    logic [15:0]          smp_q;
    logic [3:0]           smp_carrier;
    wire                  m_axis_tvalid;
    logic                 m_axis_tready;
    wire  [31:0]          m_axis_tdata;
    wire                  m_axis_tlast;
    logic                 s_axil_awvalid;
    wire                  s_axil_awready;
    logic [11:0]          s_axil_awaddr;
    logic                 s_axil_wvalid;
    wire                  s_axil_wready;
    logic [31:0]          s_axil_wdata;
    logic [3:0]           s_axil_wstrb;
    wire                  s_axil_bvalid;
    logic                 s_axil_bready;
    wire  [1:0]           s_axil_bresp;
    logic                 s_axil_arvalid;
    wire                  s_axil_arready;
    logic [11:0]          s_axil_araddr;
    wire                  s_axil_rvalid;
    logic                 s_axil_rready;
    wire  [31:0]          s_axil_rdata;
    wire  [1:0]           s_axil_rresp;
    logic                 tmr_load;
    logic [47:0]          tmr_value;
    logic                 bist_en;
    logic [2:0]           bist_sel;
    logic                 bist_port_b;
    logic [8:0]           bist_addr;
    logic [63:0]          bist_wdata;
    logic [63:0]          bist_bm;
    logic                 bist_we;
    logic                 bist_re;
    wire  [63:0]          bist_rdata;

    // The stream ID is as wide as the context count needs, so it is taken
    // into a wire wide enough for any count.
    wire  [7:0]           stream_id;

    rooibos_bdp dut (.m_axis_tid(stream_id), .*);

    // ------------------------------------------------------------------------
    // Reference netlist
    // ------------------------------------------------------------------------
    // The same netlist on the same stimulus, with 2 ns from clock to Q on
    // every scan flop and no other delay, so that every clock pin rises in
    // the time step of the tester's edge and no register output moves before
    // 1 ns later (the memory models' own CLK to DOUT). It cannot race in any
    // order of events. The RTL has no chains, which are stitched in the layout.
    wire  [CHAINS-1:0]    reference_scan_out;
    wire                  reference_tvalid;
    wire  [31:0]          reference_tdata;
    wire                  reference_tlast;
    wire  [7:0]           reference_stream_id;
    wire                  reference_awready;
    wire                  reference_wready;
    wire                  reference_bvalid;
    wire  [1:0]           reference_bresp;
    wire                  reference_arready;
    wire                  reference_rvalid;
    wire  [31:0]          reference_rdata;
    wire  [1:0]           reference_rresp;
    wire  [63:0]          reference_bist_rdata;

    rooibos_bdp reference (
        .scan_out       (reference_scan_out),
        .m_axis_tvalid  (reference_tvalid),
        .m_axis_tdata   (reference_tdata),
        .m_axis_tlast   (reference_tlast),
        .m_axis_tid     (reference_stream_id),
        .s_axil_awready (reference_awready),
        .s_axil_wready  (reference_wready),
        .s_axil_bvalid  (reference_bvalid),
        .s_axil_bresp   (reference_bresp),
        .s_axil_arready (reference_arready),
        .s_axil_rvalid  (reference_rvalid),
        .s_axil_rdata   (reference_rdata),
        .s_axil_rresp   (reference_rresp),
        .bist_rdata     (reference_bist_rdata),
        .*
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Both clocks run at 25 MHz with aligned rising edges, in shift and in
    // the capture cycle.
    always #(PERIOD_NS / 2) core_clk = ~core_clk;
    always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

    // ------------------------------------------------------------------------
    // Stimulus and memory contents
    // ------------------------------------------------------------------------
    function automatic bit [15:0] lfsr_next(bit [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    function automatic bit [63:0] mix(bit [63:0] value);
        value ^= value >> 33;
        value *= 64'hFF51AFD7ED558CCD;
        value ^= value >> 33;
        value *= 64'hC4CEB9FE1A85EC53;
        value ^= value >> 33;
        return value;
    endfunction

    function automatic bit [31:0] ring_word(int ring, int address);
        return 32'(mix(64'h52494E47_00000000 | (64'(ring) << 16) | 64'(address)));
    endfunction

    function automatic bit [63:0] hist_word(int hist, int address);
        return mix(64'h48495354_00000000 | (64'(hist) << 16) | 64'(address));
    endfunction

    // The functional inputs hold one random value for the whole run, with
    // memory test off and both resets released.
    task automatic drive_inputs(bit [63:0] seed);
        bit [63:0] value [6];
        for (int i = 0; i < 6; i++)
            value[i] = mix(seed + 64'(i));
        {smp_valid, smp_carrier, smp_i, smp_q, m_axis_tready} = value[0][37:0];
        {s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wstrb, s_axil_bready} = value[1][18:0];
        {s_axil_arvalid, s_axil_araddr, s_axil_rready} = value[1][32:19];
        s_axil_wdata = value[2][31:0];
        {tmr_load, tmr_value} = value[3][48:0];
        {bist_sel, bist_port_b, bist_addr, bist_we, bist_re} = value[2][46:32];
        bist_wdata = value[4];
        bist_bm = value[5];
        bist_en = 1'b0;
    endtask

    task automatic load_memories();
        for (int address = 0; address < RING_WORDS; address++) begin
            dut.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = ring_word(0, address);
            dut.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = ring_word(1, address);
            dut.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = ring_word(2, address);
            dut.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = ring_word(3, address);
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = ring_word(0, address);
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = ring_word(1, address);
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = ring_word(2, address);
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = ring_word(3, address);
        end
        for (int address = 0; address < HIST_WORDS; address++) begin
            dut.\u_history.u_hist0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = hist_word(0, address);
            dut.\u_history.u_hist1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = hist_word(1, address);
            reference.\u_history.u_hist0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = hist_word(0, address);
            reference.\u_history.u_hist1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = hist_word(1, address);
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring collisions
    // ------------------------------------------------------------------------
    // The ring macros have no collision handling. Their two ports sit on
    // different clock-tree leaves in the layout, and the model reads the old
    // or the new word depending on which clock comes first, so a read that
    // meets a write to the same word on the other port has no defined result,
    // and neither has a word that both ports wrote at once. A full-width write
    // defines the word again. The reference's macro pins are followed from the
    // load to the end of the run.
    bit word_undefined [RINGS][RING_WORDS];
    bit read_undefined [RINGS][2];
    int collisions;
    int accesses;

    task automatic watch_ring(int ring,
                              logic a_men, logic a_wen, logic a_ren, logic [8:0] a_addr, logic [31:0] a_bm,
                              logic b_men, logic b_wen, logic b_ren, logic [8:0] b_addr, logic [31:0] b_bm);
        bit a_write = (a_men === 1'b1) && (a_wen === 1'b1);
        bit b_write = (b_men === 1'b1) && (b_wen === 1'b1);
        bit a_read = (a_men === 1'b1) && (a_ren === 1'b1);
        bit b_read = (b_men === 1'b1) && (b_ren === 1'b1);
        bit collide = (a_write || a_read) && (b_write || b_read) && (a_write || b_write)
                      && (a_addr === b_addr);
        accesses += (a_write || a_read) + (b_write || b_read);
        if (collide)
            collisions++;
        if (a_read)
            read_undefined[ring][0] = collide || (word_undefined[ring][a_addr] && !(a_write && &a_bm));
        if (b_read)
            read_undefined[ring][1] = collide || (word_undefined[ring][b_addr] && !(b_write && &b_bm));
        if (collide && a_write && b_write) begin
            word_undefined[ring][a_addr] = 1'b1;
        end else begin
            if (a_write && &a_bm)
                word_undefined[ring][a_addr] = 1'b0;
            if (b_write && &b_bm)
                word_undefined[ring][b_addr] = 1'b0;
        end
    endtask

    // Called in the time step of a rising edge, where the reference's macro
    // pins still hold the values that this edge takes.
    task automatic watch_rings();
        watch_ring(0,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.A_REN_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.A_BM_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.B_REN_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX,
            reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.B_BM_MUX);
        watch_ring(1,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.A_REN_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.A_BM_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.B_REN_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX,
            reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.B_BM_MUX);
        watch_ring(2,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.A_REN_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.A_BM_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.B_REN_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX,
            reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.B_BM_MUX);
        watch_ring(3,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.A_REN_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.A_BM_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.B_REN_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX,
            reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.B_BM_MUX);
    endtask

    // ------------------------------------------------------------------------
    // Memory outputs at the capture edge
    // ------------------------------------------------------------------------
    // A port's DOUT reaches the chains only when the gate of its capture
    // registers opens at the capture edge, which the loaded read_pending flop
    // decides. Ports 0 to 7 are the rings' A and B, 8 and 9 the histories.
    localparam int PORTS = 2 * RINGS + 2;

    bit observed [PORTS];
    int observed_bits;
    int undefined_ports;

    // Called in the time step of the capture edge, before the gates' enables
    // change.
    task automatic note_observed_ports();
        observed[0] = reference.\u_ring.u_ring0.u_gate_capture_a.u_cell .GATE === 1'b1;
        observed[1] = reference.\u_ring.u_ring0.u_gate_capture_b.u_cell .GATE === 1'b1;
        observed[2] = reference.\u_ring.u_ring1.u_gate_capture_a.u_cell .GATE === 1'b1;
        observed[3] = reference.\u_ring.u_ring1.u_gate_capture_b.u_cell .GATE === 1'b1;
        observed[4] = reference.\u_ring.u_ring2.u_gate_capture_a.u_cell .GATE === 1'b1;
        observed[5] = reference.\u_ring.u_ring2.u_gate_capture_b.u_cell .GATE === 1'b1;
        observed[6] = reference.\u_ring.u_ring3.u_gate_capture_a.u_cell .GATE === 1'b1;
        observed[7] = reference.\u_ring.u_ring3.u_gate_capture_b.u_cell .GATE === 1'b1;
        observed[8] = reference.\u_history.u_hist0.u_gate_capture.u_cell .GATE === 1'b1;
        observed[9] = reference.\u_history.u_hist1.u_gate_capture.u_cell .GATE === 1'b1;
        observed_bits = 0;
        for (int port = 0; port < PORTS; port++) begin
            if (observed[port])
                observed_bits += (port < 2 * RINGS) ? 32 : 64;
            if (port < 2 * RINGS && observed[port] && read_undefined[port / 2][port % 2]) begin
                $display("ring %0d: port %s captures read data of a collision", port / 2,
                         (port % 2) ? "B" : "A");
                undefined_ports++;
            end
        end
    endtask

    function automatic string port_name(int port);
        if (port < 2 * RINGS)
            return $sformatf("ring%0d %s", port / 2, (port % 2) ? "B" : "A");
        return $sformatf("hist%0d", port - 2 * RINGS);
    endfunction

    // ------------------------------------------------------------------------
    // Memory contents at the end
    // ------------------------------------------------------------------------
    // Every write of the run, the capture edge's included, is judged by the
    // words that both copies hold after the unload. Ring words that a
    // collision left undefined are skipped.
    int memory_words;
    int memory_skipped;
    int memory_wrong;
    int memory_unknown;

    task automatic compare_word(string name, int address, logic [63:0] actual, logic [63:0] expected);
        memory_words++;
        if ($isunknown(actual) || $isunknown(expected)) begin
            if (memory_unknown < 5)
                $display("%s: word %0d holds %h, reference %h", name, address, actual, expected);
            memory_unknown++;
        end else if (actual !== expected) begin
            if (memory_wrong < 5)
                $display("%s: word %0d holds %h, expected %h", name, address, actual, expected);
            memory_wrong++;
        end
    endtask

    task automatic compare_memories();
        for (int address = 0; address < RING_WORDS; address++) begin
            if (word_undefined[0][address]) memory_skipped++;
            else compare_word("ring0", address, dut.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address],
                              reference.\u_ring.u_ring0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
            if (word_undefined[1][address]) memory_skipped++;
            else compare_word("ring1", address, dut.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address],
                              reference.\u_ring.u_ring1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
            if (word_undefined[2][address]) memory_skipped++;
            else compare_word("ring2", address, dut.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address],
                              reference.\u_ring.u_ring2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
            if (word_undefined[3][address]) memory_skipped++;
            else compare_word("ring3", address, dut.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address],
                              reference.\u_ring.u_ring3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
        end
        for (int address = 0; address < HIST_WORDS; address++) begin
            compare_word("hist0", address, dut.\u_history.u_hist0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address],
                         reference.\u_history.u_hist0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
            compare_word("hist1", address, dut.\u_history.u_hist1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address],
                         reference.\u_history.u_hist1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Output comparison
    // ------------------------------------------------------------------------
    int output_compared;
    int output_wrong;
    int output_unknown;

    task automatic compare_output(string name, int width, logic [63:0] actual, logic [63:0] expected);
        for (int i = 0; i < width; i++) begin
            output_compared++;
            if ($isunknown(actual[i]) || $isunknown(expected[i])) begin
                if (output_unknown < 5)
                    $display("outputs: %s[%0d] gave %b, reference %b", name, i, actual[i], expected[i]);
                output_unknown++;
            end else if (actual[i] !== expected[i]) begin
                if (output_wrong < 5)
                    $display("outputs: %s[%0d] gave %b, expected %b", name, i, actual[i], expected[i]);
                output_wrong++;
            end
        end
    endtask

    task automatic compare_outputs();
        compare_output("m_axis_tvalid",  1,  m_axis_tvalid,  reference_tvalid);
        compare_output("m_axis_tdata",   32, m_axis_tdata,   reference_tdata);
        compare_output("m_axis_tlast",   1,  m_axis_tlast,   reference_tlast);
        compare_output("m_axis_tid",     $bits(dut.m_axis_tid), stream_id, reference_stream_id);
        compare_output("s_axil_awready", 1,  s_axil_awready, reference_awready);
        compare_output("s_axil_wready",  1,  s_axil_wready,  reference_wready);
        compare_output("s_axil_bvalid",  1,  s_axil_bvalid,  reference_bvalid);
        compare_output("s_axil_bresp",   2,  s_axil_bresp,   reference_bresp);
        compare_output("s_axil_arready", 1,  s_axil_arready, reference_arready);
        compare_output("s_axil_rvalid",  1,  s_axil_rvalid,  reference_rvalid);
        compare_output("s_axil_rdata",   32, s_axil_rdata,   reference_rdata);
        compare_output("s_axil_rresp",   2,  s_axil_rresp,   reference_rresp);
        compare_output("bist_rdata",     64, bist_rdata,     reference_bist_rdata);
    endtask

    // ------------------------------------------------------------------------
    // Sequence and check
    // ------------------------------------------------------------------------
    int        patterns;
    int        length [CHAINS];
    int        inverts [CHAINS];
    int        longest;
    bit        pattern [CHAINS][$];
    bit        loaded_pattern [CHAINS][$];
    int        compared [CHAINS];
    int        wrong [CHAINS];
    int        unknown [CHAINS];
    int        changed [CHAINS];
    int        pattern_compared;
    int        pattern_wrong;
    int        pattern_unknown;
    int        pattern_changed;
    int        pattern_ones;
    int        unloading;
    bit        captured_once [PORTS];
    int        captured_bits;
    string     sdf_file;
    string     sdf_values;
    string     reference_file;
    real       scan_en_fall_ns;
    real       scan_en_rise_ns;
    int        corrupt_pattern;
    int        corrupt_chain;
    int        corrupt_bit;
    bit [63:0] pattern_seed;
    bit [15:0] state [CHAINS];

    // Patterns 2 and 5 hold the core reset port low in the capture cycle,
    // 4 and 5 the register reset port. With scan_mode at 1 each port then
    // acts on its registers at the capture edge without its synchronizer.
    function automatic bit core_reset_in(int index);
        return (index % 6 == 2) || (index % 6 == 5);
    endfunction

    function automatic bit cfg_reset_in(int index);
        return (index % 6 == 4) || (index % 6 == 5);
    endfunction

    function automatic string reset_name(int index);
        if (core_reset_in(index) && cfg_reset_in(index))
            return "both resets";
        if (core_reset_in(index))
            return "core reset";
        if (cfg_reset_in(index))
            return "register reset";
        return "no reset";
    endfunction

    task automatic drive_chains(bit keep);
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = lfsr_next(state[chain]);
            scan_in[chain] = state[chain][0];
            if (keep)
                pattern[chain].push_back(state[chain][0]);
        end
    endtask

    // Bit k of the unload is the captured value of the flop k places from
    // scan_out, which had been loaded with pattern bit length - longest + k.
    task automatic compare_unload(int bit_index);
        logic actual;
        logic expected;
        logic loaded;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (bit_index >= length[chain])
                continue;
            actual = scan_out[chain];
            expected = reference_scan_out[chain];
            if (unloading == corrupt_pattern && chain == corrupt_chain && bit_index == corrupt_bit)
                expected = ~expected;
            loaded = loaded_pattern[chain][longest - length[chain] + bit_index] ^ inverts[chain][0];
            compared[chain]++;
            pattern_compared++;
            if ($isunknown(actual) || $isunknown(expected)) begin
                if (unknown[chain] < 5)
                    $display("pattern %0d chain %0d: unload bit %0d gave %b, reference %b", unloading, chain,
                             bit_index, actual, expected);
                unknown[chain]++;
                pattern_unknown++;
            end else if (actual !== expected) begin
                if (wrong[chain] < 5)
                    $display("pattern %0d chain %0d: unload bit %0d gave %b, expected %b", unloading, chain,
                             bit_index, actual, expected);
                wrong[chain]++;
                pattern_wrong++;
            end
            if (expected === 1'b1)
                pattern_ones++;
            if (expected !== loaded) begin
                changed[chain]++;
                pattern_changed++;
            end
        end
    endtask

    // One shift cycle after a rising edge: the next bit in at the drive
    // time, and an unload bit compared at the strobe.
    task automatic shift_cycle(bit keep, int bit_index);
        watch_rings();
        #(DRIVE_NS);
        drive_chains(keep);
        #(STROBE_NS - DRIVE_NS);
        if (bit_index >= 0)
            compare_unload(bit_index);
    endtask

    initial begin
        int total_compared;
        int total_wrong;
        int total_unknown;
        int total_changed;
        bit next;

        // Options
        if (!$value$plusargs("sdf_values=%s", sdf_values))
            sdf_values = "MAXIMUM";
        if (sdf_values != "MINIMUM" && sdf_values != "MAXIMUM")
            $fatal(1, "+sdf_values=%s is neither MINIMUM nor MAXIMUM", sdf_values);
        if (!$value$plusargs("sdf=%s", sdf_file))
            $fatal(1, "no +sdf= file given");
        if (!$value$plusargs("reference_sdf=%s", reference_file))
            $fatal(1, "no +reference_sdf= file given");
        $sdf_annotate(sdf_file, dut, , , sdf_values);
        $sdf_annotate(reference_file, reference, , , "MAXIMUM");

        // About half the memory ports capture in a random pattern, so six
        // patterns leave some port uncaptured one time in seven; twelve
        // leave one in about five hundred.
        if (!$value$plusargs("patterns=%d", patterns))
            patterns = 12;
        if (patterns < 1)
            $fatal(1, "+patterns=%0d asks for no capture", patterns);
        if (!$value$plusargs("scan_en_fall_ns=%f", scan_en_fall_ns))
            scan_en_fall_ns = DRIVE_NS;
        if (!$value$plusargs("scan_en_rise_ns=%f", scan_en_rise_ns))
            scan_en_rise_ns = DRIVE_NS;
        if (scan_en_fall_ns <= 0.0 || scan_en_fall_ns >= PERIOD_NS
                || scan_en_rise_ns <= 0.0 || scan_en_rise_ns >= PERIOD_NS)
            $fatal(1, "scan_en must change inside the cycle (fall %0.2f ns, rise %0.2f ns)",
                   scan_en_fall_ns, scan_en_rise_ns);
        if (!$value$plusargs("corrupt_pattern=%d", corrupt_pattern))
            corrupt_pattern = 0;
        if (!$value$plusargs("corrupt_chain=%d", corrupt_chain))
            corrupt_chain = -1;
        if (!$value$plusargs("corrupt_bit=%d", corrupt_bit))
            corrupt_bit = -1;
        if (!$value$plusargs("pattern_seed=%d", pattern_seed))
            pattern_seed = 1;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
                $fatal(1, "no +chain_length_%0d given", chain);
            if (!$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), inverts[chain]))
                $fatal(1, "no +chain_inverts_%0d given", chain);
            if (length[chain] < 1)
                $fatal(1, "chain %0d has length %0d", chain, length[chain]);
            longest = (length[chain] > longest) ? length[chain] : longest;
            state[chain] = 16'(mix(pattern_seed * 64'd8 + 64'(chain))) | 16'h0001;
        end
        if (corrupt_chain >= 0) begin
            if (corrupt_pattern < 0 || corrupt_pattern >= patterns || corrupt_chain >= CHAINS
                    || corrupt_bit < 0 || corrupt_bit >= length[corrupt_chain])
                $fatal(1, "pattern %0d has no unload bit %0d on chain %0d", corrupt_pattern, corrupt_bit,
                       corrupt_chain);
            $display("pattern %0d chain %0d: expected unload bit %0d is inverted", corrupt_pattern,
                     corrupt_chain, corrupt_bit);
        end
        drive_inputs(pattern_seed * 64'd64);

        // The tester drives each input 16 ns after a rising edge and
        // samples each output 24 ns after it, as the test constraints
        // assume.

        // Flush: every flop known
        // The memories are loaded only after it, because the macros' enables
        // and data come from flops that start unknown, and a write of unknown
        // data would spoil loaded words.
        for (int shift = 0; shift < longest; shift++) begin
            @(posedge core_clk);
            #(DRIVE_NS);
            drive_chains(1'b0);
        end

        // Memory load, then the first pattern
        for (int shift = 0; shift < longest; shift++) begin
            @(posedge core_clk);
            if (shift > 0)
                watch_rings();
            #(DRIVE_NS);
            drive_chains(1'b1);
            #(STROBE_NS - DRIVE_NS);
            if (shift == 0) begin
                load_memories();
                accesses = 0;
                collisions = 0;
            end
        end

        // Each pattern: its last shift edge, then scan_en low for one
        // capture cycle, with the outputs compared at the strobe before the
        // capture edge. Its unload shifts the next pattern in, which meets
        // new values on the functional inputs.
        for (int index = 0; index < patterns; index++) begin
            next = (index + 1 < patterns);

            @(posedge core_clk);
            watch_rings();
            fork
                begin
                    #(DRIVE_NS);
                    drive_chains(1'b0);
                    core_rst_n = !core_reset_in(index);
                    cfg_rst_n = !cfg_reset_in(index);
                end
                begin
                    #(scan_en_fall_ns);
                    scan_en = 1'b0;
                end
                begin
                    #(STROBE_NS);
                    compare_outputs();
                end
            join

            // Capture edge
            @(posedge core_clk);
            note_observed_ports();
            watch_rings();
            for (int port = 0; port < PORTS; port++)
                captured_once[port] |= observed[port];
            captured_bits += observed_bits;
            for (int chain = 0; chain < CHAINS; chain++) begin
                loaded_pattern[chain] = pattern[chain];
                pattern[chain].delete();
            end
            unloading = index;
            pattern_compared = 0;
            pattern_wrong = 0;
            pattern_unknown = 0;
            pattern_changed = 0;
            pattern_ones = 0;
            fork
                begin
                    #(DRIVE_NS);
                    core_rst_n = 1'b1;
                    cfg_rst_n = 1'b1;
                    if (next)
                        drive_inputs(pattern_seed * 64'd64 + 64'(index + 1));
                    drive_chains(next);
                end
                begin
                    #(scan_en_rise_ns);
                    scan_en = 1'b1;
                end
                begin
                    #(STROBE_NS);
                    compare_unload(0);
                end
            join

            // Unload
            for (int bit_index = 1; bit_index < longest; bit_index++) begin
                @(posedge core_clk);
                shift_cycle(next, bit_index);
            end

            $display("pattern %0d: %s, %0d bits compared, %0d wrong, %0d unknown, %0d changed by the capture, %0d ones, %0d of %0d memory ports captured",
                     index, reset_name(index), pattern_compared, pattern_wrong, pattern_unknown,
                     pattern_changed, pattern_ones, observed.sum() with (int'(item)), PORTS);
        end

        // Results
        compare_memories();
        total_compared = output_compared;
        total_wrong = output_wrong;
        total_unknown = output_unknown;
        total_changed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown, %0d changed by the capture",
                     chain, length[chain], compared[chain], wrong[chain], unknown[chain], changed[chain]);
            total_compared += compared[chain];
            total_wrong += wrong[chain];
            total_unknown += unknown[chain];
            total_changed += changed[chain];
        end
        $display("outputs: %0d bits compared, %0d wrong, %0d unknown", output_compared, output_wrong,
                 output_unknown);
        $display("memory outputs: %0d of %0d ports captured in some pattern (%0d bits over %0d patterns), %0d captures of undefined read data",
                 captured_once.sum() with (int'(item)), PORTS, captured_bits, patterns, undefined_ports);
        for (int port = 0; port < PORTS; port++) begin
            if (!captured_once[port])
                $display("memory outputs: %s not captured", port_name(port));
        end
        $display("memory words: %0d compared, %0d wrong, %0d unknown, %0d skipped after collisions (%0d ring accesses, %0d collisions)",
                 memory_words, memory_wrong, memory_unknown, memory_skipped, accesses, collisions);
        $display("total: %0d bits compared, %0d wrong, %0d unknown, %0d changed by the capture",
                 total_compared, total_wrong, total_unknown, total_changed);

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] != patterns * length[chain])
                $error("chain %0d fails the capture", chain);
        end
        if (output_wrong != 0 || output_unknown != 0)
            $error("the outputs fail the capture cycle");
        if (undefined_ports != 0)
            $error("%0d ring port captures take undefined read data", undefined_ports);
        if (captured_once.sum() with (int'(item)) != PORTS)
            $error("a memory port was captured in no pattern");
        if (memory_wrong != 0 || memory_unknown != 0)
            $error("the memory contents differ from the reference");
        if (total_changed == 0)
            $error("the capture changed no flop");
        $display("scan capture: %0d chains, %0d patterns of %0d shifts, scan_en falls %0.2f ns and rises %0.2f ns after the edge",
                 CHAINS, patterns, longest, scan_en_fall_ns, scan_en_rise_ns);
        $finish;
    end

endmodule
