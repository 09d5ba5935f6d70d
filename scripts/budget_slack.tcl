# ============================================================================
# budget_slack.tcl: measured slack of each timing budget row
# ============================================================================
# One session a corner: CORNER (slow, typical or fast), LAYOUT_DEF, SPEF (the
# sign-off extraction of that corner) and REPORT name them. Each row of the
# specification's budget table gets the worst setup and hold slack of its
# paths; the crossing rows also give the clock offset that the block allows.

source flow/settings.tcl
set corner     $::env(CORNER)
set layout_def $::env(LAYOUT_DEF)
set spef       $::env(SPEF)
set report     $::env(REPORT)

foreach input [list $layout_def $spef] {
    if {![file exists $input]} { error "missing input $input" }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
set cell_corners  {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [string map [list slow_1p08V_125C [dict get $cell_corners $corner]] $cell_lib_slow]
foreach lib $macro_libs_slow {
    read_liberty [string map [list slow_1p08V_125C [dict get $macro_corners $corner]] $lib]
}
read_def $layout_def

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Budget rows
# ----------------------------------------------------------------------------
proc worst {handle label kind args} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { error "no path for $label" }
    set path_end [lindex $ends 0]
    puts $handle [format "%-5s %-28s %8.3f  %s -> %s" \
        [expr {$kind eq "max" ? "setup" : "hold"}] $label [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc must {objects what} {
    if {![llength $objects]} { error "no $what found" }
    return $objects
}

set ring_dout  [must [get_pins {u_ring.u_ring*.u_macro/A_DOUT* u_ring.u_ring*.u_macro/B_DOUT*}] "ring outputs"]
set hist_dout  [must [get_pins {u_history.u_hist*.u_macro/A_DOUT*}] "history outputs"]
set hist_din   [must [get_pins {u_history.u_hist*.u_macro/A_DIN*}] "history inputs"]
set ring_baddr [must [get_pins {u_ring.u_ring*.u_macro/B_ADDR*}] "ring port B addresses"]
set request    [must [get_cells {u_readout.u_arbiter.request*}] "request registers"]
set bist_rdata [must [get_cells {u_bist.bist_rdata*}] "BIST read registers"]
set captures   [must [get_cells {u_ring.u_ring*.a_capture* u_ring.u_ring*.b_capture* u_history.u_hist*.capture*}] "capture registers"]
set crc        [must [get_cells {u_readout.u_packetizer.g_crc*}] "CRC registers"]
set products   [must [get_cells {u_diffmul.ii_* u_diffmul.iq_* u_diffmul.qi_* u_diffmul.qq_*}] "product registers"]

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "corner $corner layout $layout_def spef $spef"
foreach kind {max min} {
    worst $handle "ring DOUT"                $kind -from $ring_dout
    worst $handle "history DOUT to capture"  $kind -from $hist_dout -to $captures
    worst $handle "history DOUT to DIN"      $kind -from $hist_dout -to $hist_din
    worst $handle "capture to multiplier"    $kind -from $captures -to $products
    worst $handle "request to request"       $kind -from $request -to $request
    worst $handle "packetizer to CRC"        $kind -to $crc
    worst $handle "to ring B_ADDR"           $kind -to $ring_baddr
    worst $handle "cfg_clk to core_clk"      $kind -from [get_clocks cfg_clk] -to [get_clocks core_clk]
    worst $handle "core_clk to cfg_clk"      $kind -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    worst $handle "capture to bist_rdata"    $kind -from $captures -to $bist_rdata
    worst $handle "smp_* in"                 $kind -from [get_ports smp_*]
    worst $handle "m_axis_* out"             $kind -to [get_ports -filter "direction == output" m_axis_*]
    worst $handle "m_axis_tready"            $kind -from [get_ports m_axis_tready]
    worst $handle "tmr_* in"                 $kind -from [get_ports tmr_*]
    worst $handle "bist_* in"                $kind -from [get_ports -filter "direction == input" bist_*]
    worst $handle "bist_* out"               $kind -to [get_ports -filter "direction == output" bist_*]
    worst $handle "s_axil_* in"              $kind -from [get_ports -filter "direction == input" s_axil_*]
    worst $handle "s_axil_* out"             $kind -to [get_ports -filter "direction == output" s_axil_*]
    worst $handle "all paths"                $kind
}
close $handle
puts "wrote $report"
