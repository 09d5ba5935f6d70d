# ============================================================================
# func.sdc: functional-mode constraints of rooibos_bdp
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 8.695 [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block. Its rising edges fall
# on every second core_clk edge, and the two are timed as one synchronous
# system, so there are no clock groups between them.
create_clock -name cfg_clk -period 17.39 -waveform {0 8.695} [get_ports cfg_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 0.522 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.050 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in functional operation: the synchronizers drive the resets and
# every flop loads its D input.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable low: scan flops load D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation and design rules
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Board side
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [get_ports *]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers, because the
# channelizer and the framer use unretimed registers on a balanced chip tree.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

proc bdp_ports {pattern direction} {
    get_ports -filter "direction == $direction" $pattern
}

# Samples
set_input_delay  {*}$core_outside -max 3.50 [bdp_ports smp_* input]
set_input_delay  {*}$core_outside -min 0.00 [bdp_ports smp_* input]

# Stream
set_output_delay {*}$core_outside -max 4.35 [bdp_ports m_axis_* output]
set_output_delay {*}$core_outside -min 0.00 [bdp_ports m_axis_* output]
set_input_delay  {*}$core_outside -max 4.35 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0.00 [get_ports m_axis_tready]

# Timer
set_input_delay  {*}$core_outside -max 3.90 [bdp_ports tmr_* input]
set_input_delay  {*}$core_outside -min 0.00 [bdp_ports tmr_* input]

# Memory BIST
set_input_delay  {*}$core_outside -max 3.90 [bdp_ports bist_* input]
set_input_delay  {*}$core_outside -min 0.00 [bdp_ports bist_* input]
set_output_delay {*}$core_outside -max 3.90 [bdp_ports bist_* output]
set_output_delay {*}$core_outside -min 0.00 [bdp_ports bist_* output]

# Registers
set_input_delay  {*}$cfg_outside  -max 7.80 [bdp_ports s_axil_* input]
set_input_delay  {*}$cfg_outside  -min 0.00 [bdp_ports s_axil_* input]
set_output_delay {*}$cfg_outside  -max 7.80 [bdp_ports s_axil_* output]
set_output_delay {*}$cfg_outside  -min 0.00 [bdp_ports s_axil_* output]

# Scan chains
# The chains stay wired in this mode, so their ports get the budget of the
# other south-edge test ports. Chain 0 is on cfg_clk, chains 1 to 7 on
# core_clk.
set scan_ins  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$cfg_outside  -max 3.90 [get_ports {scan_in[0]}]
set_input_delay  {*}$cfg_outside  -min 0.00 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_outside  -max 3.90 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside  -min 0.00 [get_ports {scan_out[0]}]
set_input_delay  {*}$core_outside -max 3.90 $scan_ins
set_input_delay  {*}$core_outside -min 0.00 $scan_ins
set_output_delay {*}$core_outside -max 3.90 $scan_outs
set_output_delay {*}$core_outside -min 0.00 $scan_outs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# core_rst_n is asynchronous and, with scan_mode low, acts only through the
# first stage of its synchronizer (bdp_reset_sync), which resolves
# metastability. The bypass multiplexer is built with a consensus term, so
# the timer also sees arcs from the port into the core domain's reset logic;
# the same bound covers them. It keeps the port's wire within one core_clk
# cycle, and a hold check means nothing for an edge that may come at any time.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not checked on an asynchronous input (see the bound above).
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n likewise acts only through the first stage of the cfg_clk
# synchronizer. It gets the same one-core-cycle bound, because its flops sit
# near the south edge like those of core_rst_n.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Hold is not checked on an asynchronous input (see the bound above).
set_false_path -hold -from [get_ports cfg_rst_n]
