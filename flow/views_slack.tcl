# ============================================================================
# views_slack.tcl: worst slacks of one constraint file at one corner
# ============================================================================

source flow/settings.tcl
set mode         $::env(MODE)
set corner       $::env(CORNER)
set sdc_file     $::env(SDC_FILE)
set limits_file  $::env(LIMITS_FILE)
set layout_def   $::env(LAYOUT_DEF)
set spef_file    $::env(SPEF_FILE)
set figures_file $::env(FIGURES)

set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_corner macro_corner

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [string map [list slow_1p08V_125C $cell_corner] $cell_lib_slow]
foreach lib $macro_libs_slow {
    read_liberty [string map [list slow_1p08V_125C $macro_corner] $lib]
}
read_def $layout_def
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $sdc_file
if {$limits_file ne ""} { read_sdc $limits_file }

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------
# Worst of the paths between the block's own registers and memories, then
# of the paths that start at an input or end at an output, which alone
# depend on the reference pins. The first figure leaves the port paths out,
# because the worst path of all can be a port path, which a session at one
# corner times against a reference register of its own.
proc inner_slack {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        if {[$start is_top_level_port] || [$end is_top_level_port]} continue
        return [get_property $path slack]
    }
    error "no $side path between registers among the [llength $paths] worst"
}

proc port_slack {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
    if {![llength $paths]} { error "no $side path for $args" }
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set figures [list \
    [inner_slack max] [inner_slack min] \
    [port_slack max -from [all_inputs -no_clocks]] [port_slack min -from [all_inputs -no_clocks]] \
    [port_slack max -to [all_outputs]] [port_slack min -to [all_outputs]]]

set references {}
foreach clock {core_clk cfg_clk} {
    if {[info commands at_mean_arrival] ne ""} {
        lappend references [get_full_name [lindex [at_mean_arrival $clock] 3]]
    } else {
        lappend references "-"
    }
}

set handle [open $figures_file w]
puts $handle [join [concat [list $mode $corner [file tail $sdc_file]] \
    [lmap figure $figures { format %.4f $figure }] $references] "\t"]
close $handle
