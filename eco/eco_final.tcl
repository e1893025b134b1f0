# ------------------------------------------------------------------------------
# eco_final.tcl -- filler, checks and final views of the ECO
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_setup.tcl]

open_eco_step eco_4_repair
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

filler_placement $filler_cells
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

read_eco_constraints
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_closure 6_final [dict create router_markers $router_markers antenna_violations $antenna_violations]

# ------------------------------------------------------------------------------
# Changes against the base
# ------------------------------------------------------------------------------
# Cells are compared by name with the base without filler. A resized cell
# keeps its place, so a moved one counts apart.

set base [read_cell_states $base_cells]
set added   {}
set resized {}
set moved   {}
set final   {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} continue
    dict set final $name 1
    if {![dict exists $base $name]} {
        lappend added "$name $master"
        continue
    }
    lassign [dict get $base $name] base_master x y orient
    if {$base_master ne $master} {
        lappend resized "$name $base_master $master"
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved "$name $x $y $orient"
    }
}
set removed [lmap name [dict keys $base] { expr {[dict exists $final $name] ? [continue] : $name} }]
write_names $build_dir/reports/6_final_added.txt   $added
write_names $build_dir/reports/6_final_removed.txt $removed
write_names $build_dir/reports/6_final_resized.txt $resized
write_names $build_dir/reports/6_final_moved.txt   $moved

set rerouted [lsort -unique [concat [read_names $build_dir/eco_3_route.nets] [read_names $build_dir/eco_4_repair.nets]]]
set patch    [read_figures $build_dir/reports/eco_1_patch.figures]
set release  [read_figures $base_dir/reports/6_final.figures]
set routed   [read_figures $build_dir/reports/eco_3_route.figures]
set after    [read_figures $build_dir/reports/6_final.figures]

set figures [dict create \
    patch_cells        [dict get $patch patch_cells] \
    cells_added        [llength $added] \
    cells_removed      [llength $removed] \
    cells_resized      [llength $resized] \
    cells_moved        [llength $moved] \
    nets_rerouted      [llength $rerouted] \
    router_markers     $router_markers \
    antenna_violations $antenna_violations]
foreach key {setup_wns_ss setup_tns_ss hold_wns_ss hold_wns_ff} {
    dict set figures ${key}_release [dict get $release $key]
    dict set figures ${key}_routed  [dict get $routed $key]
    dict set figures ${key}_eco     [dict get $after $key]
}
write_figures $build_dir/reports/eco.figures $figures

# The views are written either way, so that a failed check can be looked at.
if {$router_markers > 0 || $antenna_violations > 0} {
    error "final: $router_markers router violations and $antenna_violations antenna violations are left"
}
