# ============================================================================
# route.tcl: global route, repair on its wires, antennas, detailed route
# ============================================================================

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input $build_dir/backend/cts.odb
source flow/load.tcl
source flow/test_nets.tcl
source flow/tie_nets.tcl

set backend_dir $build_dir/backend
set backend_reports $backend_dir/reports
file mkdir $backend_reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
set slow_libs [concat [list $cell_lib_slow] $macro_libs_slow]
set fast_libs [list $cell_lib_fast]
foreach lib $macro_libs_slow {
    lappend fast_libs [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
foreach lib $fast_libs {
    read_liberty $lib
}
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    read_sdc constraints/limits.sdc
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_mode func

proc record_timing {label} {
    set file [open $::backend_reports/timing_$label.txt w]
    puts $file [format "%-12s %10s %10s %10s %10s" scene "setup WS" "setup TNS" "hold WS" "hold TNS"]
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        puts $file [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $file
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Signals and clock nets use Metal2 to Metal5. TopMetal1 carries only the
# supply straps and TopMetal2 belongs to the chip. The history memories close
# Metal1 to Metal4 over a row 1.6 mm wide, so a clock net with loads on both
# sides of it must pass a column gap; with the clock trunks kept to Metal3 to
# Metal5, Metal4 alone ran upright there and was full, and one trunk went
# 1.6 mm round the row, with 0.46 ns of slew at its far end on the global
# routes.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Slew and load keep a fifth of each limit in hand: the slow corner is
# signed off with 12% more wire capacitance than the nominal extraction.
set design_margin     20
set setup_margin      0.05
set hold_margin       0.10
set diode_cell        sg13g2_antennanp
set antenna_margin    10

# Detailed routing starts only from a global route without overflow and
# with setup and hold within these bounds at every scene.
set route_setup_floor -0.05
set route_hold_floor  -0.02

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops where the wires need more
# tracks than a gcell edge has.
global_route -congestion_report_file $backend_reports/congestion.rpt
estimate_parasitics -global_routing
record_timing global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_all_nets $design_margin
size_constant_trees
repair_timing -setup -setup_margin $setup_margin
if {$recover_setup_margin ne ""} {
    # The memories' test-port selects have no timing check, so their delay
    # cells would go as slack to spare.
    set select_delays [get_cells -quiet select_delay_*]
    set_dont_touch $select_delays
    repair_timing -recover_power 100 -setup_margin $recover_setup_margin
    unset_dont_touch $select_delays
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $backend_reports/congestion_repaired.rpt
estimate_parasitics -global_routing
record_timing global_route_repaired

set gate_failures {}
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    if {$setup < $route_setup_floor} { lappend gate_failures "$scene setup [format %.3f $setup]" }
    if {$hold < $route_hold_floor} { lappend gate_failures "$scene hold [format %.3f $hold]" }
}
if {[llength $gate_failures]} {
    write_db $backend_dir/global_route.odb
    error "timing on global routes too far off for detailed routing: [join $gate_failures {, }]"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
write_db $backend_dir/global_route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $backend_reports/route_drc.rpt -verbose 1

set antenna_count [check_antennas -report_file $backend_reports/antenna.rpt]
set drc_count 0
if {[file exists $backend_reports/route_drc.rpt]} {
    set drc_file [open $backend_reports/route_drc.rpt]
    foreach line [split [read $drc_file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
    }
    close $drc_file
    if {$drc_count == 0 && [file size $backend_reports/route_drc.rpt] > 0} {
        error "cannot read the router's report $backend_reports/route_drc.rpt"
    }
}

set summary [open $backend_reports/route.txt w]
puts $summary [format "%-28s %8d" "router violations" $drc_count]
puts $summary [format "%-28s %8d" "antenna violations" $antenna_count]
close $summary

write_db $backend_dir/route.odb
write_def $backend_dir/route.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# Extraction comes after the database and DEF are written, because it drops
# the router's patches. The slow corner is timed with the capacitance of the
# kit's max extraction rules and the fast corner with that of its min rules,
# 12% either side of the nominal rules.
set nominal_spef $backend_dir/route.spef
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $nominal_spef
set handle [open $nominal_spef]
set spef_text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF" scaled_text]} {
        error "no *C_UNIT 1 PF line in $nominal_spef"
    }
    set scaled_spef $backend_dir/route_$corner.spef
    set handle [open $scaled_spef w]
    puts -nonewline $handle $scaled_text
    close $handle
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner $scaled_spef
    }
    file delete $scaled_spef
}
record_timing route
