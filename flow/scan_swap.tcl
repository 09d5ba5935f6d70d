# ============================================================================
# scan_swap.tcl: every flop replaced by its scan twin
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/macros.odb
source flow/load.tcl

set block  [ord::get_db_block]
set lib_db [ord::get_db]
array set scan_twin $scan_swap

# ----------------------------------------------------------------------------
# Shift enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm $scan_enable_port]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The masters differ in their pins, so each flop is built anew under its own
# name on the same nets. SCE joins the shift enable; SCD stays open until the
# chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$lib_db findMaster $scan_twin($master_name)] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# No plain flop may be left: every cell with a D and a CLK pin is a scan flop.
set plain {}
set scan_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
    if {[$master findMTerm SCD] eq "NULL"} {
        lappend plain [$inst getName]
    } else {
        incr scan_count
    }
}
if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}

set report [open $report_dir/scan_swap.txt w]
puts $report [format "%-20s %8d" "flops swapped" $swapped]
puts $report [format "%-20s %8d" "scan flops" $scan_count]
close $report

write_db $flow_dir/scan_swap.odb
