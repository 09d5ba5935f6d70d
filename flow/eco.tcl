# ============================================================================
# eco.tcl: timing, slew and load repair of the routed layout
# ============================================================================

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input build/backend/final.odb
source flow/load.tcl
source flow/test_nets.tcl

set backend_dir build/backend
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
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell   sg13g2_antennanp
set setup_margin  0.03
set hold_margin   0.05
set design_margin 20
set rcx_rules    $platform_dir/IHP_rcx_patterns.rules

# The slow corner is timed with the capacitance of the kit's max extraction
# rules and the fast corner with that of its min rules, 12% either side of
# the nominal rules.
set capacitance_scale {slow 1.12 fast 0.88}

proc read_extracted {label} {
    set nominal $::backend_dir/eco_$label.spef
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $nominal
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    foreach {corner scale} $::capacitance_scale {
        set scaled $::backend_dir/eco_${label}_$corner.spef
        set handle [open $scaled w]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled_text]} {
            error "no *C_UNIT 1 PF line in $nominal"
        }
        puts -nonewline $handle $scaled_text
        close $handle
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $scaled
        }
        file delete $scaled
    }
    file delete $nominal
}

# ----------------------------------------------------------------------------
# Timing of the finished layout
# ----------------------------------------------------------------------------
read_extracted before
record_timing eco_before

set failing 0
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} { incr failing }
}
set electrical [electrical_misses]
if {$electrical} { incr failing }

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each cell is recorded before the repair, so that the nets of new, resized
# and moved cells can be found and rerouted afterwards. The untouched cells
# are locked while the new ones are legalized.
if {$failing} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    repair_all_nets $design_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Wires of every net on a changed cell are taken up and routed anew.
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    repair_antennas $diode_cell
    detailed_route -output_drc $backend_reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set drc_count 0
    if {[file exists $backend_reports/eco_drc.rpt]} {
        set drc_file [open $backend_reports/eco_drc.rpt]
        foreach line [split [read $drc_file] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
        }
        close $drc_file
        if {$drc_count == 0 && [file size $backend_reports/eco_drc.rpt] > 0} {
            error "cannot read the router's report $backend_reports/eco_drc.rpt"
        }
    }

    set summary [open $backend_reports/eco.txt w]
    puts $summary [format "%-28s %8d" "scenes failing before" $failing]
    puts $summary [format "%-28s %8d" "slew and load misses" $electrical]
    puts $summary [format "%-28s %8d" "cells added or changed" [llength $changed]]
    puts $summary [format "%-28s %8d" "nets rerouted" [dict size $touched]]
    puts $summary [format "%-28s %8d" "router violations" $drc_count]
    puts $summary [format "%-28s %8d" "antenna violations" [check_antennas]]
    close $summary
} else {
    set summary [open $backend_reports/eco.txt w]
    puts $summary "No scene fails setup, hold, slew or load: the layout is left as it is."
    close $summary
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db      $backend_dir/eco.odb
write_def     $backend_dir/eco.def
write_verilog -remove_cells $fill_cells $backend_dir/eco.v

set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds \
    $sram_dir/gds/$ring_macro.gds $sram_dir/gds/$hist_macro.gds]
exec klayout -b -r flow/gds_merge.py \
    -rd def_file=$backend_dir/eco.def \
    -rd gds_out=$backend_dir/eco.gds \
    -rd lyt=$platform_dir/sg13g2.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -rd lefs=[join [concat [list $tech_lef $cell_lef] $macro_lefs] ,] \
    -rd cells=[join $cell_gds ,] >@ stdout 2>@ stderr

if {$failing} {
    read_extracted after
    record_timing eco_after
}
