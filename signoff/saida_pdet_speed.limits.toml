# ------------------------------------------------------------------------------
# saida_pdet_speed.limits.toml -- limits of the 1.2 GHz speed grade
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Held at twice the planned 50,000 placed cells, as a ceiling on the
# synthesized count, because synthesis settings alone move it by half. The
# placed count itself is tracked against 50,000 by the block's own figure.
cells = 100000

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup at SS (0.63 V, 100 C), hold at SS and FF. The reduced-stack extraction
# rules are given per corner in the block's own configuration.

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The speed grade runs clk_core at 1.2 GHz. Everything else is the product's.
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_link"
modes          = ["func"]
period_ns      = 1.600
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_link"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.050]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# South edge antenna lanes on clk_core. North edge link on clk_link: every
# input of the link takes the packet input's delay, every output the report
# output's.

[[timing.port]]
name     = ["ant*"]
modes    = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name      = ["pkt_*", "rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.720]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Power, routing and stack
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_64x256  = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sixteen 256x256 context banks and two 64x256 tables.
[[goal]]
figure = "macro_area_um2"
min    = 47800.0

# One bin of all eight antennas per cycle through a burst at eight combiner
# lanes. With fewer lanes a bin takes two cycles and the burst rate halves.
[[goal]]
figure = "burst_throughput_per_kcycle"
value  = "bench_bins_per_kcycle * bench_cycles_per_bin"
min    = 1000.0

# The product's outline, so that the speed grade takes the same slot of the
# SoC floorplan: 712.368 x 155.520 um.
[[goal]]
figure = "die_area_um2"
min    = 110780.0
max    = 110790.0
