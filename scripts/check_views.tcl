# ============================================================================
# check_views.tcl: the block's LEF and Liberty views against the block
# ============================================================================

# Tolerance on each port's slack difference, model minus block, and on each
# clock tree arc. The views of both layouts of release 1.2 came within
# 7.4 ps of the block timed with the reading of each side, in both modes and
# at all three corners (scan_out[4], pessimistic for setup; runs 29 and 30).
# 20 ps is 0.23% of the core_clk period, and a 1% error in a clock-to-output
# arc at the slow corner (3.5 ns to 3.7 ns) already exceeds it.
set tolerance 0.020

# One session for each mode, corner and side, after check_views_block.tcl
# has timed the flat block with the parasitics that bound that side: the
# filled reading for the late side (setup, late clock-to-output, maximum
# clock tree), the bare one for the early side (hold, early clock-to-output,
# minimum clock tree). The late view is read for max and the early view, if
# there is one, for min, as the chip reads them. MODE, CORNER, SIDE,
# VIEWS_DIR, LATE_VIEW, EARLY_VIEW, NETLIST, BLOCK_DIR, WORK_DIR and REPORT
# name the inputs and outputs. The session exits with 1 on any difference
# over the tolerance, optimistic or not, on a port that either side lacks,
# on a kind of arc that was never compared, on block figures of the wrong
# reading, and on any line of its inputs that it cannot read.

source scripts/check_views_corner.tcl
set mode        $::env(MODE)
set view_side   $::env(SIDE)
set views_dir   $::env(VIEWS_DIR)
set block_dir   $::env(BLOCK_DIR)
set work_dir    $::env(WORK_DIR)
set report_file $::env(REPORT)
set lef_file    [need_file $views_dir/$design_top.lef]
set late_lib    [need_file $views_dir/$::env(LATE_VIEW).lib]
set early_lib   [expr {$::env(EARLY_VIEW) eq "" ? "" : [need_file $views_dir/$::env(EARLY_VIEW).lib]}]
set netlist     [need_file $::env(NETLIST)]
set block_table [need_file $block_dir/block.tsv]
set block_sdc   [need_file $block_dir/block.sdc]
set wrapper_top ${design_top}_viewcheck
set instance    u_block
file mkdir $work_dir

set side_checks {late {setup max} early {hold min}}
if {![dict exists $side_checks $view_side]} { error "unknown side '$view_side', expected late or early" }
lassign [dict get $side_checks $view_side] judged_check judged_delay

set failures {}
proc fail {text} { lappend ::failures $text }

# ----------------------------------------------------------------------------
# Block figures
# ----------------------------------------------------------------------------
# arrival: the input's own arrival, then the arrival after the board's
# driver, then the slew, each as max rise, max fall, min rise, min fall.
set field_counts {corner 6 reference 5 tree 4 supply 2 arrival 14 port 6 capture 5}
set supplies {}
set handle [open $block_table]
foreach line [split [string trimright [read $handle] \n] \n] {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {![dict exists $field_counts $kind] || [llength $fields] != [dict get $field_counts $kind]} {
        error "unparsed line in $block_table: $line"
    }
    set name [lindex $fields 1]
    switch $kind {
        corner {
            if {$name ne $corner} { error "$block_table holds corner $name, not $corner" }
            if {[lindex $fields 4] ne $mode} { error "$block_table holds mode [lindex $fields 4], not $mode" }
            set block_spef [lindex $fields 5]
        }
        tree      { dict set tree $name [lrange $fields 2 end] }
        reference { dict set reference $name [lrange $fields 2 end] }
        supply    { lappend supplies $name }
        arrival   { dict set arrival $name [lrange $fields 2 end] }
        port      { dict set block_ports $name [lrange $fields 2 end] }
        capture   { dict set capture $name [lrange $fields 2 end] }
    }
}
close $handle
foreach needed {reference tree arrival block_ports} {
    if {![info exists $needed]} { error "$block_table has no $needed lines" }
}
set wanted_reading [dict get {late filled early bare} $view_side]
if {![string match ${wanted_reading}_* $block_spef]} {
    error "$block_table was timed with $block_spef, not with the $wanted_reading reading that bounds the $view_side side"
}

set kinds {max_rise max_fall min_rise min_fall}
proc arrival_of {port part kind} {
    set at [expr {[dict get {own 0 driven 4 slew 8} $part] + [lsearch $::kinds $kind]}]
    lindex [dict get $::arrival $port] $at
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# Port declarations of the block's netlist, in the order of its header
proc netlist_ports {path top} {
    set handle [open $path]
    set header ""
    while {[gets $handle line] >= 0} {
        append header $line " "
        if {[string first ";" $line] >= 0} break
    }
    if {![regexp "^\\s*module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $header -> names]} {
        error "no header of module $top at the start of $path"
    }
    set names [lmap name [split $names ,] { string trim $name }]
    set declared {}
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq ""} {
            if {[dict size $declared]} break
            continue
        }
        if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$} $line -> direction msb lsb name]} {
            error "unparsed port declaration in $path: $line"
        }
        dict set declared $name [list $direction $msb $lsb]
    }
    close $handle
    set ports {}
    foreach name $names {
        if {![dict exists $declared $name]} { error "$path: port $name is not declared" }
        lappend ports [concat [list $name] [dict get $declared $name]]
    }
    return $ports
}

set ports [netlist_ports $netlist $design_top]
set wrapper_bits {}
foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
        dict set wrapper_bits $name $direction
        continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set wrapper_bits $name\[$bit\] $direction
    }
}
foreach name [dict keys $wrapper_bits] {
    if {![dict exists $block_ports $name]} { fail "$name: in the netlist, not timed in the block session" }
}
dict for {name fields} $block_ports {
    if {![dict exists $wrapper_bits $name]} { fail "$name: timed in the block session, not in the netlist" }
}

set wrapper_file $work_dir/wrapper.v
set handle [open $wrapper_file w]
puts $handle "// $wrapper_top: $design_top as a black box, each port wired to a port of the same name."
puts $handle "// Generated by scripts/check_views.tcl from $netlist."
puts $handle "module $wrapper_top ("
puts $handle "    [join [lmap port $ports { lindex $port 0 }] ",\n    "]);"
foreach port $ports {
    lassign $port name direction msb lsb
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    puts $handle "  $direction $range$name;"
}
puts $handle ""
puts $handle "  $design_top $instance ("
puts $handle "    [join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] ",\n    "]);"
puts $handle "endmodule"
close $handle

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef [need_file $tech_lef]
read_lef [need_file $cell_lef]
read_lef $lef_file
read_liberty [need_file $cell_lib]
if {$early_lib eq ""} {
    read_liberty $late_lib
} else {
    read_liberty -max $late_lib
    read_liberty -min $early_lib
}
read_verilog $wrapper_file
link_design $wrapper_top

# Every bit must reach a pin of the abstract that the model times.
dict for {name direction} $wrapper_bits {
    set pin [get_pins -quiet $instance/$name]
    if {$pin eq ""} {
        fail "$name: no such pin on the abstract"
    } elseif {[$pin liberty_port] eq "NULL"} {
        fail "$name: no such pin in the Liberty model"
    }
}

# ----------------------------------------------------------------------------
# Wrapper constraints
# ----------------------------------------------------------------------------
# The block's constraints as its session read them, less the board's driver.
# Nothing lies between a wrapper port and its model pin. The clocks stay
# propagated, so that the model's arcs keep the block's insertion. With
# ideal clocks the timer takes the model's min or max clock tree path off
# every arc, which is not the insertion of the port registers themselves.
#
# The model's arcs start at its pins, so each pin gets what the block had
# at its port:
#   input    the block's arrival behind the board driver: budget, plus the
#            reference register's clock arrival, plus the driver's delay
#   output   budget - the reference register's clock arrival
#   clock    the driver's delay as source latency
#   slew     the slew behind the driver, as input transition
# The reference register is the one that at_mean_arrival chose for the
# budgets, taken at its late arrival for max delays and its early one for
# min delays, as the block session times them.
set passed_commands {create_clock set_clock_uncertainty set_propagated_clock set_max_delay
                     set_false_path set_case_analysis set_timing_derate set_max_fanout set_max_transition}
set dropped_commands {current_design set_driving_cell}

set reader [interp create -safe]
$reader eval {
    proc get_ports {names} { return $names }
    proc get_clocks {names} { return $names }
    proc get_pins {names} { return $names }
}
foreach command {create_clock set_max_delay set_load set_input_delay set_output_delay} {
    $reader alias $command read_$command
}

proc option_value {words option} {
    set at [lsearch -exact $words $option]
    if {$at < 0} { return "" }
    lindex $words $at+1
}

set clock_of_port {}
proc read_create_clock {args} {
    dict set ::clock_of_port [lindex $args end] [option_value $args -name]
}

set unlatched {}
proc read_set_max_delay {args} {
    if {"-ignore_clock_latency" in $args} {
        lappend ::unlatched {*}[concat {*}[option_value $args -from]]
    }
}

set loads {}
proc read_set_load {args} {
    if {[llength $args] != 3 || [lindex $args 0] ne "-pin_load"} { error "unread set_load $args" }
    foreach port [lindex $args end] {
        if {$port ni $::supplies} { lappend ::loads [list [lindex $args 1] $port] }
    }
}

set delays {}
proc read_delay {direction args} {
    set words [lrange $args 0 end-1]
    set ports [lindex $args end]
    set value ""
    set min_max {min max}
    set clock ""
    set reference ""
    while {[llength $words]} {
        set words [lassign $words word]
        switch -- $word {
            -clock         { set words [lassign $words clock] }
            -reference_pin { set words [lassign $words reference] }
            -min           { set min_max min }
            -max           { set min_max max }
            -add_delay     {}
            default {
                if {$value ne "" || ![string is double -strict $word]} { error "unread set_${direction}_delay $args" }
                set value $word
            }
        }
    }
    if {$value eq "" || $clock eq "" || $reference eq ""} { error "unread set_${direction}_delay $args" }
    foreach port $ports {
        foreach side $min_max {
            lappend ::delays [list $direction $port $clock $side $value $reference]
        }
    }
}
proc read_set_input_delay {args} { read_delay input {*}$args }
proc read_set_output_delay {args} { read_delay output {*}$args }

set handle [open $block_sdc]
set text [read $handle]
close $handle
set kept {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set command [string trim [regsub -all {\\\n\s*} $command " "]]
    if {$command eq "" || [string index $command 0] eq "#"} {
        set command ""
        continue
    }
    regexp {^(\S+)} $command -> word
    if {$word in $passed_commands} {
        if {[regexp {get_(pins|cells|nets)} $command]} { error "$block_sdc names an object inside the block: $command" }
        lappend kept $command
        if {$word in {create_clock set_max_delay}} { $reader eval $command }
    } elseif {$word in {set_load set_input_delay set_output_delay}} {
        $reader eval $command
    } elseif {$word ni $dropped_commands} {
        error "unparsed line in $block_sdc: $command"
    }
    set command ""
}
interp delete $reader
if {![dict size $clock_of_port] || ![llength $delays]} { error "$block_sdc holds no clocks or no port delays" }

proc kind_options {kind} {
    lassign [split $kind _] side edge
    return "-$side -$edge"
}

set sdc_file $work_dir/wrapper.sdc
set handle [open $sdc_file w]
puts $handle "# Constraints of $wrapper_top in mode $mode at the $corner corner, $view_side side."
puts $handle "# Generated by scripts/check_views.tcl from $block_sdc and $block_table."
foreach command $kept {
    puts $handle $command
}
foreach load $loads {
    lassign $load value port
    puts $handle "set_load -pin_load $value \[get_ports {$port}\]"
}

# Port delays. The clocks' own drivers become their source latency, which
# the port delays of the block already hold.
set delayed {}
foreach delay $delays {
    lassign $delay direction port clock side value reference_pin
    if {![dict exists $reference $clock]} { fail "$port: delay on $clock, which has no reference register"; continue }
    lassign [dict get $reference $clock] pin early late
    if {$pin ne $reference_pin} { fail "$port: delay counts from $reference_pin, not from $pin"; continue }
    set clock_arrival [expr {$side eq "max" ? $late : $early}]
    dict set delayed $port 1
    if {$direction eq "output"} {
        puts $handle [format "set_output_delay %.6f -clock %s -%s -add_delay -source_latency_included \[get_ports {%s}\]" \
            [expr {$value - $clock_arrival}] $clock $side $port]
        continue
    }
    if {![dict exists $arrival $port]} {
        if {[lindex [dict get $block_ports $port] 1] ne "unread"} { fail "$port: no arrival in the block session" }
        puts $handle [format "set_input_delay %.6f -clock %s -%s -add_delay -source_latency_included \[get_ports {%s}\]" \
            [expr {$value + $clock_arrival}] $clock $side $port]
        continue
    }
    foreach edge {rise fall} {
        set own [arrival_of $port own ${side}_$edge]
        if {abs($own - $value - $clock_arrival) > 1e-5} {
            fail [format "%s: block arrival %.6f is not the budget %.6f plus the reference arrival %.6f" $port $own $value $clock_arrival]
        }
        puts $handle [format "set_input_delay %.6f -clock %s -%s -%s -add_delay -source_latency_included \[get_ports {%s}\]" \
            [arrival_of $port driven ${side}_$edge] $clock $side $edge $port]
    }
}

# Inputs without a budget (the resets) keep their driver's delay, unclocked.
dict for {port fields} $arrival {
    if {[dict exists $delayed $port] || [dict exists $clock_of_port $port]} continue
    if {[lindex [dict get $block_ports $port] 1] ne "data"} continue
    foreach kind $kinds {
        set value [arrival_of $port driven $kind]
        if {$value in {INF -INF}} continue
        puts $handle [format "set_input_delay %.6f %s -add_delay \[get_ports {%s}\]" $value [kind_options $kind] $port]
    }
}

# Clock drivers
dict for {port clock} $clock_of_port {
    if {![dict exists $arrival $port]} { fail "$port: no clock arrival in the block session"; continue }
    foreach kind $kinds {
        lassign [split $kind _] side edge
        set latency [expr {[arrival_of $port driven $kind] - [arrival_of $port own $kind]}]
        puts $handle [format "set_clock_latency -source -%s -%s %.6f \[get_clocks {%s}\]" \
            [dict get {max late min early} $side] $edge $latency $clock]
    }
}

# Input slews, clocks included
dict for {port fields} $arrival {
    if {[lindex [dict get $block_ports $port] 1] ni {data clock}} continue
    foreach kind $kinds {
        puts $handle [format "set_input_transition %s %.6f \[get_ports {%s}\]" [kind_options $kind] [arrival_of $port slew $kind] $port]
    }
}
close $handle

read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------------
# Measure and compare
# ----------------------------------------------------------------------------
proc worst_slack {args} {
    set worst none
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} { error "no slack for a path $args: '$slack'" }
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# A max-delay that ignores clock latency leaves out the capture register's
# insertion in the block, while the model's setup arc still holds it. That
# insertion, from the block's clock pin, is taken off the model's slack.
proc unlatched_insertion {port} {
    if {$port ni $::unlatched} { return 0.0 }
    if {![dict exists $::capture $port]} { error "$port: no capture register in $::block_table" }
    lassign [dict get $::capture $port] clock pin early
    set clock_port ""
    dict for {name value} $::clock_of_port { if {$value eq $clock} { set clock_port $name } }
    if {$clock_port eq ""} { error "$port: capture clock $clock has no port" }
    expr {$early - ([arrival_of $clock_port driven min_rise] - [arrival_of $clock_port own min_rise])}
}

# Kind of arc that each comparison judges, by side and port direction
set arc_kinds {
    late  {input setup output "late clock-to-output" tree "maximum clock tree"}
    early {input hold output "early clock-to-output" tree "minimum clock tree"}
}

set rows {}
dict for {name fields} $block_ports {
    lassign $fields direction role block_setup block_hold
    if {![dict exists $wrapper_bits $name]} continue
    if {$role in {clock constant}} {
        lappend rows [list $name $role - none none 0.0 -]
        continue
    }
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set block [expr {$judged_check eq "setup" ? $block_setup : $block_hold}]
    set model [worst_slack $from_to [get_ports $name] -path_delay $judged_delay]
    set adjust [expr {$judged_check eq "setup" ? [unlatched_insertion $name] : 0.0}]
    lappend rows [list $name $role $judged_check $block $model $adjust [dict get $arc_kinds $view_side $direction]]
}

# Clock tree arcs: the timer takes the model's minimum arc for the early
# latency and its maximum arc for the late one, without derate, at the
# clock's slew behind the board driver. The block's figures are its own
# latency from behind the driver to its earliest and latest clock pin, also
# without derate.
set tree_kind [dict get {late {max latest} early {min earliest}} $view_side]
foreach clock [lsort [dict values $clock_of_port]] {
    sta::redirect_string_begin
    set failed [catch {report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 6} message]
    set latency_report [sta::redirect_string_end]
    if {$failed} { error "$clock: report_clock_latency failed: $message" }
    set section [lindex [regexp -inline {rise -> rise\n.*?\n-+\n[^\n]*latency\n} $latency_report] 0]
    set network {}
    set internal {}
    foreach line [split [string trim $section] \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+network latency } $line -> value]} { lappend network $value }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+internal clock latency$} $line -> low high]} { set internal [list $low $high] }
    }
    # Some builds of the timer list the model's arcs on a line of their own
    # and the wire as network latency, others give the arcs as the network.
    if {[llength $internal] == 2} { set network $internal }
    if {[llength $network] != 2} { error "$clock: no latency pair in the clock latency report:\n$latency_report" }
    set model [expr {$view_side eq "late" ? [tcl::mathfunc::max {*}$network] : [tcl::mathfunc::min {*}$network]}]
    lassign [dict get $tree $clock] earliest latest
    set block [expr {$view_side eq "late" ? $latest : $earliest}]
    lappend rows [list $clock tree "[lindex $tree_kind 0] tree" $block $model 0.0 [dict get $arc_kinds $view_side tree]]
}

# The board driver's delay must reach the model's clock pins.
dict for {port clock} $clock_of_port {
    foreach kind {max_rise min_rise} {
        set seen [get_property [get_pins $instance/$port] arrival_$kind]
        set wanted [arrival_of $port driven $kind]
        if {![string is double -strict $seen] || abs($seen - $wanted) > 1e-5} {
            fail "$instance/$port: clock arrival $seen, wanted $wanted"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc group_of {name} { regsub {\[\d+\]$} $name {} }

# A larger slack, a later minimum tree arc and an earlier maximum one are
# optimistic: they hide a violation at the chip.
proc optimistic_part {check difference} {
    expr {$check eq "max tree" ? -$difference : $difference}
}
proc optimism {check difference} {
    expr {[optimistic_part $check $difference] > 0 ? "optimistic" : "pessimistic"}
}
proc slack_text {value} {
    if {$value eq "none"} { return - }
    format %.3f $value
}

set port_file [open $work_dir/ports.tsv w]
puts $port_file [join {port role check block model adjustment difference status} \t]
set groups {}
set margins {}
foreach row $rows {
    lassign $row name role check block model adjust kind
    set group [group_of $name]
    if {$role ni {data unread tree}} {
        dict set groups $group,- [list $group - - - - $role]
        puts $port_file [join [list $name $role - - - - - $role] \t]
        continue
    }
    set status ok
    set difference ""
    if {$block eq "none" && $model eq "none"} {
        set status [expr {$role eq "unread" ? "unread" : "no path"}]
    } elseif {$block eq "none" || $model eq "none"} {
        set status "FAIL path on one side only"
        fail "$name $check: block [slack_text $block], model [slack_text $model]"
    } else {
        set difference [expr {$model - $adjust - $block}]
        set margin [expr {$tolerance - [optimistic_part $check $difference]}]
        if {![dict exists $margins $kind] || $margin < [lindex [dict get $margins $kind] 0]} {
            dict set margins $kind [list $margin $difference $name]
        }
        if {abs($difference) > $tolerance} {
            set status FAIL
            fail [format "%s %s: block %.3f, model %.3f, difference %+.1f ps, %s" $name $check $block [expr {$model - $adjust}] \
                [expr {$difference * 1000}] [optimism $check $difference]]
        }
    }
    puts $port_file [join [list $name $role $check [slack_text $block] [slack_text $model] \
        [format %.6f $adjust] [expr {$difference eq "" ? "-" : [format %.6f $difference]}] $status] \t]

    set key $group,$check
    if {![dict exists $groups $key]} {
        dict set groups $key [list $group $check none none "" ""]
    }
    lassign [dict get $groups $key] - - worst_block worst_model largest at
    if {$block ne "none" && ($worst_block eq "none" || $block < $worst_block)} { set worst_block $block }
    if {$model ne "none"} {
        set model [expr {$model - $adjust}]
        if {$worst_model eq "none" || $model < $worst_model} { set worst_model $model }
    }
    if {$difference ne "" && ($largest eq "" || abs($difference) > abs($largest))} {
        set largest $difference
        set at $name
    }
    if {[string match FAIL* $status]} { set at "$name FAIL" }
    if {$at eq "" && $difference eq ""} { set at $status }
    dict set groups $key [list $group $check $worst_block $worst_model $largest $at]
}
close $port_file

set largest_by_check {}
set handle [open $report_file w]
set view_files [file tail $late_lib]
if {$early_lib ne ""} { set view_files "[file tail $late_lib] (max) and [file tail $early_lib] (min)" }
puts $handle "Views [file tail $lef_file] and $view_files against the block, mode $mode, corner $corner, $view_side side."
puts $handle "Block: [dict size $block_ports] ports, timed on the routed layout with $block_spef in $block_table."
puts $handle [format "Slacks and tree latencies in ns, worst over the bits of each group; difference, model minus block, in ps, largest over the bits (tolerance %.0f ps)." [expr {$tolerance * 1000}]]
dict for {clock fields} $reference {
    lassign $fields pin early late
    puts $handle [format "Budgets of %s count from %s, clock arrival %.3f ns early, %.3f ns late." $clock $pin $early $late]
}
foreach port $unlatched {
    if {$judged_check eq "setup" && [dict exists $capture $port]} {
        puts $handle [format "%s: max-delay without clock latency, model setup slack less %.3f ns of insertion at %s." \
            $port [unlatched_insertion $port] [lindex [dict get $capture $port] 1]]
    }
}
puts $handle ""
puts $handle [format "%-20s %-8s %9s %9s %9s  %s" "port group" check block model "diff ps" "largest at"]
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $key] group check worst_block worst_model largest at
    if {$check eq "-"} {
        puts $handle [format "%-20s %-8s %9s %9s %9s  %s" $group - - - - $at]
        continue
    }
    set shown -
    if {$largest ne ""} { set shown [format %+.1f [expr {$largest * 1000}]] }
    puts $handle [format "%-20s %-8s %9s %9s %9s  %s" $group $check [slack_text $worst_block] [slack_text $worst_model] $shown $at]
    if {$largest ne "" && (![dict exists $largest_by_check $check] || abs($largest) > abs([lindex [dict get $largest_by_check $check] 0]))} {
        dict set largest_by_check $check [list $largest $at]
    }
}
puts $handle ""
dict for {check fields} $largest_by_check {
    puts $handle [format "largest %s difference %+.1f ps at %s" $check [expr {[lindex $fields 0] * 1000}] [lindex $fields 1]]
}
# Smallest margin of each kind of arc: the tolerance less the largest
# optimistic difference, so a negative margin fails.
set judged_view [file tail [expr {$view_side eq "early" && $early_lib ne "" ? $early_lib : $late_lib}]]
dict for {kind fields} $margins {
    lassign $fields margin difference name
    puts $handle [format "margin %s %s: %.1f ps against the %s reading, at %s (difference %+.1f ps, %s)" \
        $judged_view $kind [expr {$margin * 1000}] $wanted_reading $name [expr {$difference * 1000}] \
        [optimism [expr {$kind eq "maximum clock tree" ? "max tree" : ""}] $difference]]
}
foreach kind [dict values [dict get $arc_kinds $view_side]] {
    if {![dict exists $margins $kind]} { fail "no $kind arc was compared" }
}
foreach failure $failures {
    puts $handle "FAIL $failure"
}
set verdict "$mode $corner $view_side"
puts $handle [expr {[llength $failures] ? "FAIL $verdict" : "PASS $verdict"}]
close $handle

if {[llength $failures]} {
    puts "check_views: FAIL ($verdict), [llength $failures] faults, see $report_file"
    exit 1
}
puts "check_views: PASS ($verdict)"
