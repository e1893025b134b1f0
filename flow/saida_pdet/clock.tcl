# ------------------------------------------------------------------------------
# clock.tcl -- clock trees and timing repair at both corners
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_place {SS FF}
read_constraints
set_placement_wire_rc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# clk_core enters at the west edge and crosses the whole strip, so the trunk
# takes the largest LVT buffers. The SRAM clocks hang behind their clock gates
# on the register tree and are balanced with it. The skew bound stops the
# builder from spending skew on the data paths, which would move the port
# registers away from the mean arrival.

set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {
    BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx8_ASAP7_75t_L  BUFx6f_ASAP7_75t_L  BUFx4_ASAP7_75t_L
}
set clock_max_skew 30
setting clock_tree_options {}

source $block_dir/clock_gates.tcl
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    {*}$clock_tree_options

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

run_hook scan_reorder

# A configuration in the product's slot may trim each clock's common path to
# the product's mean arrival (clock_latency_targets)
if {[info exists clock_latency_targets]} {
    source $block_dir/clock_trim.tcl
}

# ------------------------------------------------------------------------------
# Propagated clocks and port budgets
# ------------------------------------------------------------------------------
# The SDC reads the mean register arrival once the tree is built.

set ::clock_tree_built 1
read_constraints
constrain_scan_inputs
guard_port_hold
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The hold margin covers the change from estimated to extracted clock wires,
# and routing repairs hold again on its global routes. Sign-off reads port
# hold up to 8 ps worse than the flow, which the port guard covers (r11).
# Since the chains follow the leaves, most scan paths from QN to SI meet the
# margin without padding.

set cts_setup_margin 10
set hold_margin      10

repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $hold_margin

detailed_placement
global_connect
check_placement -verbose -report_file_name $build_dir/reports/4_cts.placement

estimate_parasitics -placement
report_closure 4_cts
save_stage 4_cts
