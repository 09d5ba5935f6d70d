# ============================================================================
# compact.tcl: settings of the compact derivative
# ============================================================================
# Sourced after flow/settings.tcl when LAYOUT_VARIANT is compact. Everything
# not set here is the base's.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized with the planned spare clusters counted, so that the
# floorplan check, which counts the placed spares, reads the same band.
set target_util            0.65
set spare_planned_clusters 28
unset core_sites core_rows

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Ring rows round a channel of 440 um, with 160 um between the ring columns.
# The history memories stand against the west and east core edges, so that
# the routes between the south band and the channel share one passage of
# 258 um under the ring column gap.
set macro_arrangement history_south
set ring_channel      440.0
set ring_column_gap   160.0
set hist_edge_gap     40.0

# Floorplans tried at placement and global route (COMPACT_TRIAL), as
# recorded with the derivative's first layout
set floorplan_trial   passage
if {[info exists ::env(COMPACT_TRIAL)]} {
    set floorplan_trial $::env(COMPACT_TRIAL)
}
switch $floorplan_trial {
    passage {}
    passage_flush {
        set hist_edge_gap      0.0
    }
    passage_60 {
        set hist_edge_gap      60.0
    }
    release_1_2 {
        set ring_channel       362.0
        set ring_column_gap    60.0
        set hist_edge_gap      ""
    }
    detector_band {
        set macro_arrangement  history_north
        set detector_band      240.0
        set ring_channel       390.0
        set ring_column_gap    60.0
        set hist_edge_gap      ""
    }
    wide_gaps {
        set ring_column_gap    100.0
        set hist_column_gap    100.0
        set hist_edge_gap      ""
    }
    default {
        error "unknown floorplan trial $floorplan_trial"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Release 1.2's pins in the same order along each edge, from its LEF view
# (views/release_1_2/, the copy of that release's committed LEF)
set pin_reference     views/release_1_2/rooibos_bdp.lef
set pin_min_tracks    2

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# 8 x 6 points at 228 um by 203 um over the smaller core
set spare_columns     8
set spare_rows        6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The first layout kept +0.98 ns of setup at the slow corner with the fill,
# against the +0.42 ns required, so cells on paths with slack are made
# smaller on the global routes down to 0.6 ns.
set recover_setup_margin 0.60

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# With release 1.2's fill, 1.5 um squares at least 1.0 um from other metal,
# the denser routing left Metal2 to Metal4 at 27.8%, 31.1% and 34.4% of the
# die (M2.j to M4.j ask for 35%). Here those layers also take 1.0 um
# squares, Metal4 keeps 0.6 um from other metal as Metal1 does, and Metal2
# and Metal3 keep the kit's 0.42 um to other metal and fill (MnFil.a1,
# MnFil.b and MnFil.c); 0.6 um left Metal2 at 33.5%.
set fill_rules        flow/fill_rules_compact.json
