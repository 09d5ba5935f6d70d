# ============================================================================
# scan_chains.tcl: chain lengths and delays for the shift simulation
# ============================================================================
# Traces each chain of LAYOUT_DEF from scan_in[i] to scan_out[i] and writes
# the lengths and inversions as plusargs and the typical-corner delays in
# shift mode as SDF, both under SCAN_DIR.

source flow/settings.tcl
set layout_def $::env(LAYOUT_DEF)
set out_dir    $::env(SCAN_DIR)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $cell_lib_slow]
foreach lib $macro_libs_slow {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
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

set handle [open $out_dir/chains.args w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $handle "+chain_length_$chain=[lindex $lengths $chain]"
    puts $handle "+chain_inverts_$chain=[lindex $inversions $chain]"
}
close $handle
set handle [open $out_dir/chains.txt w]
puts $handle [format "%-6s %8s %8s" chain flops inverts]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $handle [format "%-6d %8d %8s" $chain [lindex $lengths $chain] [expr {[lindex $inversions $chain] ? "yes" : "no"}]]
}
puts $handle [format "%-6s %8d" total $total]
close $handle

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $rc_script
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_sdf $out_dir/shift_typical.sdf
