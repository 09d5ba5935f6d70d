# ============================================================================
# finish.tcl: filler cells, final database, DEF, netlist and GDS
# ============================================================================

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input $build_dir/backend/route.odb
source flow/load.tcl

set backend_dir $build_dir/backend
set backend_reports $backend_dir/reports
file mkdir $backend_reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db      $backend_dir/final.odb
write_def     $backend_dir/final.def
write_verilog -remove_cells $fill_cells $backend_dir/final.v

set cells 0
set fill 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] in $fill_cells} {
        incr fill
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $backend_reports/final.txt w]
puts $summary [format "%-24s %12d" "cells (without fill)" $cells]
puts $summary [format "%-24s %12d" "filler cells" $fill]
puts $summary [format "%-24s %12.1f um2" "cell area" $cell_area]
close $summary

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The DEF is streamed with the drawn layouts of the cells and the memories.
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds \
    $sram_dir/gds/$ring_macro.gds $sram_dir/gds/$hist_macro.gds]
exec klayout -b -r flow/gds_merge.py \
    -rd def_file=$backend_dir/final.def \
    -rd gds_out=$backend_dir/final.gds \
    -rd lyt=$platform_dir/sg13g2.lyt \
    -rd layer_map=$platform_dir/sg13g2.map \
    -rd lefs=[join [concat [list $tech_lef $cell_lef] $macro_lefs] ,] \
    -rd cells=[join $cell_gds ,] >@ stdout 2>@ stderr
