# ------------------------------------------------------------------------------
# eco_route.tcl -- incremental routing of the nets that the ECO changed
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_setup.tcl]

open_eco_step eco_2_place
read_eco_constraints
guard_port_hold
set_placement_wire_rc

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# The layer adjustment is the routed flow's. Every changed net loses its
# wires and guides and is routed again, the others keep theirs.

set route_adjustment 0.25
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set changed [read_names $build_dir/eco_2_place.nets]
global_route -start_incremental
set rerouted [clear_routes $changed]
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_3_route_congestion.rpt
global_connect
puts "route: $rerouted nets routed again"

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# The copied logic comes as synthesis mapped it, far slower than the repaired
# base around it, so it is repaired here as the routed flow repairs its
# global routes, before the detailed router spends time on it.

estimate_parasitics -global_routing
write_figures $build_dir/reports/eco_3_global_route.figures [timing_figures]

set cells_before [cell_states]
set nets_before  [net_pins]

global_route -start_incremental
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    lassign [repair_round $eco_route_hold_margin] restored reverted
    puts "route: repair round $round put $restored base cells back, $reverted of them at their old size"
    if {$reverted == 0} break
}
release_kept_cells

set locked [lock_base_cells]
detailed_placement
unlock_cells $locked

set repaired [changed_nets $nets_before [net_pins] $cells_before]
set rerouted [clear_routes $repaired]
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_3_route_congestion_repair.rpt
global_connect
set changed [lsort -unique [concat $changed $repaired]]
puts "route: $rerouted nets routed again after the repair"

estimate_parasitics -global_routing
write_figures $build_dir/reports/eco_3_global_route_repair.figures [timing_figures]
report_checks -path_delay max -corner SS -group_path_count 10 -format end \
    > $build_dir/reports/eco_3_global_route.rpt
report_checks -path_delay max -corner SS -digits 1 >> $build_dir/reports/eco_3_global_route.rpt

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/eco_3_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/eco_3_route_antenna.rpt
save_eco_step eco_3_route
write_names $build_dir/eco_3_route.nets $changed

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_3_route.spef
read_spef $build_dir/eco_3_route.spef
report_closure eco_3_route [dict create \
    nets_rerouted  [llength $changed] \
    router_markers [count_markers $build_dir/reports/eco_3_route_drc.rpt]]
