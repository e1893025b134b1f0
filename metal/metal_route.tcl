# ------------------------------------------------------------------------------
# metal_route.tcl -- detailed route of the changed nets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] metal_setup.tcl]

open_metal_step $build_dir/metal_1_patch.odb

# The router keeps every sound wire and moves only neighbours that stand in
# the way of the changed nets.
detailed_route -output_drc $build_dir/reports/metal_2_route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/reports/metal_2_route_antenna.rpt]
write_db $build_dir/metal_2_route.odb
