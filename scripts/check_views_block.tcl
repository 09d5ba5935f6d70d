# ============================================================================
# check_views_block.tcl: port slacks of the flat routed block
# ============================================================================
# One session for each mode, corner and parasitic reading, on the final DEF
# with that reading's SPEF and the mode's constraints as they stand. MODE,
# CORNER, LAYOUT_DEF, SPEF_FILE and BLOCK_DIR name them. The results go to
# BLOCK_DIR for check_views.tcl, which times the block's views against them.

source scripts/check_views_corner.tcl
set mode       $::env(MODE)
set layout_def [need_file $::env(LAYOUT_DEF)]
set spef_file  [need_file $::env(SPEF_FILE)]
set mode_sdc   [need_file constraints/$mode.sdc]
set out_dir    $::env(BLOCK_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef [need_file $tech_lef]
read_lef [need_file $cell_lef]
foreach lef $macro_lefs {
    read_lef [need_file $lef]
}
read_liberty [need_file $cell_lib]
foreach lib $macro_libs {
    read_liberty [need_file $lib]
}
read_def $layout_def

# The budgets count from the registers' mean clock arrival, which needs the
# wires, and set_load in the constraints is timed right only once the SPEF
# is read again after it.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $mode_sdc
read_sdc [need_file constraints/limits.sdc]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Only nets driven by an input that no cell reads may lack parasitics.
proc loads_of {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
    set net [get_nets [[$bterm getNet] getName]]
    get_pins -quiet -of_objects $net -filter "direction == input"
}

sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
}
set unannotated -1
set partial -1
set reading ""
foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
        set reading unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        set reading partial
    } elseif {$reading eq "unannotated" && [llength $line] == 1} {
        set pin [get_pins -quiet $line]
        if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
        set port [get_ports -quiet $line]
        if {$port eq "" || [llength [loads_of $port]]} {
            error "no parasitics on $line, which is not an unread input"
        }
    } else {
        error "unparsed line in the annotation report: $line"
    }
}
if {$unannotated < 0 || $partial != 0} {
    error "annotation report: $unannotated unannotated, $partial partially annotated drivers"
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------
# The wrapper takes the clocks, budgets and exceptions from this file.
write_sdc -no_timestamp -digits 6 $out_dir/block.sdc

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
proc number {value what} {
    if {![string is double -strict $value]} { error "no figure for $what: '$value'" }
    return $value
}

# Worst slack of the paths that the arguments select, or "none". Ports
# with a max-delay path among them are noted in bounded_ports.
set bounded_ports {}
proc worst_slack {args} {
    set worst none
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [number [get_property $end slack] "a path $args"]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
        if {[$end is_path_delay]} { dict set ::bounded_ports [lindex $args 1] 1 }
    }
    return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

set handle [open $out_dir/block.tsv.part w]
puts $handle [join [list corner $corner $cell_corner $macro_corner $mode [file tail $spef_file]] \t]

# Reference registers of the budgets: at_mean_arrival names the same one
# that the constraints took.
foreach clock [lsort [dict values $clock_ports]] {
    set reference [lindex [at_mean_arrival $clock] end]
    puts $handle [join [list reference $clock [get_full_name $reference] \
        [number [get_property $reference arrival_min_rise] "$clock reference"] \
        [number [get_property $reference arrival_max_rise] "$clock reference"]] \t]
}

foreach port [get_ports -filter "direction == power || direction == ground" *] {
    puts $handle [join [list supply [get_full_name $port]] \t]
}

# Arrival at each input's own pin, and after the board's driver, which the
# timer puts on the wire to the first loads. The least of those arrivals is
# taken, so that the wire itself stays inside the block's figures.
set arrival_kinds {max_rise max_fall min_rise min_fall}
set signal_ports [get_ports -filter "direction == input || direction == output" *]
foreach port [lsort -dictionary -index 0 [lmap one $signal_ports { list [get_full_name $one] $one }]] {
    lassign $port name port
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    set loads [expr {$direction eq "input" ? [loads_of $port] : {}}]

    if {[dict exists $clock_ports $name]} {
        set role clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set role constant
    } elseif {$direction eq "input" && ![llength $loads]} {
        set role unread
    } else {
        set role data
    }

    if {$direction eq "input" && [llength $loads]} {
        set own {}
        set driven {}
        foreach kind $arrival_kinds {
            set at [number [get_property $pin arrival_$kind] "$name arrival_$kind"]
            set first ""
            foreach load $loads {
                set value [number [get_property $load arrival_$kind] "[get_full_name $load] arrival_$kind"]
                if {$first eq "" || $value < $first} { set first $value }
            }
            lappend own $at
            lappend driven $first
        }
        set slews [lmap kind $arrival_kinds { number [get_property $pin slew_$kind] "$name slew_$kind" }]
        puts $handle [join [concat [list arrival $name] $own $driven $slews] \t]
    }

    if {$role ne "data"} {
        puts $handle [join [list port $name $direction $role none none] \t]
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [worst_slack $side $port -path_delay max]
    set hold  [worst_slack $side $port -path_delay min]
    puts $handle [join [list port $name $direction $role $setup $hold] \t]
}

# Inputs bound by a max-delay that ignores clock latency: the early clock
# arrival at the capture register of the worst path that ends on a register.
set register_clock_pins {}
foreach clock_pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name [get_cells -of_objects $clock_pin]] $clock_pin
}
foreach port [dict keys $bounded_ports] {
    set name [get_full_name $port]
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        if {![$end is_path_delay]} continue
        set register [get_full_name [get_cells -of_objects [$end pin]]]
        if {![dict exists $register_clock_pins $register]} continue
        set clock_pin [dict get $register_clock_pins $register]
        set clock [get_name [get_property $clock_pin clocks]]
        puts $handle [join [list capture $name $clock [get_full_name $clock_pin] \
            [number [get_property $clock_pin arrival_min_rise] "$register clock"]] \t]
        break
    }
}
# Clock tree extremes, last because they take the derates off: the earliest
# early and the latest late arrival of the rising edge at any register or
# memory clock pin, less the arrival behind the board driver. The model's
# minimum and maximum clock tree arcs stand for them, and carry no derate.
foreach kind {-early -late} {
    set_timing_derate $kind -cell_delay 1.0
    set_timing_derate $kind -net_delay 1.0
}
dict for {clock_port clock} $clock_ports {
    set behind {}
    foreach kind {min_rise max_rise} {
        set first ""
        foreach load [loads_of [get_ports $clock_port]] {
            set value [number [get_property $load arrival_$kind] "[get_full_name $load] arrival_$kind"]
            if {$first eq "" || $value < $first} { set first $value }
        }
        if {$first eq ""} { error "$clock_port drives no cell" }
        lappend behind $first
    }
    set earliest ""
    set latest ""
    foreach clock_pin [all_registers -clock $clock -clock_pins] {
        set early [number [get_property $clock_pin arrival_min_rise] "[get_full_name $clock_pin] early arrival"]
        set late  [number [get_property $clock_pin arrival_max_rise] "[get_full_name $clock_pin] late arrival"]
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    if {$earliest eq ""} { error "$clock reaches no register" }
    puts $handle [join [list tree $clock [format %.6f [expr {$earliest - [lindex $behind 0]}]] \
        [format %.6f [expr {$latest - [lindex $behind 1]}]]] \t]
}
close $handle
file rename -force $out_dir/block.tsv.part $out_dir/block.tsv
puts "check_views_block: $mode $corner from [file tail $spef_file] written to $out_dir"
