# ------------------------------------------------------------------------------
# place.tcl -- global and detailed placement of the detector
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_floorplan
read_constraints
set_placement_wire_rc

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

run_hook scan_swap
global_connect

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------------------

run_hook scan_stitch

# ------------------------------------------------------------------------------
# Slew, load and fanout
# ------------------------------------------------------------------------------
# The swapped scan flops and the chains came in after the placer's own
# repairs, so their loads are repaired here.

estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Setup repair before the tree
# ------------------------------------------------------------------------------
# The margin keeps room for the skew and the variation that the tree adds.

set place_setup_margin 20
repair_timing -setup -setup_margin $place_setup_margin

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_place
save_stage 3_place
write_verilog $::build_dir/3_place.v
