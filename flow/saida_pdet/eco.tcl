# ------------------------------------------------------------------------------
# eco.tcl -- incremental repair of the routed design on extracted wires
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_route {SS FF}
set ::clock_tree_built 1
read_constraints
constrain_scan_inputs
guard_port_hold
read_spef $build_dir/5_route.spef

# ------------------------------------------------------------------------------
# Violations left after routing
# ------------------------------------------------------------------------------

# Hold is repaired when it is under its target, and up to the repair margin.
# Sign-off read a register path 2.9 ps under the flow (r15), where r11 had
# found 95% of the endpoints within 2 ps, so the target is 3 ps over the
# 10 ps that sign-off must read and the repair aims 2 ps higher again.

set eco_hold_target 13
setting eco_setup_margin 5
set eco_hold_margin  15

proc open_violations {} {
    set found {}
    foreach {label corner side target} [list setup SS max 0 hold SS min $::eco_hold_target hold FF min $::eco_hold_target] {
        set slack [sta::worst_slack -corner $corner -$side]
        if {$slack < $target} {
            lappend found [format "%s %.1f ps at %s" $label $slack $corner]
        }
    }

    free_test_controls
    set counts [list \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
    hold_test_controls
    foreach {label count} $counts {
        if {$count > 0} {
            lappend found "$count $label violations"
        }
    }
    return $found
}

set violations [open_violations]
set routed_trim [info exists clock_routed_targets]
if {[llength $violations] == 0 && !$routed_trim} {
    puts "eco: nothing to repair, the routed design passes unchanged"
    save_stage 5_eco
    report_closure 5_eco [dict create eco_cells 0 eco_nets 0]
    exit
}
puts "eco: [join $violations {, }]"

# ------------------------------------------------------------------------------
# Snapshot before the repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set cells_before [cell_states]
set nets_before  [net_pins]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only new and resized cells are legalized, all others stay locked where the
# router left them.

global_route -start_incremental
if {$routed_trim} {
    source [file join [file dirname [info script]] clock_trim_routed.tcl]
}
repair_design_with_test_controls
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
# A net is routed again if its pins changed or one of its cells moved or
# changed size.

set cells_after [cell_states]
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}

set nets_after [net_pins]
set rerouted 0
dict for {name pins} $nets_after {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$touched} {
        foreach pin $pins {
            if {[dict exists $changed_cells [lindex [split $pin /] 0]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [dict size $changed_cells] cells changed, $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_eco_antenna.rpt
check_placement -verbose -report_file_name $build_dir/reports/5_eco.placement
save_stage 5_eco

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
report_closure 5_eco [dict create \
    eco_cells      [dict size $changed_cells] \
    eco_nets       $rerouted \
    router_markers [count_markers $build_dir/reports/5_eco_drc.rpt]]
