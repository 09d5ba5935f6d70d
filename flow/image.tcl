# ============================================================================
# image.tcl: picture of the placed layout from its DEF
# ============================================================================

source flow/settings.tcl
set flow_dir $build_dir/flow

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $flow_dir/placed.def

# Cells and macros with the power grid; routing layers above the rails off
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 1.0 $flow_dir/reports/placed.png
