# ------------------------------------------------------------------------------
# spare_place.tcl -- spare groups placed in the filler of release 1.2
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_setup.tcl]

open_spare_step $base_dir/6_final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# A site is free where filler stands on it. Rows give the site grid and the
# orientation, the filler gives the runs of free sites between cells, taps,
# macro halos and blockages, none of which hold filler.

set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [dict create x $x site [[$row getSite] getWidth] orient [$row getOrient] \
        height [[$row getSite] getHeight]]
}

set fillers {}
set base_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $filler_cells} {
        incr base_cells
        continue
    }
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

# Free runs of each row: abutting filler merged
set free {}
dict for {y cells} $fillers {
    set runs {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell left right
        if {[llength $runs] > 0 && [lindex $runs end] == $left} {
            lset runs end $right
        } else {
            lappend runs $left $right
        }
    }
    dict set free $y $runs
}
puts "place: [dict size $rows] rows, [dict size $free] with filler"

# ------------------------------------------------------------------------------
# Places for the members
# ------------------------------------------------------------------------------
# Each member takes the free span nearest to its group's center, measured
# from its own center. The span then leaves the row's free runs, and the
# filler under it is taken out.

proc window_runs {center_x center_y} {
    set window [dbu $::search_window]
    set local {}
    dict for {y runs} $::free {
        set middle [expr {$y + [dict get $::rows $y height] / 2}]
        if {abs($middle - $center_y) > $window} continue
        set near {}
        foreach {left right} $runs {
            if {$right < $center_x - $window || $left > $center_x + $window} continue
            lappend near $left $right
        }
        dict set local $y $near
    }
    return $local
}

proc best_place {local center_x center_y width} {
    set best {}
    dict for {y runs} $local {
        set row    [dict get $::rows $y]
        set middle [expr {$y + [dict get $row height] / 2}]
        set origin [dict get $row x]
        set site   [dict get $row site]
        foreach {left right} $runs {
            if {$right - $left < $width} continue
            set first [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
            set last  [expr {$origin + (($right - $width - $origin) / $site) * $site}]
            if {$last < $first} continue
            set x [expr {$origin + round(($center_x - $width / 2.0 - $origin) / $site) * $site}]
            set x [expr {min(max($x, $first), $last)}]
            set distance [expr {hypot($x + $width / 2.0 - $center_x, $middle - $center_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

proc cut_runs {runs left right} {
    set kept {}
    foreach {run_left run_right} $runs {
        if {$run_right <= $left || $run_left >= $right} {
            lappend kept $run_left $run_right
            continue
        }
        if {$run_left < $left} {
            lappend kept $run_left $left
        }
        if {$run_right > $right} {
            lappend kept $right $run_right
        }
    }
    return $kept
}

proc take_span {y left right} {
    dict set ::free $y [cut_runs [dict get $::free $y] $left $right]

    set taken {}
    set kept {}
    foreach cell [dict get $::fillers $y] {
        lassign $cell cell_left cell_right name
        if {$cell_right <= $left || $cell_left >= $right} {
            lappend kept $cell
        } else {
            lappend taken $name
        }
    }
    dict set ::fillers $y $kept
    return $taken
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set groups {}
foreach line [read_names $plan_file] {
    if {[string match #* $line]} continue
    lassign $line group x y
    lappend groups $group [dbu $x] [dbu $y]
}

set removed_fillers {}
set placed {}
foreach {group center_x center_y} $groups {
    set local [window_runs $center_x $center_y]
    foreach {role master_name tie} $spare_roles {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "place: no cell $master_name in the libraries"
        }
        set width [$master getWidth]
        set place [best_place $local $center_x $center_y $width]
        if {$place eq {}} {
            error "place: no free span of [um $width] um for [spare_name $group $role] near ([um $center_x], [um $center_y])"
        }
        lassign $place distance x y
        dict set local $y [cut_runs [dict get $local $y] $x [expr {$x + $width}]]

        foreach name [take_span $y $x [expr {$x + $width}]] {
            set filler [$block findInst $name]
            lappend removed_fillers "$name [[$filler getMaster] getName] [um [[$filler getBBox] xMin]] [um $y]"
            odb::dbInst_destroy $filler
        }

        set inst [odb::dbInst_create $block $master [spare_name $group $role]]
        $inst setOrient [dict get $rows $y orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
}
puts "place: [llength $placed] spare cells in [expr {[llength $groups] / 3}] groups, [llength $removed_fillers] filler cells taken out"

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# Every input of a member goes to its group's low or high tie. Outputs stay
# unconnected.

foreach {group center_x center_y} $groups {
    foreach tie {tielo tiehi} {
        set net [odb::dbNet_create $block [spare_name $group ${tie}_net]]
        $net setSigType SIGNAL
        set tie_inst [$block findInst [spare_name $group $tie]]
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                $iterm connect $net
            }
        }
        dict set tie_nets $group $tie $net
    }
    foreach {role master_name tie} $spare_roles {
        if {$tie eq {}} continue
        set inst [$block findInst [spare_name $group $role]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                $iterm connect [dict get $tie_nets $group $tie]
            }
        }
    }
}
foreach inst $placed {
    $inst setDoNotTouch 1
}
foreach net [spare_nets] {
    $net setDoNotTouch 1
}
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Every cell of the release is locked, so that only the spares could move.
# They stand on free sites of the grid already, and none is expected to.

set status {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} continue
    lappend status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set before [lmap inst $placed { $inst getLocation }]
detailed_placement
foreach {inst old} $status {
    $inst setPlacementStatus $old
}
set moved 0
foreach inst $placed location $before {
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
check_placement -verbose -report_file_name $build_dir/reports/spare_1_place.placement

# ------------------------------------------------------------------------------
# Group spread
# ------------------------------------------------------------------------------
# The group center is the mean of its members' centers.

set spread 0.0
set units [$block getDbUnitsPerMicron]
foreach {group center_x center_y} $groups {
    set points {}
    foreach {role master_name tie} $spare_roles {
        set box [[$block findInst [spare_name $group $role]] getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap {x y} $points { set x }]] / ([llength $points] / 2)}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap {x y} $points { set y }]] / ([llength $points] / 2)}]
    foreach {x y} $points {
        set spread [expr {max($spread, hypot($x - $mean_x, $y - $mean_y) / $units)}]
    }
}
if {$spread > $group_radius} {
    error "place: a member stands [format %.2f $spread] um from its group's center, over $group_radius um"
}

write_db $build_dir/spare_1_place.odb
write_names $build_dir/reports/spare_1_removed_fillers.txt $removed_fillers
write_figures $build_dir/reports/spare_1_place.figures [dict create \
    base_cells       $base_cells \
    groups           [expr {[llength $groups] / 3}] \
    spare_cells      [llength $placed] \
    fillers_removed  [llength $removed_fillers] \
    spares_moved     $moved \
    group_spread_um  [format %.2f $spread]]
if {$moved > 0} {
    error "place: legalization moved $moved spare cells"
}
