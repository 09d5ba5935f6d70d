# ============================================================================
# load.tcl: open a stage's input with views, constraints and wires
# ============================================================================
# A stage sets stage_input (a netlist for the first stage, else the database
# of the stage before) and then sources this file.

set flow_dir   $build_dir/flow
set report_dir $flow_dir/reports
file mkdir $report_dir

set_thread_count $thread_count

# Views
if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty $lib
}

# Design
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $design_top
} else {
    read_db $stage_input
}

# Constraints and wires
read_sdc constraints/func.sdc
read_sdc constraints/limits.sdc
source $rc_script
set_dont_use $layout_dont_use

# Spare cells: unchanged since they were placed, and kept from repair
source flow/spare_cells.tcl
if {[llength [spare_insts]]} {
    check_spare_cells $build_dir/flow/reports/spare_cells.txt
    keep_spare_cells
}
