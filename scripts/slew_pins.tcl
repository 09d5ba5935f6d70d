# ============================================================================
# slew_pins.tcl: cell inputs near the slew limit, as openroad reads them
# ============================================================================
# LAYOUT_DEF names the layout, SPEF its filled parasitics at the slow
# corner, LIMIT the slew in ns above which a cell input is listed (the
# settings' eco_clock_slew_limit on clock nets, where it is set), and OUT
# the list: one line for each such input with its driver and slew. The ECO
# rounds upsize these drivers, since the timer of the rounds reads the edge
# at the end of a long route lower than openroad and sign-off do.

source flow/settings.tcl
set_thread_count 4
set limit $::env(LIMIT)
set clock_limit $eco_clock_slew_limit

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/limits.sdc
read_spef $::env(SPEF)

set listed 0
set handle [open $::env(OUT) w]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ($slew <= $limit && ($clock_limit eq "" || $slew <= $clock_limit))} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {$clock_limit ne "" && [string match clknet_* [get_full_name $net]]} {
        if {$slew <= $clock_limit} continue
    } elseif {$slew <= $limit} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    puts $handle [format "%s %s %.3f" [$inst getName] [get_full_name $pin] $slew]
    incr listed
}
close $handle
puts "slew pins: $listed cell inputs over $limit ns"
