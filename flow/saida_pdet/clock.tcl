# ------------------------------------------------------------------------------
# clock.tcl -- clock trees and timing repair at both corners
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_place {SS FF}
read_constraints
set_placement_wire_rc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock distribution
# ------------------------------------------------------------------------------
# Both clocks enter at the west edge. Each runs as a trunk of large LVT
# buffers along the middle of the band under the banks to a hub at the center
# column, and from there as a spine to the west and to the east, so that the
# far ends of the strip see equal trunk delay. Registers and clock gates are
# grouped into branches, taps and leaves by position, and the SRAM clocks hang
# on the taps behind their clock gates like any register. Branches near the
# hub are then padded to the latency of those at the ends of the spine.

source $block_dir/clock_trunk.tcl

set trunk_buffer   BUFx24_ASAP7_75t_L
set tap_buffer     BUFx16f_ASAP7_75t_L
set leaf_buffer    BUFx12_ASAP7_75t_L
set pad_buffer     BUFx4_ASAP7_75t_L
set gate_cell       ICGx5_ASAP7_75t_L
set small_gate_cell ICGx2_ASAP7_75t_L
set trunk_spacing  100.0
set branch_size    400
set branch_span    100.0
set tap_size       96
set tap_span       40.0
set leaf_size      32
set leaf_span      20.0
set pad_delay      15.0

set trunk_core  [$block getCoreArea]
set trunk_cells {}
set trunk_pad_count 0

# Hub between the two tables, spine in the middle of the band under the banks
set bank_bottom [$trunk_core yMax]
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
    } elseif {$master eq $table_master} {
        lappend tables [$inst getBBox]
    }
}
if {[llength $tables] != 2} {
    error "clock trunk: [llength $tables] tables of $table_master, expected 2"
}
set tables [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $tables]
set hub_x   [expr {([[lindex $tables 0] xMax] + [[lindex $tables 1] xMin]) / 2}]
set spine_y [expr {([$trunk_core yMin] + $bank_bottom) / 2}]

foreach clock {clk_core clk_link} {
    build_clock_distribution $clock $hub_x $spine_y
}
detailed_placement
global_connect

set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    foreach clock {clk_core clk_link} {
        balance_clock $clock
    }
    detailed_placement
    global_connect
}
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

run_hook scan_reorder

# ------------------------------------------------------------------------------
# Propagated clocks and port budgets
# ------------------------------------------------------------------------------
# The SDC reads the mean register arrival once the tree is built.

set ::clock_tree_built 1
read_constraints
constrain_scan_inputs
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The hold margin covers the change from estimated to extracted clock wires,
# and routing repairs hold again on its global routes. Sign-off reads hold a
# few ps better than the flow. Since the chains follow the leaves, most scan
# paths from QN to SI meet it without padding.

set cts_setup_margin 10
set hold_margin      10

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_connect
check_placement -verbose -report_file_name $build_dir/reports/4_cts.placement

estimate_parasitics -placement
report_closure 4_cts
save_stage 4_cts
