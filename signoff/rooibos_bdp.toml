# ============================================================================
# rooibos_bdp.toml: sign-off configuration of the flat macro
# ============================================================================

include = "signoff/rooibos_bdp.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two outside the block, edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/rooibos_bdp.v"
def   = "build/backend/fill.def"
gds   = "build/backend/fill.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/limits.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/limits.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The kit's own views: the flow platform's copy of this Liberty gives A_DOUT
# a capacitance limit that no load meets.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Static IR drop at the corner of the highest power
[power]
corner = "fast_1p32V_m40C"

# Transition limit of data nets, as limits.sdc sets it in both modes
[timing]
max_slew_ns = 1.0

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the project
# ----------------------------------------------------------------------------
# Scan ports in functional mode: timed like the other south-side test ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Shift mode at 40 ns: 40% of the period outside the block on every port.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, and address bits [1:0] of both address channels are ignored (interface specification, section 8.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Both reset ports are asynchronous and enter only their two-stage
# synchronizers. In scan mode the port bypasses them, so the entries hold in
# mode func alone.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1_n"]
modes  = ["func"]
reason = "core reset port into its two-stage synchronizer on core_clk, both edges synchronous (specification, section 9.2)"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.stage1_n"]
modes  = ["func"]
reason = "register reset port into its two-stage synchronizer on cfg_clk, both edges synchronous (specification, section 9.2)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# LEF abstract and Liberty models of the delivered layout, committed and
# rebuilt by 'make views'. Each model is named, so that a view missing from
# views/ fails. The late models carry the filled reading, the early
# ones the bare reading, and the test models mode shift.
[[rebuilt]]
committed = "views/rooibos_bdp.lef"
built     = "build/views/rooibos_bdp.lef"

[[rebuilt]]
committed = "views/rooibos_bdp_slow.lib"
built     = "build/views/rooibos_bdp_slow.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_slow_early.lib"
built     = "build/views/rooibos_bdp_slow_early.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_typical.lib"
built     = "build/views/rooibos_bdp_typical.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_typical_early.lib"
built     = "build/views/rooibos_bdp_typical_early.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_fast.lib"
built     = "build/views/rooibos_bdp_fast.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_fast_early.lib"
built     = "build/views/rooibos_bdp_fast_early.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_test_slow.lib"
built     = "build/views/rooibos_bdp_test_slow.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_test_slow_early.lib"
built     = "build/views/rooibos_bdp_test_slow_early.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_test_typical.lib"
built     = "build/views/rooibos_bdp_test_typical.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_test_typical_early.lib"
built     = "build/views/rooibos_bdp_test_typical_early.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_test_fast.lib"
built     = "build/views/rooibos_bdp_test_fast.lib"

[[rebuilt]]
committed = "views/rooibos_bdp_test_fast_early.lib"
built     = "build/views/rooibos_bdp_test_fast_early.lib"
