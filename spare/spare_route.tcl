# ------------------------------------------------------------------------------
# spare_route.tcl -- tie nets of the spare groups routed incrementally
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_setup.tcl]

open_spare_step $build_dir/spare_1_place.odb
set clock_tree_built 1
read_constraints
constrain_scan_inputs
set_placement_wire_rc

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# The tie nets are new and have neither wires nor guides, so the incremental
# route takes them up. Every other net keeps its guides and wires. The layer
# adjustment is the routed flow's.

set route_adjustment 0.25
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/spare_2_route_congestion.rpt
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/spare_2_route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/reports/spare_2_route_antenna.rpt]
write_db $build_dir/spare_2_route.odb

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/spare_2_route.spef
read_spef $build_dir/spare_2_route.spef
report_closure spare_2_route [dict create \
    router_markers     [count_markers $build_dir/reports/spare_2_route_drc.rpt] \
    antenna_violations $antenna_violations]
