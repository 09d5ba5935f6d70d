# ============================================================================
# check_views_corner.tcl: library files of one corner
# ============================================================================

source flow/settings.tcl
set corner $::env(CORNER)

# The memories' fast views are the kit's at -55 C, the only fast corner it
# gives them.
set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
    error "unknown corner '$corner', expected one of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] cell_corner macro_corner

set cell_lib [string map [list slow_1p08V_125C $cell_corner] $cell_lib_slow]
set macro_libs {}
foreach lib $macro_libs_slow {
    lappend macro_libs [string map [list slow_1p08V_125C $macro_corner] $lib]
}

proc need_file {path} {
    if {![file readable $path]} { error "missing file: $path" }
    return $path
}
