# ============================================================================
# final_image.tcl: picture of the routed layout from its DEF
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Signal layers, cells and macros; filler cells and the supply grid off
set hidden {Layers/Metal1 Layers/TopMetal1 Layers/TopMetal2 {Instances/Physical/Fill cell} Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(LAYOUT_IMAGE)
