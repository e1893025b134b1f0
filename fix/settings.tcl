# ------------------------------------------------------------------------------
# settings.tcl -- layout settings of the product's release 1.9
# ------------------------------------------------------------------------------
# Sourced by the block's setup after its own settings. Every other figure of
# the flow is the block's.

# Repair margins
# Sign-off's extraction puts each straight piece of the clock trunk's M6 and
# M7 wires in one resistor with its coupling at the far end, so the bank clock
# pins arrive up to 7 ps later than the flow reads them (runs r19 and r20).
# The macro inputs are padded to the 10 ps goal plus that gap and 2.5 ps for
# the wires that the padding adds.
set macro_hold_margin 22

# Clock tree
# Fuller leaves of up to 64 registers within 100 um take fewer leaf buffers,
# as on the low-power revision (run r20).
set clock_tree_options {-sink_clustering_size 64 -sink_clustering_max_diameter 100}

# Mean register arrivals
# The SoC balances its tree to release 1.4's mean arrivals, and a new tree
# moves them by up to 40 ps (runs r15, r19, r20). Each clock is trimmed to
# release 1.4's means at the tree on placement estimates, and the ECO stage
# sizes each trunk again on the routed wires to those means as the project's
# clock report reads them (clk_core 442.3 and 276.6 ps, clk_link 317.1 and
# 201.5 ps at SS and FF), moved by the offset between the flow's reading
# and the report's.
set clock_latency_targets {
    clk_core {SS 491.9 FF 313.1}
    clk_link {SS 356.6 FF 231.3}
}
set clock_routed_targets {
    clk_core {SS 452.5 FF 286.8}
    clk_link {SS 312.2 FF 197.9}
}
