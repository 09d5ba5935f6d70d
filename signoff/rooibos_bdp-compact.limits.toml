# Rooibos-BDP compact derivative: the block's limits in a smaller outline
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: core_clk 115 MHz, cfg_clk divided by two and timed as synchronous.
# Setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

# Scan shift at 25 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Stream ready before the rest of the stream interface: the first match binds.
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "tmr_*"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[goal]]
figure = "bench_idle_beats"
max = 0

[[goal]]
figure = "grant_wait_excess"
value = "bench_max_grant_wait - bench_contexts + 1"
max = 0

# Compact outline: the same cells, spares and six macros at 65% +/- 0.5% starting
# utilization in a 1.5:1 core of whole sites and rows, with the 10.08 um margin.
# At 64.5% the core is 3821 sites by 324 rows and the die 1854.24 x 1244.88 um
# (2,308,306 um2), so the bound holds across the band.
[[goal]]
figure = "die_area_um2"
max = 2310000
