# ============================================================================
# test_nets.tcl: case analysis of the test ports, lifted for repair
# ============================================================================

# scan_en and scan_mode are held constant in both modes, and the timer gives
# a constant net no slew, so their buffer trees are neither checked nor
# repaired while the case analysis stands.
set test_ports {scan_en scan_mode}
set test_port_values {func 0 shift 1}

proc free_test_ports {} {
    foreach {mode value} $::test_port_values {
        set_mode $mode
        unset_case_analysis [get_ports $::test_ports]
    }
    set_mode func
}

proc hold_test_ports {} {
    foreach {mode value} $::test_port_values {
        set_mode $mode
        set_case_analysis $value [get_ports $::test_ports]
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
    foreach {mode value} $::test_port_values {
        set_mode $mode
        incr misses [sta::max_slew_violation_count]
        incr misses [sta::max_capacitance_violation_count]
    }
    hold_test_ports
    return $misses
}
