# ------------------------------------------------------------------------------
# floorplan.tcl -- outline, macros, rows, taps, pins and grid
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_views SS
read_verilog $build_dir/1_synth.v
link_design $design_top
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

set banks {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $bank_master} {
        set index ""
        dict for {bank pattern} $bank_instances {
            if {[string match $pattern $name]} {
                set index $bank
            }
        }
        if {$index eq ""} {
            error "bank $name matches no entry of bank_instances"
        }
        dict set banks $index $inst
    } elseif {$master eq $table_master} {
        if {[string match $west_table $name]} {
            dict set tables west $inst
        } elseif {[string match $east_table $name]} {
            dict set tables east $inst
        } else {
            error "$table_master $name is neither the stream table nor the report buffer"
        }
    }
}
if {[lsort -integer [dict keys $banks]] ne [lsort -integer $bank_order]} {
    error "banks found: [lsort -integer [dict keys $banks]], expected [lsort -integer $bank_order]"
}
if {[lsort [dict keys $tables]] ne {east west}} {
    error "tables found: [dict keys $tables]"
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set bank_width   [um [[[dict get $banks 0] getMaster] getWidth]]
set bank_height  [um [[[dict get $banks 0] getMaster] getHeight]]
set table_width  [um [[[dict get $tables west] getMaster] getWidth]]
set table_height [um [[[dict get $tables west] getMaster] getHeight]]

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------
# Half the banks stand on each side of the center column, in pairs that face
# a pin channel. Pairs meet back to back, one halo apart.

# The core height is a whole number of 8-row groups (2.16 um), so that the
# top core edge, where the banks stand, lies on the 48 nm grid of their M4
# pins.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_group  [expr {8 * [um [$site getHeight]]}]

set bank_count     [llength $bank_order]
set banks_per_half [expr {$bank_count / 2}]
set pair_count     [expr {$bank_count / 2}]
set row_needed     [expr {$bank_count * $bank_width + $pair_count * $pin_channel
                          + ($pair_count - 2) * $macro_halo + $center_column}]

if {$core_width eq ""} {
    set core_width [expr {ceil($row_needed / $site_width) * $site_width}]
}
if {$row_needed > $core_width + 1e-6} {
    error [format "bank row needs %.2f um, core is %.2f um wide" $row_needed $core_width]
}

if {$core_height eq ""} {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {ceil($core_area / $core_width / $row_group) * $row_group}]
}
if {$core_height <= $bank_height + 2 * $macro_halo} {
    error [format "core height %.2f um leaves no rows under the banks" $core_height]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

puts [format "cell area         %10.1f um2" $cell_area]
puts [format "macro area        %10.1f um2" $macro_area]
puts [format "bank row          %10.2f um" $row_needed]
puts [format "core              %10.2f x %.2f um, aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "utilization       %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $track_script
apply_platform_settings

# ------------------------------------------------------------------------------
# Bank row
# ------------------------------------------------------------------------------
# The fakeram pins lie on the west edge in R0, so the west bank of each pair
# is mirrored (MY). Any width beyond the row's need goes to the center column.

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set column_width [expr {$center_column + $core_width - $row_needed}]
set bank_y [expr {$core_y1 - $bank_height}]
set x $core_x0
set slot 0
foreach index $bank_order {
    set inst [dict get $banks $index]
    if {$slot % 2 == 0} {
        place_fixed $inst [snap $x $core_x0 $site_width] $bank_y MY
        set x [expr {$x + $bank_width + $pin_channel}]
    } else {
        place_fixed $inst [snap $x $core_x0 $site_width] $bank_y R0
        set x [expr {$x + $bank_width}]
        if {$slot == $banks_per_half - 1} {
            set column_x0 $x
            set x [expr {$x + $column_width}]
            set column_x1 $x
        } else {
            set x [expr {$x + $macro_halo}]
        }
    }
    incr slot
}

# ------------------------------------------------------------------------------
# Center column
# ------------------------------------------------------------------------------

set table_y [expr {$core_y1 - $link_band - $table_height}]
place_fixed [dict get $tables west] [snap [expr {$column_x0 + $macro_halo}] $core_x0 $site_width] $table_y MY
place_fixed [dict get $tables east] \
    [snap [expr {$column_x1 - $macro_halo - $table_width}] $core_x0 $site_width] $table_y R0

puts [format "center column     %10.2f um, tables %.2f um apart" $column_width \
    [expr {$column_width - 2 * ($macro_halo + $table_width)}]]

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# The tap step cuts the rows around the macros and ends every row piece with
# a tap cell on both sides, which also covers the short rows of the pin
# channels. A piece left without a tap gets one in its middle.

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width  [$tap_master getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [$box xMin]
    }
}
set added_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach tap_x [dict get $taps_by_row [$box yMin]] {
            if {$tap_x >= [$box xMin] && $tap_x + $tap_width <= [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {$has_tap} continue
    set site_dbu [[$row getSite] getWidth]
    set middle [expr {([$box xMin] + [$box xMax] - $tap_width) / 2}]
    set middle [expr {[$box xMin] + ($middle - [$box xMin]) / $site_dbu * $site_dbu}]
    set tap [odb::dbInst_create $block $tap_master TAP_ROW_$added_taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $middle [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added_taps
}
puts "added taps        $added_taps"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $block_dir/pdn.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Pins go on free tracks of their layer, clear of the grid's straps on it.

proc track_positions {layer_name direction low high} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set positions {}
    if {$direction eq "x"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    foreach track $tracks {
        set track [um $track]
        if {$track >= $low && $track <= $high} { lappend positions $track }
    }
    return $positions
}

proc clear_of_straps {positions layer_name} {
    set spans [strap_spans $layer_name]
    set span 0
    set free {}
    foreach position $positions {
        while {$span < [llength $spans] && [lindex $spans $span+1] + 0.1 <= $position} {
            incr span 2
        }
        if {$span < [llength $spans] && $position > [lindex $spans $span] - 0.1} continue
        lappend free $position
    }
    return $free
}

proc spread_pins {pins layer_name edge low high} {
    set direction [expr {$edge in {bottom top} ? "x" : "y"}]
    set free [clear_of_straps [track_positions $layer_name $direction $low $high] $layer_name]
    set count [llength $pins]
    if {[llength $free] < $count} {
        error "$count pins need more than the [llength $free] free tracks from $low to $high um"
    }
    set step [expr {double([llength $free]) / $count}]
    set first [expr {int($step / 2)}]
    foreach pin $pins number [lsearch -all $pins *] {
        set position [lindex $free [expr {$first + int($number * $step)}]]
        switch $edge {
            bottom { set location [list $position 0] }
            top    { set location [list $position $::die_y1] }
            left   { set location [list 0 $position] }
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -force_to_die_boundary
    }
}

# Ports by name, bits in order (ant0_bin[0] .. ant0_bin[19], ant0_tag[0] ..)
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Antenna lanes, south edge, lane 0 at the west
set placed {}
set lane_pitch [expr {$die_x1 / $lane_count}]
set lane_margin [expr {$lane_pitch * (1 - $lane_pin_span) / 2}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set pins [port_names ant${lane}_*]
    spread_pins $pins $south_layer bottom \
        [expr {$lane * $lane_pitch + $lane_margin}] [expr {($lane + 1) * $lane_pitch - $lane_margin}]
    lappend placed {*}$pins
}

# Link, north edge over the center column, packets west and reports east
set pins [concat [port_names pkt_*] [port_names rpt_*]]
spread_pins $pins $north_layer top [expr {$column_x0 + 2}] [expr {$column_x1 - 2}]
lappend placed {*}$pins

# Clocks, resets and scan, west edge. They stand in the middle of the part of
# the edge below the bank row, since the banks close M1 to M4 above it.
set pins {}
foreach name [port_names *] {
    if {$name ni $placed} { lappend pins $name }
}
set west_middle [expr {($core_y0 + $bank_y) / 2}]
set west_span [expr {[llength $pins] * $west_pin_pitch / 2}]
spread_pins $pins $west_layer left \
    [expr {$west_middle - $west_span}] [expr {$west_middle + $west_span}]

save_stage 2_floorplan
