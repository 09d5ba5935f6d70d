# ============================================================================
# fill_probe_timing.tcl: extracted timing of a layout with or without fill
# ============================================================================

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input $::env(LAYOUT_ODB)
set label $::env(LABEL)
source flow/load.tcl

set probe_dir build/probe/fill
file mkdir $probe_dir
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
set_mode func
read_sdc constraints/func.sdc
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Capacitance is scaled as in the ECO stage: the kit's max rules at the slow
# corner and its min rules at the fast corner, 12% either side of nominal.
set nominal $probe_dir/${label}_nominal.spef
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled_text]} {
        error "no *C_UNIT 1 PF line in $nominal"
    }
    set scaled $probe_dir/${label}_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle $scaled_text
    close $handle
    read_spef -corner func_$corner $scaled
    file delete $scaled
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set fill_count [llength [$block getFills]]
set summary [open $probe_dir/timing_$label.txt w]
puts $summary "layout $stage_input, $fill_count fill shapes"
puts $summary [format "%-10s %-6s %10s %10s %10s" scene check "WNS ns" "TNS ns" failing]
foreach {scene check} {func_slow max func_fast min} {
    set failing [llength [find_timing_paths -path_delay $check -scenes $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts $summary [format "%-10s %-6s %10.3f %10.3f %10d" $scene [expr {$check eq "max" ? "setup" : "hold"}] \
        [worst_slack -$check -scene $scene] [total_negative_slack -$check -scene $scene] $failing]
}
close $summary

report_checks -path_delay max -scenes func_slow -group_path_count 5 -endpoint_path_count 1 \
    -format end > $probe_dir/paths_${label}_setup.txt
report_checks -path_delay min -scenes func_fast -group_path_count 5 -endpoint_path_count 1 \
    -format end > $probe_dir/paths_${label}_hold.txt
