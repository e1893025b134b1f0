# ------------------------------------------------------------------------------
# settings.tcl -- layout settings of the 1.1 GHz low-power revision
# ------------------------------------------------------------------------------
# Sourced by the block's setup after its own settings. Every other figure of
# the flow is the product's.

# Repair margins
# Sign-off's extraction puts each straight piece of the clock trunk's M6 and
# M7 wires in one resistor with its coupling at the far end, so the bank clock
# pins arrive up to 7 ps later than the flow reads them, and the flow read
# hold at the SRAM inputs up to 9.5 ps too high at FF on the first layout of
# the revision (run r20). No extraction setting of the flow removes that, so
# the macro inputs are padded to the 10 ps goal plus that gap and 2.5 ps for
# the wires that the padding adds.
set macro_hold_margin 22

# Clock tree
# Fuller leaves of up to 64 registers within 100 um take fewer leaf buffers,
# and bring clk_link's registers 9 ps sooner at SS on the revision's
# placement, where its tree came out 19 ps later than release 1.4's (run r20).
set clock_tree_options {-sink_clustering_size 64 -sink_clustering_max_diameter 100}

# Mean register arrivals
# The SoC balances its tree to release 1.4's mean arrivals, and the revision's
# own tree reached clk_core 38 ps sooner and clk_link 15 ps later at SS (run
# r20). Each clock is trimmed to release 1.4's means at the tree, on
# placement estimates (lp/clock_means.tcl on the release 1.4 base's 4_cts
# stage).
set clock_latency_targets {
    clk_core {SS 491.9 FF 313.1}
    clk_link {SS 356.6 FF 231.3}
}

# The placement estimates put clk_link 8 ps early after the trim above, but
# its extracted mean came out 15 ps late, because the trunk's routes and
# larger buffers are slower on the routed wires than the estimates read them
# (run r20). The ECO stage sizes each clock's trunk again on the routed and
# extracted wires, to release 1.4's means from the project's clock report.
# The flow reads clk_core 10.2 ps later and clk_link 4.9 and 3.6 ps sooner
# than the clock report at SS and FF (run r21, attempt 1), so each target is
# release 1.4's mean (clk_core 442.3 and 276.6 ps, clk_link 317.1 and
# 201.5 ps) moved by that offset.
set clock_routed_targets {
    clk_core {SS 452.5 FF 286.8}
    clk_link {SS 312.2 FF 197.9}
}
