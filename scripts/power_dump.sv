// ============================================================================
// power_dump.sv: value dump of the netlist for power analysis
// ============================================================================

// A second root beside the testbench, so that the bench itself writes no
// file. Depth 2 takes the block's nets and the pins of every cell and macro
// under it, which the power analysis matches by instance and pin name.

module power_dump;

    string dump_file;

    initial begin
        if (!$value$plusargs("power_vcd=%s", dump_file))
            $fatal(1, "power_dump: no +power_vcd=FILE given");
        $dumpfile(dump_file);
        $dumpvars(2, tb_rooibos_bdp.dut);
    end

endmodule
