# ============================================================================
# eco_fill.tcl: the fill stage's fill on a layout, drawn as ground wires
# ============================================================================
# ECO_INPUT names the database and ECO_GROUNDED the DEF to write. Each ECO
# round extracts this copy, so that it repairs the wiring as the fill loads
# it. The database itself is not changed.

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source flow/load.tcl
source flow/fill_shapes.tcl

add_block_fill
ground_fill
write_def $::env(ECO_GROUNDED)
