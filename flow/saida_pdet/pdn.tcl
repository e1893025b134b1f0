# ------------------------------------------------------------------------------
# pdn.tcl -- power grid from M1 rails to M7 supply pins
# ------------------------------------------------------------------------------
# Sourced by floorplan.tcl once the macros and taps stand.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap pitches from the track shares
# ------------------------------------------------------------------------------
# A strap centered on a track blocks every track whose minimum wire would
# come within the wide-metal spacing of it. The pitch of a VDD and VSS pair
# is the least whole number of tracks at which the pair's blocked tracks stay
# within the share that the grid is given on the layer.

set wide_spacing 0.072

proc track_pitch {layer_name} {
    return [um [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
}

proc blocked_tracks {layer_name width} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set reach [expr {$width / 2 + $::wide_spacing + [um [$layer getWidth]] / 2}]
    return [expr {2 * int(floor($reach / [track_pitch $layer_name] - 1e-6)) + 1}]
}

proc strap_pitch {layer_name width share} {
    set tracks [expr {int(ceil(2 * [blocked_tracks $layer_name $width] / $share))}]
    return [expr {$tracks * [track_pitch $layer_name]}]
}

# Offset from the core edge that puts a strap's center on a track
proc on_track {layer_name offset} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set core [[ord::get_db_block] getCoreArea]
    if {[$layer getDirection] eq "VERTICAL"} {
        set origin [$core xMin]
        set tracks [$grid getGridX]
    } else {
        set origin [$core yMin]
        set tracks [$grid getGridY]
    }
    set target [expr {$origin + [dbu $offset]}]
    foreach track $tracks {
        if {$track >= $target} { return [um [expr {$track - $origin}]] }
    }
}

set m6_pitch [strap_pitch M6 $m6_strap_width $m6_track_share]
set m7_pitch [strap_pitch M7 $m7_strap_width $m7_track_share]
set m6_offset [on_track M6 [expr {$m6_pitch / 4}]]
set m7_offset [on_track M7 [expr {$m7_pitch / 4}]]

# The M5 straps also cross the macros. Their pitch, within a tenth of the
# set one, and their offset keep the straps as far as they can from the
# macros' side edges. A strap on a pin edge would cover the M5 tracks by
# which the router reaches the M4 pins, and one on a back edge loses its
# vias to the macro's obstruction.
set m5_spacing $wide_spacing
set macro_edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_edges [um [$box xMin]] [um [$box xMax]]
}
set core_x0 [um [[[ord::get_db_block] getCoreArea] xMin]]
set m5_track [track_pitch M5]
set first_track [on_track M5 0.0]
set strap_set [expr {2 * $m5_strap_width + $m5_spacing}]
set best_clearance -1.0
set least_tracks [expr {int(ceil(0.9 * $m5_strap_pitch / $m5_track))}]
set most_tracks  [expr {int(floor(1.1 * $m5_strap_pitch / $m5_track))}]
for {set tracks $least_tracks} {$tracks <= $most_tracks} {incr tracks} {
    set pitch [expr {$tracks * $m5_track}]
    for {set step 0} {($step + 1) * $m5_track + $strap_set < $pitch} {incr step} {
        set offset [expr {$first_track + $step * $m5_track}]
        set clearance $pitch
        foreach edge $macro_edges {
            set phase [expr {fmod($edge - $core_x0 - $offset + 1000 * $pitch, $pitch)}]
            set gap [expr {$phase <= $strap_set ? 0.0 : min($phase - $strap_set, $pitch - $phase)}]
            set clearance [expr {min($clearance, $gap)}]
        }
        if {$clearance > $best_clearance + 0.01} {
            set best_clearance $clearance
            set m5_pitch $pitch
            set m5_offset $offset
        }
    }
}
puts [format "M5 straps every %.3f um from %.3f um, %.2f um from the nearest macro edge" \
    $m5_pitch $m5_offset $best_clearance]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M5, M6 and M7 run over the macros, whose obstructions end at M4.

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.096 \
    -pitch $m7_pitch -offset $m7_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the deck asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The supply pins of the fakerams are M4 bars across the whole macro. The
# core's M5 straps cross them.

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ------------------------------------------------------------------------------
# Track shares
# ------------------------------------------------------------------------------

proc strap_spans {layer_name} {
    set spans {}
    foreach net_name {VDD VSS} {
        set net [[ord::get_db_block] findNet $net_name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
                    lappend spans [um [$box xMin]] [um [$box xMax]]
                } else {
                    lappend spans [um [$box yMin]] [um [$box yMax]]
                }
            }
        }
    }
    return [lsort -unique -stride 2 -real -index 0 $spans]
}

proc report_track_share {layer_name pitch limit} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set covered 0
    set blocked 0
    set reach [expr {[um [$layer getWidth]] / 2 + $::wide_spacing}]
    set spans [strap_spans $layer_name]
    set span 0
    foreach track $tracks {
        set track [um $track]
        while {$span < [llength $spans] && [lindex $spans $span+1] + $reach <= $track} {
            incr span 2
        }
        if {$span >= [llength $spans]} break
        set low [lindex $spans $span]
        set high [lindex $spans $span+1]
        if {$track >= $low && $track <= $high} { incr covered }
        if {$track + $reach > $low && $track - $reach < $high} { incr blocked }
    }
    set total [llength $tracks]
    puts [format "%s straps: pitch %.3f um, %d of %d tracks under power metal (%.1f %%), %d blocked (%.1f %%), limit %.0f %%" \
        $layer_name $pitch $covered $total [expr {100.0 * $covered / $total}] \
        $blocked [expr {100.0 * $blocked / $total}] [expr {100.0 * $limit}]]
    if {$blocked > $limit * $total} {
        error "$layer_name power straps block more than [expr {100 * $limit}] % of the tracks"
    }
}

report_track_share M6 $m6_pitch $m6_track_limit
report_track_share M7 $m7_pitch $m7_track_limit
