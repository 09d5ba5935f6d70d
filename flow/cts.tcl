# ============================================================================
# cts.tcl: clock trees, then setup and hold repair on them
# ============================================================================

source flow/settings.tcl
set thread_count 4
set stage_input $build_dir/flow/detail_place.odb
source flow/load.tcl
source flow/test_nets.tcl

set backend_dir $build_dir/backend
set backend_reports $backend_dir/reports
file mkdir $backend_reports
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# Both modes at the slow and the fast corner, so that every repair sees
# setup and hold at both corners in functional and in shift mode.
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
# Left to itself, the tree builder keeps to one family of buffers, so that
# every clock path has the same kind of cells, at the cost of about a third
# more latency. Naming inverters and buffers gives a tree of inverters with
# buffers where the polarity needs them, and keeps the insertion delay well
# inside its limit.
set cts_tree_cells {
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
}

# cfg_clk reaches only the register file by the south pins, so its tree comes
# out far shorter than that of core_clk. Buffers at its root delay it to the
# mean of core_clk, because cfg-to-core paths are timed in one core cycle.
set balance_buffer    sg13g2_buf_4
set balance_limit     24

# Slew and load keep a fifth of each limit in hand: the slow corner is
# signed off with 12% more wire capacitance than the nominal extraction.
set design_margin     20
set setup_margin      0.10

# Hold into the memories needs 0.85 to 1.05 ns at the slow corner, built of
# delay-cell strings whose wires the estimate reads short, so every hold
# repair aims 0.1 ns past zero.
set hold_margin       0.10

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span
clock_tree_synthesis -max_skew $cts_max_skew -distance_between_buffers $cts_wire_span \
    -buf_list $cts_tree_cells
report_cts -out_file $backend_reports/cts.txt

# Port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    read_sdc constraints/limits.sdc
}
set_mode func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance the two trees
# ----------------------------------------------------------------------------
# Mean late arrival at the registers and memories of a clock, which the slow
# corner sets.
proc mean_latency {clock} {
    set sum 0.0
    set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

set balance_file [open $backend_reports/cts_balance.txt w]
puts $balance_file [format "%-8s %12s %12s" buffers "core_clk ns" "cfg_clk ns"]
set core_mean [mean_latency core_clk]
set cfg_mean  [mean_latency cfg_clk]
puts $balance_file [format "%-8d %12.3f %12.3f" 0 $core_mean $cfg_mean]

# One buffer first, to learn its delay, then as many more as leave the
# smallest gap.
set root_net [[[$block findBTerm cfg_clk] getNet] getName]
set added 0
set needed 1
while {$added < $needed && $added < $balance_limit && $cfg_mean < $core_mean} {
    insert_buffer -buffer_cell $balance_buffer -net $root_net \
        -buffer_name cfg_clk_balance -net_name cfg_clk_balance
    incr added
    estimate_parasitics -placement
    set before $cfg_mean
    set cfg_mean [mean_latency cfg_clk]
    puts $balance_file [format "%-8d %12.3f %12.3f" $added $core_mean $cfg_mean]
    if {$added == 1} {
        set step [expr {$cfg_mean - $before}]
        set needed [expr {int(round(($core_mean - $before) / $step))}]
    }
}
close $balance_file
record_timing cts

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_all_nets $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Test-port selects of the memories, which no check of the views times
source flow/select_delay.tcl
repair_select_hold $backend_reports/select_delay.txt

detailed_placement
check_placement -verbose
estimate_parasitics -placement
record_timing cts_repaired

report_clock_latency > $backend_reports/cts_latency.txt
report_design_area
write_db $backend_dir/cts.odb
