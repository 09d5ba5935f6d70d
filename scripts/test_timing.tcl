# ============================================================================
# test_timing.tcl: tester budgets of mode shift on the final layout
# ============================================================================
# One session a corner: CORNER (slow, typical or fast), LAYOUT_DEF, SPEF
# (a reading of that corner) and REPORT name them, and SDC_FILE may name
# other constraints than constraints/shift.sdc. Each test port group gets
# its worst setup and hold slack in mode shift, and the paths between the
# two clocks the offset that capture allows between their pins. The session
# fails when a group has no timed path or a slack is negative.

source flow/settings.tcl
set corner     $::env(CORNER)
set layout_def $::env(LAYOUT_DEF)
set spef       $::env(SPEF)
set report     $::env(REPORT)
set sdc_file   [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/shift.sdc"}]
set_thread_count 4

foreach input [list $layout_def $spef $sdc_file] {
    if {![file exists $input]} { error "missing input $input" }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
set cell_corners  {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [string map [list slow_1p08V_125C [dict get $cell_corners $corner]] $cell_lib_slow]
foreach lib $macro_libs_slow {
    read_liberty [string map [list slow_1p08V_125C [dict get $macro_corners $corner]] $lib]
}
read_def $layout_def

set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc constraints/limits.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Slack of a group
# ----------------------------------------------------------------------------
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

set groups [list \
    scan_en    [list -from [get_ports scan_en]] \
    core_rst_n [list -from [get_ports core_rst_n]] \
    cfg_rst_n  [list -from [get_ports cfg_rst_n]] \
    scan_in    [list -from [get_ports scan_in*]] \
    scan_out   [list -to [get_ports scan_out*]] \
    cfg_to_core [list -from [all_registers -clock cfg_clk] -to [all_registers -clock core_clk]] \
    core_to_cfg [list -from [all_registers -clock core_clk] -to [all_registers -clock cfg_clk]]]

set failures {}
set handle [open $report w]
puts $handle "Mode shift, corner $corner, [file tail $spef]: worst slack in ns."
puts $handle [format "%-12s %9s %9s" group setup hold]
dict for {name selection} $groups {
    set setup [worst max {*}$selection]
    set hold  [worst min {*}$selection]
    if {$setup eq "" || $hold eq ""} {
        lappend failures "$name: no timed path"
        puts $handle [format "%-12s %9s %9s" $name none none]
        continue
    }
    puts $handle [format "%-12s %9.3f %9.3f" $name $setup $hold]
    if {$setup < 0 || $hold < 0} { lappend failures "$name: negative slack" }
    set figure($name) [list $setup $hold]
}

# cfg_clk may come later than core_clk by what the core-to-cfg hold and the
# cfg-to-core setup leave, and earlier by the reverse.
if {[info exists figure(cfg_to_core)] && [info exists figure(core_to_cfg)]} {
    lassign $figure(cfg_to_core) cfg_core_setup cfg_core_hold
    lassign $figure(core_to_cfg) core_cfg_setup core_cfg_hold
    puts $handle [format "cfg_clk may be late by %.3f ns and early by %.3f ns" \
        [expr {min($core_cfg_hold, $cfg_core_setup)}] [expr {min($cfg_core_hold, $core_cfg_setup)}]]
}
puts $handle [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]
close $handle

foreach {name selection} [list scan_en [list -from [get_ports scan_en]] core_rst_n [list -from [get_ports core_rst_n]]] {
    report_checks -path_delay max {*}$selection -format full_clock_expanded
    report_checks -path_delay min {*}$selection -format full_clock_expanded
}
if {[llength $failures]} { exit 1 }
