# ============================================================================
# eco_metal.tcl: netlist patch onto spares, routed in metal only
# ============================================================================
# ECO_BASE names the base's filled database, ECO_PATCH the patch list that
# scripts/eco_patch.py wrote, and ECO_DIR the folder of the results. No cell
# is added, removed, moved or resized: the patch rewires spare gates, and
# only the touched nets are routed again. The metal fill is taken off here
# and drawn again by the fill stage.

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input $::env(ECO_BASE)
source flow/load.tcl

set patch_file $::env(ECO_PATCH)
set eco_dir    $::env(ECO_DIR)
file mkdir $eco_dir/reports
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set antenna_rounds 3

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch names an instance that the base lacks: $name" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    return $iterm
}

# Nets whose wires must be taken up: every net that gains or loses a pin
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match "eco_*" $name]} { error "patch names a net that the base lacks: $name" }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Moves a pin to another net; a spare's pin leaves its tie net
proc rewire {inst pin net_name} {
    set iterm [find_iterm $inst $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    set net [net_named $net_name]
    if {[string match "${::spare_prefix}*" $net_name]} { unset_dont_touch [get_nets [sta_name $net_name]] }
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------------
# Base record
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Metal fill off
# ----------------------------------------------------------------------------
set fill_removed 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_removed
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set file [open $patch_file]
set lines [split [read $file] \n]
close $file

set used_spares {}
set gates 0
set joins 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    switch [lindex $words 0] {
        gate {
            set inst [find_inst [lindex $words 1]]
            if {[[$inst getMaster] getName] ne [lindex $words 2]} {
                error "[$inst getName] is [[$inst getMaster] getName], not [lindex $words 2]"
            }
            if {![string match "${spare_prefix}*" [$inst getName]] || [$inst getName] in $used_spares} {
                error "[$inst getName] is no free spare"
            }
            unset_dont_touch [get_cells [sta_name [$inst getName]]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { unset_dont_touch [get_nets [sta_name [$net getName]]] }
            }
            foreach connection [lrange $words 4 end] {
                lassign [split $connection =] pin net_name
                rewire $inst $pin $net_name
            }
            lappend used_spares [$inst getName]
            incr gates
        }
        cut {
            lassign [lrange $words 1 3] inst_name pin old_name
            set iterm [find_iterm [find_inst $inst_name] $pin]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
                error "$inst_name/$pin is not on $old_name"
            }
            touch [$iterm getNet]
            $iterm disconnect
        }
        join {
            lassign [lrange $words 1 3] inst_name pin new_name
            set iterm [find_iterm [find_inst $inst_name] $pin]
            if {[$iterm getNet] ne "NULL"} { error "$inst_name/$pin was not cut" }
            set net [net_named $new_name]
            $iterm connect $net
            touch $net
            incr joins
        }
        default { error "unknown patch line: $line" }
    }
}

# A tie net whose pins all went to the patch keeps its tie cell connected
# through the cluster's antenna diode, taken from another tie net of the
# cluster: a cell left with no connection at all reads as removed.
set emptied 0
dict for {name net} $touched {
    set driver_only [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
    if {!$driver_only || ![string match "${spare_prefix}*" $name]} continue
    regexp "^(${spare_prefix}\\d+)_" $name -> tag
    set diode [$block findInst ${tag}_antennanp0]
    if {$diode eq "NULL" || [$diode getName] in $used_spares} {
        error "tie net $name lost all its pins, and its cluster has no free antenna diode"
    }
    set diode_pin [lindex [lmap iterm [$diode getITerms] {
        expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }] 0]
    if {[llength [[$diode_pin getNet] getITerms]] < 3} {
        error "the antenna diode of $tag is its tie net's last load"
    }
    unset_dont_touch [get_cells [sta_name [$diode getName]]]
    unset_dont_touch [get_nets [sta_name [[$diode_pin getNet] getName]]]
    rewire $diode [[$diode_pin getMTerm] getName] $name
    incr emptied
}

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The only repair is the antenna diode of the nearest cluster, taken off its
# tie net and joined to the net that breaks a rule.
proc antenna_nets {report} {
    set nets {}
    if {![file exists $report]} { return $nets }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} { lappend nets $name }
    }
    close $file
    return [lsort -unique $nets]
}

proc nearest_diode {net} {
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        foreach inst [spare_insts] {
            if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
            if {[$inst getName] in $::used_spares} continue
            lassign [$inst getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    return $best
}

set diodes_used 0
for {set round 0} {$round < $antenna_rounds} {incr round} {
    set report $eco_dir/reports/antenna_$round.txt
    set violations [check_antennas -report_file $report]
    if {$violations == 0} break
    set nets [antenna_nets $report]
    if {![llength $nets]} { error "antenna violations, but no net read from $report" }
    global_route -start_incremental
    set touched [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        set diode [nearest_diode $net]
        if {$diode eq ""} { error "no spare antenna diode left for $name" }
        unset_dont_touch [get_cells [sta_name [$diode getName]]]
        set iterm [lindex [$diode getITerms] 0]
        foreach candidate [$diode getITerms] {
            if {![$candidate isSpecial] && [$candidate getSigType] ni {POWER GROUND}} { set iterm $candidate }
        }
        unset_dont_touch [get_nets [sta_name [[$iterm getNet] getName]]]
        rewire $diode [[$iterm getMTerm] getName] $name
        lappend used_spares [$diode getName]
        incr diodes_used
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/reports/eco_drc_$round.rpt -verbose 1
}
set antenna_left [check_antennas]

# ----------------------------------------------------------------------------
# Frozen cells and summary
# ----------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
    error "the route changed $changed cells"
}

set drc_count 0
foreach report [glob -nocomplain $eco_dir/reports/eco_drc*.rpt] {
    set drc_file [open $report]
    foreach line [split [read $drc_file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
    }
    close $drc_file
}

set summary [open $eco_dir/reports/eco_route.txt w]
puts $summary [format "%-28s %8d" "spare gates joined" $gates]
puts $summary [format "%-28s %8d" "pins moved to new nets" $joins]
puts $summary [format "%-28s %8d" "spare diodes joined" $diodes_used]
puts $summary [format "%-28s %8d" "nets rerouted" [dict size $touched]]
puts $summary [format "%-28s %8d" "tie nets kept by a diode" $emptied]
puts $summary [format "%-28s %8d" "metal fill shapes removed" $fill_removed]
puts $summary [format "%-28s %8d" "router violations" $drc_count]
puts $summary [format "%-28s %8d" "antenna violations left" $antenna_left]
puts $summary [format "%-28s %8d" "cells changed" $changed]
close $summary
if {$antenna_left} { error "$antenna_left antenna violations left after $antenna_rounds rounds" }

write_db $eco_dir/eco_routed.odb
