# ------------------------------------------------------------------------------
# clock_means.tcl -- mean register arrivals of a stage on placement estimates
# ------------------------------------------------------------------------------
# MEANS_STAGE names the stage database in FLOW_BUILD. The figures are those
# that the clock trim aims at.

source [file join flow saida_pdet setup.tcl]

open_stage $::env(MEANS_STAGE) {SS FF}
set ::clock_tree_built 1
read_constraints
set_placement_wire_rc
estimate_parasitics -placement

foreach clock {clk_core clk_link} {
    foreach corner {SS FF} {
        puts [format "FIGURE clock_mean_estimate_%s_%s_ps %.1f" $clock $corner [mean_latency $clock $corner]]
    }
}
