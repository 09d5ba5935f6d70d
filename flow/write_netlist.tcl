# ============================================================================
# write_netlist.tcl: gate netlist of the stitched design for equivalence
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/scan_stitch.odb
source flow/load.tcl

write_verilog $flow_dir/scan_stitch.v
