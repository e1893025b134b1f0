# ------------------------------------------------------------------------------
# route.tcl -- global routing, repair on global routes and detailed routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 4_cts {SS FF}
set ::clock_tree_built 1
read_constraints
constrain_scan_inputs
guard_port_hold
set_placement_wire_rc

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# The reduction of 0.25 on every layer is the kit's own. Lower values let the
# router fill the mouths of the pin channels beyond what detailed routing can
# take, and longer detours then cost setup slack.

set route_adjustment 0.25

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt -verbose
check_antennas -report_file $build_dir/reports/5_route_antenna_global.rpt

estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -corner SS -max] [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# Only the nets that the repair and the legalization touch are routed again.
# The hold margin is the tree stage's. A wider one padded about 3,000 more D
# pins, and what extraction takes from it is restored by the ECO stage.

set route_setup_margin 5
set hold_margin        10

global_route -start_incremental
repair_design_with_test_controls
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
puts [format "after repair: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -corner SS -max] [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# The kit has no antenna rules, so the checks only confirm that.

detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_route_antenna.rpt

check_placement -verbose -report_file_name $build_dir/reports/5_route.placement
save_stage 5_route

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
# Extraction comes after the database is written, because it drops the
# router's patches from the design in memory.

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_closure 5_route [dict create \
    congestion_edges [count_markers $build_dir/reports/5_route_congestion_repair.rpt] \
    router_markers   [count_markers $build_dir/reports/5_route_drc.rpt]]
