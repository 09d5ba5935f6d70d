# ============================================================================
# synth.tcl: gatesyn synthesis of rooibos_bdp on IHP SG13G2
# ============================================================================
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

source flow/settings.tcl
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell library comes first, since it sets the time unit. The technology
# LEF gives the wires, so no wire-load model is used.
read_liberty -dont_use $synth_dont_use $cell_lib_slow
read_liberty {*}$macro_libs_slow
read_lef -tech $tech_lef
read_lef $cell_lef {*}$macro_lefs

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_slang -top $design_top {*}$rtl_files

# Units stay as groups of cells for the per-unit counts, with logic still
# optimised across their borders.
set_keep_hierarchy -all -across

# Every register of the RTL keeps its name, its polarity and its cell, also
# where it is constant or equal to another one, so that the outline, the scan
# chains and the equivalence proof all see the registers of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high_cell -low $tie_low_cell

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The RTL's clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

report_results              > $out_dir/synth_results.txt
report_estimate             > $out_dir/synth_estimate.txt
report_cell_usage           > $out_dir/synth_cells.txt
report_check_types          > $out_dir/synth_design_rules.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
write_register_record -flat   $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/$design_top.v
