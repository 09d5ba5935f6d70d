// ============================================================================
// tb_eco_counters.sv: saturating event counters, set from inside
// ============================================================================

`timescale 1ns / 1ps

module tb_eco_counters;

    localparam int          COUNTERS  = 5;
    localparam logic [31:0] ALL_ONES  = 32'hFFFF_FFFF;
    localparam real         PERIOD_NS = 8.695;
    localparam int          SHOWN     = 20;

    // Register map order from 0x100
    localparam string NAMES [COUNTERS] = '{"CNT_DETECT", "CNT_DROP", "CNT_ROTATION", "CNT_PACKET", "CNT_TRUNC"};

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    logic                clk = 1'b0;
    logic                core_hold = 1'b1;
    logic                scan_en = 1'b0;
    logic [4:0]          cnt_clear = '0;
    logic                cfg_phase = 1'b0;
    logic [COUNTERS-1:0] events = '0;
    wire  [5*32-1:0]     counter_values;

    bdp_counters dut (
        .clk            (clk),
        .core_hold      (core_hold),
        .scan_en        (scan_en),
        .cnt_clear      (cnt_clear),
        .cfg_phase      (cfg_phase),
        .evt_detect     (events[0]),
        .evt_drop       (events[1]),
        .evt_rotation   (events[2]),
        .evt_packet     (events[3]),
        .evt_trunc      (events[4]),
        .counter_values (counter_values)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Expected counts
    // ------------------------------------------------------------------------
    // The register file toggles cfg_phase and loads cnt_clear at each cfg_clk
    // edge, that is at every second core edge. A clear acts only in the first
    // core cycle of its cfg_clk cycle, although cnt_clear stays high in the
    // second one.
    logic [31:0] expected [COUNTERS];
    bit          first_cycle = 1'b0;
    bit          checking = 1'b0;
    longint      cycle = 0;
    int          mismatches = 0;
    int          case_mismatches = 0;

    always @(posedge clk) begin
        if (checking) begin
            for (int k = 0; k < COUNTERS; k++) begin
                bit clear;
                bit open;
                clear = cnt_clear[k] && first_cycle;
                open = core_hold || clear || scan_en || (events[k] && expected[k] != ALL_ONES);
                if (open)
                    expected[k] = (core_hold || clear) ? 32'd0 : expected[k] + 32'd1;
            end
        end
        cycle++;
    end

    function automatic logic [31:0] count_of(int k);
        return counter_values[32*k +: 32];
    endfunction

    function automatic void compare(string where);
        for (int k = 0; k < COUNTERS; k++) begin
            if (count_of(k) !== expected[k]) begin
                mismatches++;
                case_mismatches++;
                if (mismatches <= SHOWN)
                    $display("ECO ERROR cycle %0d, %s: %s reads %08h, expected %08h",
                             cycle, where, NAMES[k], count_of(k), expected[k]);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Deposit into the count registers
    // ------------------------------------------------------------------------
    // A register keeps the forced value after the release until its next
    // clock, so this is a deposit. Generate indices must be constant. Every
    // counter gets a value of its own, so that one that moves with another
    // is seen.
    logic [31:0] deposit_values [COUNTERS];

    task automatic set_counters(int k, logic [31:0] value);
        for (int j = 0; j < COUNTERS; j++)
            deposit_values[j] = (j == k) ? value : 32'h0100_0000 * (j + 1) + 32'(j);
        force dut.g_counter[0].count = deposit_values[0];
        force dut.g_counter[1].count = deposit_values[1];
        force dut.g_counter[2].count = deposit_values[2];
        force dut.g_counter[3].count = deposit_values[3];
        force dut.g_counter[4].count = deposit_values[4];
        #0.1;
        release dut.g_counter[0].count;
        release dut.g_counter[1].count;
        release dut.g_counter[2].count;
        release dut.g_counter[3].count;
        release dut.g_counter[4].count;
        expected = deposit_values;
        compare("after the deposit");
    endtask

    // ------------------------------------------------------------------------
    // Stimulus, one core cycle a call
    // ------------------------------------------------------------------------
    // Inputs change after the falling edge, and the counts that the rising
    // edge made are compared at the next falling edge.
    task automatic step(logic [COUNTERS-1:0] event_mask, logic [4:0] clear_mask = '0,
                        logic hold = 1'b0, logic scan = 1'b0);
        first_cycle = !first_cycle;
        if (first_cycle) begin
            cfg_phase = !cfg_phase;
            cnt_clear = clear_mask;
        end
        events = event_mask;
        core_hold = hold;
        scan_en = scan;
        @(negedge clk);
        compare("after the step");
    endtask

    // The next step is the first core cycle of a cfg_clk cycle.
    task automatic align();
        if (first_cycle)
            step('0);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    int cases = 0;
    int failed_cases = 0;

    task automatic expect_count(int k, logic [31:0] value, string what);
        if (count_of(k) !== value) begin
            case_mismatches++;
            $display("ECO ERROR cycle %0d, %s: %s reads %08h, the case expects %08h",
                     cycle, what, NAMES[k], count_of(k), value);
        end
    endtask

    task automatic close_case(string name, int k);
        step('0);
        step('0);
        cases++;
        if (case_mismatches == 0) begin
            $display("case %s %s: pass", name, NAMES[k]);
        end else begin
            failed_cases++;
            $display("case %s %s: FAIL, %0d mismatches", name, NAMES[k], case_mismatches);
        end
        case_mismatches = 0;
    endtask

    task automatic run_cases(int k);
        logic [COUNTERS-1:0] own;
        logic [4:0]          clear;
        own = COUNTERS'(1) << k;
        clear = 5'(1) << k;

        // Counting below all ones, across bit 31
        set_counters(k, 32'h7FFF_FFFB);
        repeat (6)
            step(own);
        step('0);
        step(own);
        step('0);
        step(own);
        expect_count(k, 32'h8000_0003, "counting");
        close_case("count", k);

        // Last count
        set_counters(k, 32'hFFFF_FFFE);
        step(own);
        expect_count(k, ALL_ONES, "event at FFFFFFFE");
        close_case("reach", k);

        // A single zero bit anywhere still lets an event count
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            set_counters(k, ALL_ONES ^ (32'd1 << bit_index));
            step(own);
            expect_count(k, (ALL_ONES ^ (32'd1 << bit_index)) + 32'd1, $sformatf("event with bit %0d zero", bit_index));
        end
        close_case("one_zero", k);

        // Events at all ones, in every cycle, then sparse
        set_counters(k, 32'hFFFF_FFFE);
        repeat (12)
            step(own);
        expect_count(k, ALL_ONES, "events in every cycle at all ones");
        step('0);
        step(own);
        step('0);
        step(own);
        expect_count(k, ALL_ONES, "sparse events at all ones");
        close_case("stay", k);

        // Clear at all ones, held into the second core cycle
        set_counters(k, ALL_ONES);
        align();
        step('0, clear);
        step('0, clear);
        expect_count(k, 32'd0, "clear at all ones");
        close_case("clear", k);

        // Clear and event together, at all ones and below. At all ones the
        // increment also gives 0, so only the value below shows a lost clear.
        // The held clear lets the second cycle's event count.
        set_counters(k, ALL_ONES);
        align();
        step(own, clear);
        expect_count(k, 32'd0, "clear meeting an event at all ones");
        step(own, clear);
        expect_count(k, 32'd1, "event in the clear's second core cycle");
        set_counters(k, 32'h1234_5678);
        align();
        step(own, clear);
        expect_count(k, 32'd0, "clear meeting an event below all ones");
        close_case("clear_event", k);

        // Core hold at all ones, with events
        set_counters(k, ALL_ONES);
        step(own, '0, 1'b1);
        step(own, '0, 1'b1);
        expect_count(k, 32'd0, "core_hold with events at all ones");
        step(own);
        expect_count(k, 32'd1, "event after core_hold");
        close_case("hold", k);

        // Scan enable opens every gate, so the register steps on each edge
        // and wraps as in release 1.1
        set_counters(k, 32'hFFFF_FFFD);
        step('0, '0, 1'b0, 1'b1);
        step(own, '0, 1'b0, 1'b1);
        expect_count(k, ALL_ONES, "scan_en below all ones");
        step('0, '0, 1'b0, 1'b1);
        step(own, '0, 1'b0, 1'b1);
        expect_count(k, 32'd1, "scan_en at all ones");
        close_case("scan", k);
    endtask

    // ------------------------------------------------------------------------
    // Sequence and verdict
    // ------------------------------------------------------------------------
    initial begin
        repeat (3)
            @(negedge clk);
        foreach (expected[k])
            expected[k] = '0;
        checking = 1'b1;
        compare("after core_hold");
        step('0);
        for (int k = 0; k < COUNTERS; k++)
            run_cases(k);

        if (failed_cases == 0 && mismatches == 0 && cases == 8 * COUNTERS)
            $display("ECO INSIDE PASS: %0d cases, %0d cycles compared", cases, cycle);
        else
            $display("ECO INSIDE FAIL: %0d of %0d cases failed, %0d mismatches", failed_cases, cases, mismatches);
        $finish;
    end

    initial begin
        #(PERIOD_NS * 5000);
        $display("ECO INSIDE FAIL: watchdog at cycle %0d", cycle);
        $finish;
    end

endmodule
