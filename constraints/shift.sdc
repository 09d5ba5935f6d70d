# ============================================================================
# shift.sdc: scan-shift constraints of rooibos_bdp
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 25 MHz from the tester, with aligned rising edges.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk  -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 1.200 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode: each reset synchronizer passes its port straight through.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that this mode times both the shift cycles
# (scan_en high: every scan flop loads SCD and every clock gate is open) and
# the capture cycle (scan_en low: the flops load D through the functional
# logic), and the change of scan_en itself at every SCE pin and clock gate.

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# The tester drives every input and samples every output at 40% of the shift
# period, which leaves 24 ns for the path inside. Ports take the clock of
# the logic behind them: the register interface and scan chain 0 are on
# cfg_clk, all others on core_clk.
set cfg_inputs   [get_ports -filter "direction == input" {s_axil_* scan_in[0]}]
set cfg_outputs  [get_ports -filter "direction == output" {s_axil_* scan_out[0]}]
set core_inputs  [get_ports -filter "direction == input" {smp_* m_axis_* tmr_* bist_* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" {m_axis_* bist_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$cfg_outside  -max 16.0 $cfg_inputs
set_input_delay  {*}$cfg_outside  -min 0.00 $cfg_inputs
set_output_delay {*}$cfg_outside  -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_outside  -min 0.00 $cfg_outputs
set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.00 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.00 $core_outputs

# scan_en reaches flops of both clocks, which are aligned in this mode.
set_input_delay  {*}$core_outside -max 16.0 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0.00 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# With scan_mode high each reset port bypasses its synchronizer and acts on
# every register of its domain through their synchronous reset logic. The
# tester drives it like any other input, so both edges get the budget of
# the other ports, with setup and hold checks, in shift and in capture.
set_input_delay  {*}$core_outside -max 16.0 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0.00 [get_ports core_rst_n]
set_input_delay  {*}$cfg_outside  -max 16.0 [get_ports cfg_rst_n]
set_input_delay  {*}$cfg_outside  -min 0.00 [get_ports cfg_rst_n]
