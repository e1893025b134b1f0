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

# rpt_ready reaches the report stage's valid flop through one gate, because a
# registered ready could not stop a report in the cycle in which it is taken.
# A buffer at the pin stands in for the port register.
# Timing repair removes buffers it finds no use for, so this one is kept.
insert_buffer -net rpt_ready -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name rpt_ready_buffer -net_name rpt_ready_buffered
set_dont_touch [get_cells rpt_ready_buffer*]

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
repair_design_with_test_controls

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

# ------------------------------------------------------------------------------
# Legality and supplies
# ------------------------------------------------------------------------------
# The stage fails on an illegal cell or macro and on a supply pin that no net
# reaches, so that continuous integration stops at the first such layout.

check_placement -verbose
set die [[ord::get_db_block] getDieArea]
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || ![$inst isFixed]} {
            error "macro [$inst getName] lies outside the die or is not fixed"
        }
    }
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are on no net"
}

report_stage 3_place
save_stage 3_place
write_verilog $::build_dir/3_place.v
