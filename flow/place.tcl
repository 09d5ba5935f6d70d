# ============================================================================
# place.tcl: first timing-driven global placement
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/flow/spares.odb
source flow/load.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Clocks are still ideal here. The placer buffers and sizes on the way, so
# the netlist after this stage already differs from synthesis.
global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $flow_dir/global_place.odb
