# ------------------------------------------------------------------------------
# metal_final.tcl -- checks and final views of the fixed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] metal_setup.tcl]

open_metal_step $build_dir/metal_2_route.odb
global_connect
check_placement -verbose -report_file_name $build_dir/reports/6_final.placement
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Routing check
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $build_dir/reports/6_final_drc.rpt
set antenna_violations [check_antennas -report_file $build_dir/reports/6_final_antenna.rpt]
set router_markers     [count_markers $build_dir/reports/6_final_drc.rpt]

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

save_stage 6_final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/6_final.v

set clock_tree_built 1
read_constraints
constrain_scan_inputs
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_closure 6_final [dict create router_markers $router_markers antenna_violations $antenna_violations]

# The views are written either way, so that a failed check can be looked at.
if {$router_markers > 0 || $antenna_violations > 0} {
    error "final: $router_markers router violations and $antenna_violations antenna violations are left"
}

# The layout tool reads setup at SS about 9 ps worse than sign-off, so the
# stage holds its own reading to that of release 1.3 less the loss allowed.
set release [read_figures $base_dir/reports/6_final.figures]
set figures [read_figures $build_dir/reports/6_final.figures]
set setup_floor [expr {[dict get $release setup_wns_ss] - $metal_setup_loss}]
if {[dict get $figures setup_wns_ss] < $setup_floor || [dict get $figures hold_wns_ff] < $metal_hold_floor} {
    error "final: setup [dict get $figures setup_wns_ss] ps at SS or hold [dict get $figures hold_wns_ff] ps at FF below $setup_floor and $metal_hold_floor ps"
}
