# ============================================================================
# check_bist_select.tcl: timing of the memories' test-port select
# ============================================================================
# Each memory port has a second set of pins for memory test, chosen by its
# BIST_EN pin. The memories' Liberty gives BIST_EN no setup or hold check,
# but the select sits in front of the port's input latches: when BIST_EN
# changes while the port still samples its pins, the port may take either
# set. This check gives BIST_EN the widest window of the pins it selects: it
# must change after the latest hold and before the earliest setup of any of
# them, at the same clock edges.
#
# One session for each mode, corner and check: MODE (func or shift), CORNER
# (slow, typical or fast), CHECK (hold with the bare reading, which bounds
# the early side; setup with the filled reading), LAYOUT_DEF, SPEF_FILE and
# BIST_DIR. The report ends in PASS, or in FAIL when a margin is negative or
# cannot be measured; the session itself fails only when it cannot run, so
# that a failing report stays readable (the release 1.2 change reads the
# base's reports).

source flow/settings.tcl
set mode       $::env(MODE)
set corner     $::env(CORNER)
set check      $::env(CHECK)
set layout_def $::env(LAYOUT_DEF)
set spef_file  $::env(SPEF_FILE)
set out_dir    $::env(BIST_DIR)
file mkdir $out_dir
set report_file $out_dir/${mode}_${corner}_${check}.txt

if {$check ni {hold setup}} { error "CHECK is '$check', not hold or setup" }

# Corner views: the memories' fast view is the kit's at -55 C, the only fast
# corner it gives them.
set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_corner macro_corner

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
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

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc constraints/limits.sdc
source $rc_script
read_spef $spef_file

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# A port is the pins of one letter (A or B). Its select is LETTER_BIST_EN; it
# selects every other input of the letter but the clocks and the tied delay
# setting.
set delay_type [expr {$check eq "hold" ? "min" : "max"}]
set lines {}
set failures {}
set measured 0
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    foreach letter {A B} {
        set select [get_pins -quiet "$inst/${letter}_BIST_EN"]
        if {$select eq ""} continue
        set selected {}
        foreach pin [get_pins -quiet "$inst/${letter}_*"] {
            set name [get_property $pin lib_pin_name]
            if {[get_property $pin direction] ne "input"} continue
            if {$name in [list ${letter}_BIST_EN ${letter}_CLK ${letter}_BIST_CLK ${letter}_DLY]} continue
            lappend selected $pin
        }

        # The window of the selected pins: the latest hold requirement, or
        # the earliest setup requirement, over all their checks.
        set window ""
        set window_pin ""
        foreach path [find_timing_paths -path_delay $delay_type -to $selected \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set required [get_property $path required]
            if {$window eq "" || ($check eq "hold" && $required > $window)
                    || ($check eq "setup" && $required < $window)} {
                set window $required
                set window_pin [get_full_name [get_property $path endpoint]]
            }
        }

        # The select's own arrival, on a path that no check ends
        set paths [find_timing_paths -path_delay $delay_type -unconstrained -to $select]
        if {$window eq "" || [llength $paths] == 0} {
            lappend failures "$inst ${letter}_BIST_EN: no timed path to the select or to the pins it selects"
            continue
        }
        set path [lindex $paths 0]
        set arrival [get_property $path arrival]
        set start [get_full_name [get_property $path startpoint]]
        if {$check eq "hold"} {
            set margin [expr {$arrival - $window}]
        } else {
            set margin [expr {$window - $arrival}]
        }
        incr measured
        lappend lines [format "%-34s %-9s arrival %7.3f  window %s %7.3f (%s)  margin %7.3f  from %s" \
            $inst ${letter}_BIST_EN $arrival $check $window [file tail $window_pin] $margin $start]
        if {$margin < 0} {
            lappend failures [format "%s %s_BIST_EN: %s margin %.3f ns" $inst $letter $check $margin]
        }
    }
}
if {$measured == 0} {
    lappend failures "no memory port with a test-port select was found"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $report_file w]
puts $handle "# Test-port select of each memory port against the window of the pins it selects"
puts $handle "# mode $mode, corner $corner ($cell_corner cells, $macro_corner memories), $check, parasitics [file tail $spef_file]"
puts $handle "# Times in ns from the launching clock edge; the margin must not be negative."
foreach line $lines {
    puts $handle $line
}
foreach failure $failures {
    puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $handle
puts "bist select $mode $corner $check: [expr {[llength $failures] ? {FAIL} : {PASS}}], $measured ports"
