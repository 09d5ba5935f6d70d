# ============================================================================
# fill_probe_grounded.tcl: fill shapes as ground wires, for extraction
# ============================================================================

source flow/settings.tcl
set thread_count 4
set ::clock_tree_built 1
set stage_input build/probe/fill/fill.odb
source flow/load.tcl

set probe_dir build/probe/fill
set block [ord::get_db_block]

# The sign-off extraction skips fill shapes. Drawn as special wires of the
# ground net they are seen, as grounded metal, which is the pessimistic
# reading of floating fill.
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
    error "no net VSS"
}
set wire [odb::dbSWire_create $ground ROUTED]
set moved 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    odb::dbFill_destroy $fill
    incr moved
}
if {$moved == 0} {
    error "no fill in $stage_input"
}
puts "fill shapes drawn on VSS: $moved"

write_def $probe_dir/grounded.def
