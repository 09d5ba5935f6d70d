# ============================================================================
# scan_chains.tcl: chain trace and shift-mode SDF of one corner
# ============================================================================

source flow/settings.tcl
set layout_def $::env(LAYOUT_DEF)
set out_dir    $::env(SCAN_DIR)
set corner     $::env(SCAN_CORNER)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------
# Capacitance follows the spread of the kit's max and min extraction rule
# sets about its nominal one, as in the clock check. The memories have no
# -40 C view, so the fast corner takes their -55 C one.
set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C 1.12}
    typical {typ_1p20V_25C   typ_1p20V_25C   1.00}
    fast    {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corner_views $corner]} {
    error "unknown corner $corner (slow, typical or fast)"
}
lassign [dict get $corner_views $corner] cell_corner macro_corner capacitance_scale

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
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# From a net, the next scan input or the chain's output port, found through
# buffers, delay cells and inverters alone, with the number of inversions on
# the way. A chain must reach exactly one of them from each flop. Repair may
# split a Q net with an inverter pair, so a chain can also invert.
set buffer_cells   {sg13g2_buf_* sg13g2_dlygate*}
set inverter_cells {sg13g2_inv_*}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc next_stop {net out_port} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} { lappend found [list port $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $inverted]
                continue
            }
            if {[matches $master $::buffer_cells]} {
                set next $inverted
            } elseif {[matches $master $::inverter_cells]} {
                set next [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next]
                }
            }
        }
    }
    return $found
}

# The chains are the same at every corner, so only the typical session
# writes them.
if {$corner eq "typical"} {
    set chain_count $scan_chain_count
    set lengths {}
    set inversions {}
    set total 0
    set seen [dict create]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in_port  "$scan_in_port\[$chain\]"
        set out_port "$scan_out_port\[$chain\]"
        set net [[$block findBTerm $in_port] getNet]
        set length 0
        set inverted 0
        while 1 {
            set stops [next_stop $net $out_port]
            if {[llength $stops] != 1} {
                error "chain $chain: [llength $stops] next stops after $length flops ([join [lmap stop $stops { expr {[lindex $stop 0] eq "port" ? "port" : [[lindex $stop 0] getName]} }] {, }])"
            }
            lassign [lindex $stops 0] stop step
            set inverted [expr {$inverted ^ $step}]
            if {$stop eq "port"} break
            if {[dict exists $seen [$stop getName]]} {
                error "chain $chain: [$stop getName] is reached twice"
            }
            dict set seen [$stop getName] 1
            incr length
            set net [[$stop findITerm Q] getNet]
            if {$net eq "NULL"} { error "chain $chain: [$stop getName] drives nothing from Q" }
        }
        lappend lengths $length
        lappend inversions $inverted
        incr total $length
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
    }
    if {$total != $scan_flops} {
        error "the chains hold $total flops, the design has $scan_flops scan flops"
    }

    # Written under a name of its own and renamed when whole, so that a
    # simulation started beside this session never reads part of it
    set handle [open $out_dir/chains.args.[pid] w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        puts $handle "+chain_length_$chain=[lindex $lengths $chain]"
        puts $handle "+chain_inverts_$chain=[lindex $inversions $chain]"
    }
    close $handle
    file rename -force $out_dir/chains.args.[pid] $out_dir/chains.args
    set handle [open $out_dir/chains.txt w]
    puts $handle [format "%-6s %8s %8s" chain flops inverts]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        puts $handle [format "%-6d %8d %8s" $chain [lindex $lengths $chain] [expr {[lindex $inversions $chain] ? "yes" : "no"}]]
    }
    puts $handle [format "%-6s %8d" total $total]
    close $handle
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# extract_parasitics alone leaves the timer without wires, so the SPEF is
# written and read back. An SDF written without it held no wire delay, which
# put core_clk up to 0.7 ns early against cfg_clk.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $rc_script

set spef $out_dir/shift_$corner.spef
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
    error "no *C_UNIT 1 PF line in $spef"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
unset text
read_spef $spef

# Only an input that drives nothing (the unread address bits) and the open
# outputs of spare cells may stay without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found (\d+) partially} $annotation -> count names partial]} {
    error "the annotation report of corner $corner was not understood"
}
set missing {}
foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} continue
    set pin [get_pins -quiet $name]
    if {$bterm eq "NULL" && $pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} continue
    lappend missing $name
}
if {[llength $missing] || [llength $names] != $count || $partial != 0} {
    error "corner $corner: [llength $missing] loaded and $partial partly annotated drivers without parasitics: [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
set sdf $out_dir/shift_$corner.sdf
write_sdf $sdf.raw

# The memory models put the condition of each setup and hold check on the
# clock event only, while the SDF also puts it on the data event. Such an
# entry matches no check and leaves the model's placeholder of 1 ns, so the
# condition on the data event is dropped. The models check the byte mask on
# writes alone, where the Liberty names read or write, so its entries take
# the write condition.
set check_pattern {^(\s*\((?:SETUP|HOLD) )\(COND (\w+) (\((?:posedge|negedge) ([^()]+)\))\) \(COND (\w+) (\(posedge .*)$}

# The models also hold a path from each test clock pin to the read data with
# a placeholder of 1 ns, which the Liberty lacks. The simulator takes it
# whenever the test clock pin rises with the functional one or after it, even
# with the test port off, so each read delay is copied to the test clock.
set read_pattern {^(\s*\(IOPATH )([AB])_CLK (\2_DOUT\[\d+\] .*)$}

# The capture simulation compares against the same netlist with no delay
# but the flops' clock-to-Q, so the typical session also writes that SDF.
# Its instance names are taken from this SDF, which escapes them as the
# simulator expects. The file is written under a temporary name and moved
# into place only when it is complete, because a bench that reads it half
# written leaves the flops of the missing part at zero delay, and these
# then race the memories' clocks.
set reference_delay 2.000
set reference_cells {sg13g2_sdfrbpq_*}
set reference [expr {$corner eq "typical"}]
if {$reference} {
    set reference_sdf $out_dir/capture_reference.sdf
    set reference_partial $reference_sdf.[pid]
    set reference_output [open $reference_partial w]
    puts $reference_output "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$design_top\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
}
set reference_value "(${reference_delay}::${reference_delay}) (${reference_delay}::${reference_delay})"
set reference_flops 0
set cell_type ""

set moved 0
set copied 0
set input [open $sdf.raw]
set output [open $sdf.[pid] w]
while {[gets $input line] >= 0} {
    if {[regexp $check_pattern $line -> head data_cond data_event data_pin clock_cond clock_event] \
            && $data_cond eq $clock_cond} {
        if {[string match {*_BM\[*} $data_pin]} {
            set clock_cond [string map {_RW_ACCESS _W_ACCESS} $clock_cond]
        }
        set line "$head$data_event (COND $clock_cond $clock_event"
        incr moved
    }
    puts $output $line
    if {[regexp $read_pattern $line -> head port tail]} {
        puts $output "$head${port}_BIST_CLK $tail"
        incr copied
    }
    regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type
    if {$reference && [matches $cell_type $reference_cells] && [regexp {^\s*\(INSTANCE (\S+)\)} $line -> instance]} {
        puts $reference_output " (CELL\n  (CELLTYPE \"$cell_type\")\n  (INSTANCE $instance)\n  (DELAY\n   (ABSOLUTE"
        puts $reference_output "    (IOPATH CLK Q $reference_value)"
        puts $reference_output "    (COND SCE == 1'b0\n     (IOPATH CLK Q $reference_value))"
        puts $reference_output "    (COND SCE == 1'b1\n     (IOPATH CLK Q $reference_value))"
        puts $reference_output "   )\n  )\n )"
        incr reference_flops
    }
}
close $input
close $output
file delete $sdf.raw

if {$reference} {
    puts $reference_output ")"
    close $reference_output
    if {$reference_flops != $scan_flops} {
        file delete $reference_partial
        error "the reference SDF holds $reference_flops flops, the design has $scan_flops scan flops"
    }
    file rename -force $reference_partial $reference_sdf
    puts "reference SDF: $reference_flops flops with $reference_delay ns from clock to Q, in $reference_sdf"
}

set memory_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr memory_count }
}
if {$memory_count > 0 && ($moved == 0 || $copied == 0)} {
    file delete $sdf.[pid]
    error "the SDF of $memory_count memories has $moved conditional checks and $copied read delays"
}
file rename -force $sdf.[pid] $sdf
puts "corner $corner: $moved memory checks moved to their clock condition, $copied read delays copied to the test clocks, SDF in $sdf"
