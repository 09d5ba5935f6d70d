# ============================================================================
# test_nets.tcl: case analysis of the test ports, lifted for repair
# ============================================================================

# The timer gives a constant net no slew, so the buffer trees of the test
# ports under case analysis are neither checked nor repaired while it
# stands. Mode func holds scan_en and scan_mode, mode shift only scan_mode;
# scan_en is free there.
set test_port_values {
    func  {scan_en 0 scan_mode 0}
    shift {scan_mode 1}
}

proc free_test_ports {} {
    dict for {mode held} $::test_port_values {
        set_mode $mode
        unset_case_analysis [get_ports [dict keys $held]]
    }
    set_mode func
}

proc hold_test_ports {} {
    dict for {mode held} $::test_port_values {
        set_mode $mode
        dict for {port value} $held {
            set_case_analysis $value [get_ports $port]
        }
    }
    set_mode func
}

# Slew and load repair of every net, the test port trees included
proc repair_all_nets {margin} {
    free_test_ports
    repair_design -slew_margin $margin -cap_margin $margin
    hold_test_ports
}

# Slew and load misses over both modes, the test port trees included
proc electrical_misses {} {
    free_test_ports
    set misses 0
    dict for {mode held} $::test_port_values {
        set_mode $mode
        incr misses [sta::max_slew_violation_count]
        incr misses [sta::max_capacitance_violation_count]
    }
    hold_test_ports
    return $misses
}
