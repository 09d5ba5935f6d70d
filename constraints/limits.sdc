# ============================================================================
# limits.sdc: transition limits of every mode
# ============================================================================
# Read after the mode's own constraints by the layout stages, the checks and
# sign-off, but not by synthesis, whose netlist and area size the outline.
# Specification, section 11.1 gives the reasons for both values.

# Data nets: 80% of the 1.263 ns point of the slow tables, so that no delay
# or check is read from their last, 1.24 ns wide step
set_max_transition 1.0 [current_design]
set_max_transition -data_path 1.0 [all_clocks]

# Clock nets
set_max_transition -clock_path 0.3 [all_clocks]
