# ============================================================================
# detail_place.tcl: port buffers, design repair and legal placement
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/scan_stitch.odb
source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer. buffer_ports passes over inputs
# under case analysis, so scan_mode and scan_en get theirs by hand; the
# clocks get theirs from the tree.
buffer_ports -buffer_cell $port_buffer_cell
foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell $port_buffer_cell -net [[$block findBTerm $port] getNet] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew, load and the fanout limit of 8, also on the nets of the ports under
# case analysis, so that scan_en reaches its thousands of SCE pins through a
# buffer tree. Slews aim a fifth under the limit of limits.sdc, since the
# wires here are only estimated.
repair_design -case_ports -slew_margin 20

# Trees behind tie cells, which the repair does not see
source flow/tie_nets.tcl
estimate_parasitics -placement
size_constant_trees

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

write_db $flow_dir/detail_place.odb
write_def $flow_dir/placed.def
