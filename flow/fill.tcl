# ============================================================================
# fill.tcl: metal and Activ fill of the ECO layout
# ============================================================================

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input [expr {[info exists ::env(FILL_INPUT)] ? $::env(FILL_INPUT) : "$build_dir/backend/eco.odb"}]
source flow/load.tcl

set fill_dir [expr {[info exists ::env(FILL_DIR)] ? $::env(FILL_DIR) : "$build_dir/backend"}]
file mkdir $fill_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
source flow/fill_shapes.tcl
set die [$block getDieArea]
set removed [add_block_fill]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach layer $layers {
    set count($layer) 0
    set area($layer) 0.0
}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![info exists count($layer)]} {
        error "fill on $layer, which the block does not fill"
    }
    set rect [$fill getRect]
    incr count($layer)
    set area($layer) [expr {$area($layer) + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}

set summary [open $fill_dir/reports/fill.txt w]
puts $summary [format "%-10s %10s %14s %10s" layer shapes "area um2" "% of die"]
foreach layer $layers {
    if {!$count($layer)} { error "no fill placed on $layer" }
    puts $summary [format "%-10s %10d %14.0f %10.2f" $layer $count($layer) $area($layer) \
        [expr {100.0 * $area($layer) / $die_area}]]
}
puts $summary [format "%-10s %10d" "off memory" $removed]
close $summary

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The fill is no netlist change, so the netlist equals that of the ECO stage.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db      $fill_dir/fill.odb
write_def     $fill_dir/fill.def
write_verilog -remove_cells $fill_cells $fill_dir/fill.v

set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds \
    $sram_dir/gds/$ring_macro.gds $sram_dir/gds/$hist_macro.gds]
exec klayout -b -r flow/gds_merge.py \
    -rd def_file=$fill_dir/fill.def \
    -rd gds_out=$fill_dir/fill_metal.gds \
    -rd lyt=$platform_dir/sg13g2.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -rd lefs=[join [concat [list $tech_lef $cell_lef] $macro_lefs] ,] \
    -rd cells=[join $cell_gds ,] >@ stdout 2>@ stderr

# Activ is no routing layer, so its fill is drawn in the GDS.
exec klayout -b -r flow/fill_activ.py \
    -rd gds_in=$fill_dir/fill_metal.gds \
    -rd gds_out=$fill_dir/fill.gds \
    -rd summary=$fill_dir/reports/fill_activ.txt >@ stdout 2>@ stderr
file delete $fill_dir/fill_metal.gds

# Grounded copy, which the fill reading extracts
ground_fill
write_def $fill_dir/fill_grounded.def
