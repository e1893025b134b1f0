# ------------------------------------------------------------------------------
# eco_setup.tcl -- settings and shared steps of the layout ECO
# ------------------------------------------------------------------------------
# Sourced by every step of the ECO. Needs env(FLOW_BUILD) for the ECO's own
# folder, env(ECO_BASE) for the release 1.1 build folder and env(ECO_PATCH).

source [file join [file dirname [info script]] .. flow saida_pdet setup.tcl]

set base_dir   $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set chain_file $build_dir/scan_chains.txt
set base_cells $build_dir/eco_0_base.cells
file mkdir $build_dir/reports

# Filler as the final stage places it
set filler_cells {}
foreach flavor $threshold_flavors {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${master}_ASAP7_75t_$flavor
    }
}

# Margins of the timing repair. Setup aims 5 ps over the 17.3 ps that the ECO
# must keep at SS. Hold takes the margins of the routed flow: 10 ps on global
# routes and 15 ps on extracted wires.
set eco_setup_margin      22
set eco_route_hold_margin 10
set eco_hold_margin       15
set eco_repair_rounds     3

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

proc open_eco_step {name} {
    read_views {SS FF}
    read_db $::build_dir/$name.odb
    apply_platform_settings
}

proc save_eco_step {name} {
    write_db $::build_dir/$name.odb
}

proc read_eco_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    constrain_scan_inputs
}

proc write_names {path names} {
    set channel [open $path w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

proc read_names {path} {
    set channel [open $path r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# ------------------------------------------------------------------------------
# Cells of the release 1.1 database
# ------------------------------------------------------------------------------
# The patch step lists every cell of the base without filler: name, master,
# location and orientation. Later steps lock the cells that still stand there
# and count the changes against it.

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc write_cell_states {path} {
    set channel [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $channel [list [$inst getName] {*}[cell_state $inst]]
    }
    close $channel
}

proc read_cell_states {path} {
    set states {}
    foreach line [read_names $path] {
        dict set states [lindex $line 0] [lrange $line 1 end]
    }
    return $states
}

# Cells of the base that stand where they stood are locked, resized ones
# too, and their old status is returned for unlock_cells.
proc lock_base_cells {} {
    set base [read_cell_states $::base_cells]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]} continue
        if {[lrange [dict get $base $name] 1 end] ne [lrange [cell_state $inst] 1 end]} continue
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
}

# ------------------------------------------------------------------------------
# Nets and their pins
# ------------------------------------------------------------------------------

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Nets that are new, whose pins changed, or that reach a cell which changed
# or moved between two snapshots
proc changed_nets {nets_before nets_after cells_before} {
    set block [ord::get_db_block]
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
            dict set changed_cells $name 1
        }
    }
    set changed {}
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
        if {$touched} {
            lappend changed $name
        }
    }
    return $changed
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# The global router takes the changed nets up again only when they have
# neither wires nor guides, because the edits may come from an earlier
# session than the one that routes them.
proc clear_routes {names} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net clearGuides
        incr cleared
    }
    return $cleared
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc read_figures {path} {
    set figures {}
    foreach line [read_names $path] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    return $figures
}

proc write_figures {path figures} {
    set channel [open $path w]
    dict for {key value} $figures {
        puts $channel [format "%-20s %s" $key $value]
        puts [format "%-20s %s" $key $value]
    }
    close $channel
}

proc timing_figures {} {
    return [dict create \
        setup_wns_ss [format %.1f [sta::worst_slack -corner SS -max]] \
        setup_tns_ss [format %.1f [sta::total_negative_slack -corner SS -max]] \
        hold_wns_ss  [format %.1f [sta::worst_slack -corner SS -min]] \
        hold_wns_ff  [format %.1f [sta::worst_slack -corner FF -min]]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The base met both margins, so only paths through the patch fall under them.
# A round repairs the new cells first, with the base locked, so that they may
# move, grow and be rebuilt. Base cells are then sized alone, and are neither
# removed nor rebuilt. Sizing moves neighbors aside where a cell grows, so
# after the round every base cell goes back to its place, and a grown cell
# that then overlaps another takes its old size in its new threshold flavor
# and is kept from later rounds.

set kept_cells {}

proc restore_base_places {} {
    set block [ord::get_db_block]
    set base  [read_cell_states $::base_cells]
    set restored 0
    set resized  {}
    set rows     {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]} continue
        lassign [dict get $base $name] master x y orient
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setLocation $x $y
            $inst setOrient $orient
            incr restored
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $inst
        }
        if {![[$inst getMaster] isBlock]} {
            dict lappend rows $y $inst
        }
    }

    set reverted 0
    foreach inst $resized {
        set box [$inst getBBox]
        set fits [expr {[$box xMax] <= [[$block getCoreArea] xMax]}]
        foreach other [dict get $rows [$box yMin]] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
                set fits 0
                break
            }
        }
        if {$fits} continue
        set base_master [lindex [dict get $base [$inst getName]] 0]
        regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor
        regsub {_ASAP7_75t_(L|R|SL)$} $base_master _ASAP7_75t_$flavor same_size
        $inst swapMaster [[ord::get_db] findMaster $same_size]
        $inst setDoNotTouch 1
        lappend ::kept_cells $inst
        incr reverted
    }
    return [list $restored $reverted]
}

# Settings and options of the layout tool for the repair come from the tool
# settings.
set sizing_options {}
if {[info exists ::env(ECO_SIZING_OPTIONS)]} {
    set sizing_options $::env(ECO_SIZING_OPTIONS)
}

proc repair_round {hold_margin} {
    if {[info exists ::env(ECO_REPAIR_SETTINGS)]} {
        source $::env(ECO_REPAIR_SETTINGS)
    }
    set locked [lock_base_cells]
    repair_design_with_test_controls
    repair_timing -setup -setup_margin $::eco_setup_margin
    unlock_cells $locked
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffer_removal {*}$::sizing_options
    repair_hold $hold_margin
    return [restore_base_places]
}

proc release_kept_cells {} {
    foreach inst $::kept_cells {
        $inst setDoNotTouch 0
    }
    set ::kept_cells {}
}
