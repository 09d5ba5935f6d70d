# ============================================================================
# views_lib.tcl: Liberty timing model of the macro at one corner
# ============================================================================

source flow/settings.tcl
set corner       $::env(CORNER)
set mode         $::env(MODE)
set reading      $::env(READING)
set view         $::env(VIEW)
set views_dir    $::env(VIEWS_DIR)
set layout_db    $::env(LAYOUT_DB)
set spef_file    $::env(SPEF_FILE)
set sdc_file     $::env(SDC_FILE)
set lib_file     $views_dir/$view.lib
set raw_file     $views_dir/model_$view.lib
set summary_file $views_dir/lib_$view.txt

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, the fast model would take the
# slow corner's clock-to-output times. The memories' fast views are the
# kit's at -55 C, the only fast corner it gives them.
set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_corner macro_corner

read_db $layout_db
set corner_libs [list [string map [list slow_1p08V_125C $cell_corner] $cell_lib_slow]]
foreach lib $macro_libs_slow {
    lappend corner_libs [string map [list slow_1p08V_125C $macro_corner] $lib]
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_spef $spef_file

# Any library of another corner in the session stops the model.
set loaded [lsort [lmap lib [get_libs *] { file normalize [$lib filename] }]]
if {$loaded ne [lsort [lmap lib $corner_libs { file normalize $lib }]]} {
    error "the session holds the libraries [join $loaded {, }], not only those of the $corner corner"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The copy of the mode's constraints has no set_driving_cell, which would
# otherwise be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc constraints/limits.sdc

# ----------------------------------------------------------------------------
# Input wires
# ----------------------------------------------------------------------------
# A chip times its driver into the pin's capacitance, and that delay stands
# for the wire to the first cell inside. The model therefore takes the data
# inputs' wires with their extracted capacitance but without resistance.
# Otherwise it times each wire a second time, from an ideal ramp at the pin,
# and the inputs whose first cell lies far from the port read pessimistic
# for setup and optimistic for hold.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} { dict set data_inputs $name 1 }
}

set handle [open $spef_file]
set reading_text [read $handle]
close $handle
set first_net [string first "\n*D_NET " $reading_text]
set lumped_text [string range $reading_text 0 $first_net-1]
set lumped_count 0
foreach net [lrange [split [string map [list "\n*D_NET " \x00] [string range $reading_text $first_net end]] \x00] 1 end] {
    if {![regexp {\n\*P (\S+) I[ \n]} $net -> port] || ![dict exists $data_inputs $port]} continue
    set resistors [string first "\n*RES\n" $net]
    set net_end [string first "\n*END" $net $resistors]
    if {$resistors < 0 || $net_end < 0} { error "$spef_file: net of $port has no resistor section" }
    set lines [lmap line [split [string range $net $resistors+6 $net_end-1] \n] { regsub {\S+\s*$} $line 0.001 }]
    append lumped_text "\n*D_NET " [string range $net 0 $resistors+5] [join $lines \n] [string range $net $net_end end]
    incr lumped_count
}
unset reading_text
if {$lumped_count == 0} { error "$spef_file holds no net of a data input" }
set lumped_file $views_dir/lumped_$view.spef
set handle [open $lumped_file w]
puts -nonewline $handle $lumped_text
close $handle
read_spef $lumped_file
file delete $lumped_file

# Inputs that the model leaves untimed: held by case analysis in this mode,
# or read by no cell.
source flow/test_nets.tcl
set held [dict keys [dict get $test_port_values $mode]]
set untimed $held
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
        lappend untimed $name
    }
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name $view -cell_name $design_top $raw_file

# The header says which parasitics the model carries and, for the early and
# the test models, how the chip reads them.
set late_view [regsub {_early$} $view {}]
set reading_notes {
    filled "Parasitics: the filled reading, with the metal fill drawn as grounded wires. It bounds the late side (setup, late clock-to-output, maximum clock tree)."
    bare   "Parasitics: the bare reading, with the metal fill left out. It bounds the early side (hold, early clock-to-output, minimum clock tree)."
}
set header [list \
    "/* Generated by 'make views' (flow/views_lib.tcl) from the filled layout database. Do not edit. */" \
    "/* [dict get $reading_notes $reading] */"]
if {$mode eq "shift"} {
    lappend header "/* Mode shift, selected by the constant scan_mode = 1, which therefore has no arcs. scan_en and both resets carry setup and hold arcs. */"
}
if {$view ne $late_view} {
    lappend header "/* Early view: read it with read_liberty -min, and $late_view.lib with read_liberty -max, so that hold checks and early delays come from this file and setup checks and late delays from that one. */"
}

set handle [open $raw_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set written $header
foreach line $lines {
    if {[string match "*generated-by:*" $line]} continue
    lappend written $line
}
set handle [open $lib_file w]
puts $handle [join $written \n]
close $handle
file delete $raw_file

# ----------------------------------------------------------------------------
# Checks of the written model
# ----------------------------------------------------------------------------
# Per pin: direction, the arcs by type and their first table values. Bus
# groups carry a direction of their own, which belongs to no pin.
set pin ""
set arc ""
set table 0
set library ""
set cell ""
set pin_names {}
foreach line $written {
    if {[regexp {^library \((\S+)\)} $line -> library]} continue
    if {[regexp {^  cell \("([^"]+)"\)} $line -> cell]} continue
    if {[regexp {^    bus\(} $line]} { set pin ""; continue }
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
        lappend pin_names $pin
        set direction_of($pin) ""
        set clock_of($pin) 0
        set arcs_of($pin) {}
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^      direction : (\w+);} $line -> direction]} { set direction_of($pin) $direction }
    if {[regexp {^      clock : true;} $line]} { set clock_of($pin) 1 }
    if {[regexp {timing_type : (\w+);} $line -> arc]} {
        lappend arcs_of($pin) $arc
        continue
    }
    if {[regexp {sdf_cond} $line]} { set arc ${arc}_early }
    if {[regexp {^\s+(\w+)\((\w+)\) \{} $line -> group]} {
        set table [expr {$group in {cell_rise cell_fall rise_constraint fall_constraint}}]
    }
    if {$table && [regexp {^ values\("([-0-9.e]+)} $line -> value]} {
        lappend first($pin,$arc) $value
    }
}

# In mode shift the tester drives scan_en and the resets like data, so they
# need both checks; in mode func the resets are bounded for setup only.
set checked_both [expr {$mode eq "shift" ? [concat $scan_enable_port $reset_ports] : {}}]
set setup_only [expr {$mode eq "shift" ? {} : $reset_ports}]

set failures {}
if {$library ne $view} { lappend failures "library is named '$library'" }
if {$cell ne $design_top} { lappend failures "cell is named '$cell'" }
set counts [dict create setup 0 hold 0 output 0 tree 0]
set clock_names {}
foreach name $pin_names {
    set arcs $arcs_of($name)
    if {$clock_of($name)} {
        lappend clock_names $name
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {$type ni $arcs} { lappend failures "$name: no $type" }
        }
        dict incr counts tree [llength [lsearch -all $arcs *_clock_tree_path]]
        continue
    }
    set setup [llength [lsearch -all $arcs setup_*]]
    set hold  [llength [lsearch -all $arcs hold_*]]
    set clock_out [llength [lsearch -all $arcs rising_edge]]
    dict incr counts setup $setup
    dict incr counts hold $hold
    dict incr counts output $clock_out
    if {$direction_of($name) eq "input" && $name ni $untimed && $setup == 0} { lappend failures "$name: no setup arc" }
    if {$direction_of($name) eq "input" && $name ni $untimed && $name ni $setup_only && $hold == 0} { lappend failures "$name: no hold arc" }
    if {$name in $setup_only && $hold} { lappend failures "$name: hold arc on an asynchronous input" }
    if {$direction_of($name) eq "input" && $name in $untimed && [llength $arcs]} { lappend failures "$name: timed, though held or unread" }
    if {$direction_of($name) eq "output" && $clock_out == 0} { lappend failures "$name: no clock-to-output arc" }
}
foreach name {core_clk cfg_clk} {
    if {$name ni $clock_names} { lappend failures "$name: not a clock pin" }
}
foreach name $checked_both {
    if {$name in $untimed} { lappend failures "$name: held or unread in mode $mode" }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Figures are the first entries of the tables, at zero input transition and
# the smallest load: the worse of rise and fall for constraints and delays.
proc worst {pin arc} {
    if {![info exists ::first($pin,$arc)]} { return "-" }
    format %.3f [tcl::mathfunc::max {*}$::first($pin,$arc)]
}
proc best {pin arc} {
    if {![info exists ::first($pin,$arc)]} { return "-" }
    format %.3f [tcl::mathfunc::min {*}$::first($pin,$arc)]
}

set handle [open $summary_file w]
puts $handle [format "%-30s %s" library $library]
puts $handle [format "%-30s %s, %s reading" mode $mode $reading]
puts $handle [format "%-30s %s" cell $cell]
puts $handle [format "%-30s %s" libraries [join [lmap lib $loaded { file tail $lib }] { }]]
puts $handle [format "%-30s %d" pins [llength $pin_names]]
puts $handle [format "%-30s %d" "setup arcs" [dict get $counts setup]]
puts $handle [format "%-30s %d" "hold arcs" [dict get $counts hold]]
puts $handle [format "%-30s %d" "clock-to-output arcs" [dict get $counts output]]
puts $handle [format "%-30s %d" "clock tree arcs" [dict get $counts tree]]
puts $handle [format "%-30s %s" "untimed inputs" [join [lsort $untimed] { }]]
foreach clock [lsort $clock_names] {
    puts $handle [format "%-30s %s to %s ns" "$clock insertion" \
        [best $clock min_clock_tree_path] [worst $clock max_clock_tree_path]]
}
set shown_inputs [concat {smp_valid m_axis_tready s_axil_awvalid} $checked_both]
foreach input $shown_inputs {
    puts $handle [format "%-30s setup %s ns, hold %s ns" $input [worst $input setup_rising] [worst $input hold_rising]]
}
foreach output {m_axis_tvalid m_axis_tdata[0] s_axil_rvalid} {
    puts $handle [format "%-30s clock to output %s ns late, %s ns early" $output \
        [worst $output rising_edge] [best $output rising_edge_early]]
}
foreach failure $failures {
    puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] ? "FAIL $lib_file" : "PASS $lib_file"}]
close $handle

if {[llength $failures]} {
    file rename -force $lib_file $lib_file.bad
    error "[llength $failures] faults in the model, see $summary_file"
}
