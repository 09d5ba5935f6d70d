# ============================================================================
# rc_extract.tcl: parasitics of a routed DEF at the three corners
# ============================================================================
# LAYOUT_DEF names the layout and SPEF_PREFIX the output; the session writes
# PREFIX_slow.spef, PREFIX_typical.spef and PREFIX_fast.spef. Each is the
# one extraction with the kit's rules, its capacitance scaled by the spread
# of the kit's max and min rule sets about the nominal one. Via resistance
# is the technology LEF's, as the kit states it for each cut layer.

source flow/settings.tcl
set layout_def  $::env(LAYOUT_DEF)
set spef_prefix $::env(SPEF_PREFIX)
set rcx_rules   $platform_dir/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typical 1.00 fast 0.88}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $layout_def

# Cut resistances
set handle [open $tech_lef]
set layer ""
set cut 0
set cuts 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr cuts
        set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $handle
if {$cuts != 7} { error "expected 7 cut layers with a resistance in $tech_lef, found $cuts" }

# Extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal ${spef_prefix}_nominal.spef
write_spef $nominal

set handle [open $nominal]
set text [read $handle]
close $handle
dict for {corner scale} $capacitance_scale {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "no *C_UNIT 1 PF line in $nominal"
    }
    set handle [open ${spef_prefix}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
}
file delete $nominal
puts "cut layers with resistance: $cuts"
