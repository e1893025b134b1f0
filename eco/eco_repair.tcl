# ------------------------------------------------------------------------------
# eco_repair.tcl -- timing repair of the changed paths on extracted wires
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_setup.tcl]

open_eco_step eco_3_route
read_eco_constraints
guard_port_hold
read_spef $build_dir/eco_3_route.spef
set block [ord::get_db_block]

set before [timing_figures]
puts "repair: before [join [lmap {key value} $before { string cat $key " " $value }] {, }]"

set cells_before [cell_states]
set nets_before  [net_pins]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    lassign [repair_round $eco_hold_margin] restored reverted
    puts "repair: round $round put $restored base cells back, $reverted of them at their old size"
    if {$reverted == 0} break
}
release_kept_cells

set locked [lock_base_cells]
detailed_placement
unlock_cells $locked

set changed [changed_nets $nets_before [net_pins] $cells_before]
set rerouted [clear_routes $changed]
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_4_repair_congestion.rpt
global_connect
puts "repair: $rerouted nets routed again"

estimate_parasitics -global_routing
write_figures $build_dir/reports/eco_4_global_route.figures [timing_figures]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/eco_4_repair_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/eco_4_repair_antenna.rpt
check_placement -verbose -report_file_name $build_dir/reports/eco_4_repair.placement
save_eco_step eco_4_repair
write_names $build_dir/eco_4_repair.nets $changed

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_4_repair.spef
read_spef $build_dir/eco_4_repair.spef
report_closure eco_4_repair [dict create \
    nets_rerouted  $rerouted \
    router_markers [count_markers $build_dir/reports/eco_4_repair_drc.rpt]]
