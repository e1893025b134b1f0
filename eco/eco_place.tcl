# ------------------------------------------------------------------------------
# eco_place.tcl -- legal places for the new cells of the ECO
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_setup.tcl]

open_eco_step eco_1_patch
set block [ord::get_db_block]

set cells_before [cell_states]
set nets_before  [net_pins]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# The new cells stand at the centroids of their pins. Every cell of the base
# is locked, so only the new ones move. Copied cones pile up on a few
# centroids, which filled some 5 um squares to 100 % and left the router with
# shorts there, so the placer first spreads them from their centroids at the
# flow's density, and they are then legalized in the free sites nearby.

set locked [lock_base_cells]
global_placement -incremental -density $place_density
detailed_placement
unlock_cells $locked
check_placement -verbose -report_file_name $build_dir/reports/eco_2_place.placement

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

set base [read_cell_states $base_cells]
set moved_new  0
set moved_base 0
set largest    0
dict for {name state} [cell_states] {
    set before [dict get $cells_before $name]
    if {$before eq $state} continue
    if {[dict exists $base $name]} {
        incr moved_base
        puts "place: base cell $name moved"
        continue
    }
    incr moved_new
    set distance [expr {abs([lindex $state 1] - [lindex $before 1]) + abs([lindex $state 2] - [lindex $before 2])}]
    set largest [expr {max($largest, $distance)}]
}
if {$moved_base > 0} {
    error "place: $moved_base cells of the base moved"
}

set changed [lsort -unique [concat [read_names $build_dir/eco_1_patch.nets] \
    [changed_nets $nets_before [net_pins] $cells_before]]]
write_names $build_dir/eco_2_place.nets $changed
write_figures $build_dir/reports/eco_2_place.figures [dict create \
    new_cells_moved     $moved_new \
    largest_move_um     [format %.2f [um $largest]] \
    base_cells_moved    $moved_base \
    nets_changed        [llength $changed]]

save_eco_step eco_2_place
