#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# check_power_tracks.tcl -- routing tracks taken by the supply straps
# ------------------------------------------------------------------------------
# Usage: tclsh scripts/check_power_tracks.tcl LAYOUT.def TECH.lef LAYER=PCT ...
#
# Every wire of a POWER or GROUND special net on a judged layer is taken as a
# rectangle. Vias are left out, because their enclosures lie on the straps
# that they join. A track is taken over the length where a wire of the layer's
# minimum width centred on it would come closer to a strap than the spacing
# that the layer's SPACINGTABLE gives for the strap's width and length. The
# taken length reaches that spacing beyond each end of the strap. The share is
# the taken length over the length of all the layer's tracks across the die.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {[llength $argv] < 3} {
    fail "usage: check_power_tracks.tcl LAYOUT.def TECH.lef LAYER=PCT ..."
}
set def_file [lindex $argv 0]
set lef_file [lindex $argv 1]
set limits {}
foreach item [lrange $argv 2 end] {
    if {![regexp {^(\w+)=([0-9.]+)$} $item -> layer pct]} {
        fail "limit '$item' is not LAYER=PCT"
    }
    dict set limits $layer $pct
}
foreach file [list $def_file $lef_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Layer rules from the technology LEF
# ------------------------------------------------------------------------------

set channel [open $lef_file]
set lef_text [read $channel]
close $channel

foreach layer [dict keys $limits] {
    if {![regexp "\\nLAYER\\s+$layer\\s*\\n(.*?)\\nEND\\s+$layer\\s*\\n" $lef_text -> body]} {
        fail "$lef_file has no layer $layer"
    }
    regsub -all {PROPERTY\s+\w+\s+"[^"]*"\s*;} $body {} body
    if {![regexp {DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;} $body -> direction]} {
        fail "layer $layer has no direction"
    }
    if {![regexp {PITCH\s+([0-9.]+)\s*;} $body -> pitch]} {
        fail "layer $layer has no single pitch"
    }
    if {![regexp {\sWIDTH\s+([0-9.]+)\s*;} $body -> width]} {
        fail "layer $layer has no width"
    }

    # Spacing rows as {width {prl spacing ...}}, from the table or SPACING
    set rows {}
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);} $body -> table]} {
        set fields [regexp -all -inline {\S+} $table]
        set lengths {}
        while {[llength $fields] && [lindex $fields 0] ne "WIDTH"} {
            lappend lengths [lindex $fields 0]
            set fields [lrange $fields 1 end]
        }
        while {[llength $fields]} {
            if {[lindex $fields 0] ne "WIDTH"} {
                fail "layer $layer: cannot read the spacing table near '[lrange $fields 0 3]'"
            }
            set row_width [lindex $fields 1]
            set spacings  [lrange $fields 2 [expr {1 + [llength $lengths]}]]
            set pairs {}
            foreach length $lengths spacing $spacings {
                if {![string is double -strict $length] || ![string is double -strict $spacing]} {
                    fail "layer $layer: spacing table row of width $row_width is short"
                }
                lappend pairs $length $spacing
            }
            lappend rows [list $row_width $pairs]
            set fields [lrange $fields [expr {2 + [llength $lengths]}] end]
        }
    } elseif {[regexp {\sSPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
        lappend rows [list 0.0 [list 0.0 $spacing]]
    } else {
        fail "layer $layer has no spacing rule"
    }
    if {![llength $rows]} {
        fail "layer $layer has an empty spacing table"
    }
    dict set rules $layer [dict create direction $direction pitch $pitch width $width rows $rows]
}

# ------------------------------------------------------------------------------
# Die, tracks and supply wires from the DEF
# ------------------------------------------------------------------------------

set channel [open $def_file]
set units 0
set die {}
set section ""
set statement ""
set wires {}
set supply_nets {}
while {[gets $channel line] >= 0} {
    if {$section eq ""} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
            continue
        }
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
            continue
        }
        if {[regexp {^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)} $line -> axis start count step layer]} {
            dict lappend tracks $layer [list $axis $start $count $step]
            continue
        }
        if {[regexp {^\s*SPECIALNETS\s+\d+\s*;} $line]} {
            set section special
        }
        continue
    }
    if {[regexp {^\s*END\s+SPECIALNETS} $line]} {
        set section done
        break
    }
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} {
        continue
    }
    lappend net_statements $statement
    set statement ""
}
close $channel

if {$units == 0 || ![llength $die]} {
    fail "$def_file has no UNITS or DIEAREA"
}
if {$section ne "done"} {
    fail "$def_file has no complete SPECIALNETS section"
}

proc dbu {microns} {
    return [expr {round($microns * $::units)}]
}

# A path is LAYER WIDTH [+ SHAPE s] [+ STYLE n] [+ MASK n] then points and vias
proc read_path {net tokens} {
    set layer [lindex $tokens 0]
    set width [lindex $tokens 1]
    if {![string is integer -strict $width]} {
        fail "net $net: wire on $layer has no width"
    }
    set index 2
    while {[lindex $tokens $index] eq "+"} {
        set key [lindex $tokens [expr {$index + 1}]]
        if {$key ni {SHAPE STYLE MASK}} {
            fail "net $net: unknown wire option '+ $key'"
        }
        incr index 3
    }
    set points {}
    set previous {}
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$token eq "("} {
            set x [lindex $tokens [expr {$index + 1}]]
            set y [lindex $tokens [expr {$index + 2}]]
            set close [lsearch -start $index $tokens ")"]
            if {$close < 0} {
                fail "net $net: unclosed point"
            }
            set extension 0
            if {$close - $index == 4} {
                set extension [lindex $tokens [expr {$index + 3}]]
            }
            if {$x eq "*"} { set x [lindex $previous 0] }
            if {$y eq "*"} { set y [lindex $previous 1] }
            if {![string is integer -strict $x] || ![string is integer -strict $y]
                || ![string is integer -strict $extension]} {
                fail "net $net: cannot read point near '[lrange $tokens $index $close]'"
            }
            set previous [list $x $y]
            lappend points [list $x $y $extension]
            set index [expr {$close + 1}]
        } elseif {$token eq "DO"} {
            incr index 6
        } elseif {[regexp {^[A-Za-z_]} $token]} {
            incr index
        } else {
            fail "net $net: unexpected '$token' in a wire on $layer"
        }
    }
    set rectangles {}
    set half [expr {$width / 2}]
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] xa ya ea
        lassign [lindex $points $i] xb yb eb
        if {$xa == $xb} {
            set low  [expr {min($ya, $yb)}]
            set high [expr {max($ya, $yb)}]
            lappend rectangles [list $layer [expr {$xa - $half}] [expr {$low - $ea}] \
                [expr {$xa + $half}] [expr {$high + $eb}]]
        } elseif {$ya == $yb} {
            set low  [expr {min($xa, $xb)}]
            set high [expr {max($xa, $xb)}]
            lappend rectangles [list $layer [expr {$low - $ea}] [expr {$ya - $half}] \
                [expr {$high + $eb}] [expr {$ya + $half}]]
        } else {
            fail "net $net: diagonal wire on $layer"
        }
    }
    return $rectangles
}

set rectangles {}
foreach statement $net_statements {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-"} {
        fail "cannot read special net statement '[string range $statement 0 80]'"
    }
    set net [lindex $tokens 1]
    set use [lsearch -exact $tokens USE]
    if {$use < 0 || [lindex $tokens [expr {$use + 1}]] ni {POWER GROUND}} {
        continue
    }
    lappend supply_nets $net

    # Paths start at ROUTED, FIXED, COVER or NEW and run to the next keyword
    set starts {}
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        if {$token in {ROUTED FIXED COVER} && [lindex $tokens [expr {$i - 1}]] eq "+"} {
            lappend starts [expr {$i + 1}]
        } elseif {$token eq "NEW"} {
            lappend starts [expr {$i + 1}]
        } elseif {$token eq "RECT" && [lindex $tokens [expr {$i - 1}]] eq "+"} {
            lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 9}]] layer o1 x1 y1 c1 o2 x2 y2 c2
            if {"$o1$c1$o2$c2" ne "()()" || ![string is integer -strict $x1] || ![string is integer -strict $y2]} {
                fail "net $net: cannot read RECT on $layer"
            }
            lappend rectangles [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        } elseif {$token eq "POLYGON" && [lindex $tokens [expr {$i - 1}]] eq "+"} {
            fail "net $net: POLYGON shapes are not read"
        }
    }
    foreach start $starts {
        set stop $start
        while {$stop < [llength $tokens]} {
            set token [lindex $tokens $stop]
            if {$token in {NEW ;}} {
                break
            }
            if {$token eq "+" && [lindex $tokens [expr {$stop + 1}]] ni {SHAPE STYLE MASK}} {
                break
            }
            incr stop
        }
        lappend rectangles {*}[read_path $net [lrange $tokens $start [expr {$stop - 1}]]]
    }
}

if {![llength $supply_nets]} {
    fail "$def_file has no POWER or GROUND special net"
}
puts "supply nets: [join $supply_nets {, }]"

# ------------------------------------------------------------------------------
# Taken tracks
# ------------------------------------------------------------------------------

proc strap_spacing {rows width length} {
    set spacing 0.0
    foreach row $rows {
        lassign $row row_width pairs
        if {$width < [dbu $row_width] && $row_width > 0} {
            break
        }
        foreach {run row_spacing} $pairs {
            if {$run == 0 || [dbu $run] <= $length} {
                set spacing $row_spacing
            }
        }
    }
    return [dbu $spacing]
}

lassign $die die_x1 die_y1 die_x2 die_y2
set status 0
foreach layer [dict keys $limits] {
    set rule [dict get $rules $layer]
    set pitch [dbu [dict get $rule pitch]]
    set half_wire [expr {[dbu [dict get $rule width]] / 2.0}]

    # Horizontal tracks stand at Y positions and run along X
    if {[dict get $rule direction] eq "HORIZONTAL"} {
        set axis Y
        set along_low $die_x1
        set along_high $die_x2
    } else {
        set axis X
        set along_low $die_y1
        set along_high $die_y2
    }
    set positions {}
    if {[dict exists $tracks $layer]} {
        foreach grid [dict get $tracks $layer] {
            lassign $grid grid_axis start count step
            if {$grid_axis ne $axis} {
                continue
            }
            if {$step != $pitch} {
                fail "$layer tracks step $step, the LEF pitch is $pitch"
            }
            for {set i 0} {$i < $count} {incr i} {
                lappend positions [expr {$start + $i * $step}]
            }
        }
    }
    set positions [lsort -integer -unique $positions]
    if {![llength $positions]} {
        fail "$def_file has no $axis tracks on $layer"
    }
    set first [lindex $positions 0]

    array unset taken
    set straps 0
    foreach rectangle $rectangles {
        lassign $rectangle shape_layer x1 y1 x2 y2
        if {$shape_layer ne $layer} {
            continue
        }
        incr straps
        if {$axis eq "Y"} {
            set across_low $y1
            set across_high $y2
            set run_low $x1
            set run_high $x2
        } else {
            set across_low $x1
            set across_high $x2
            set run_low $y1
            set run_high $y2
        }
        set width  [expr {min($x2 - $x1, $y2 - $y1)}]
        set length [expr {max($x2 - $x1, $y2 - $y1)}]
        set spacing [strap_spacing [dict get $rule rows] $width $length]
        set reach_low  [expr {$across_low - $spacing - $half_wire}]
        set reach_high [expr {$across_high + $spacing + $half_wire}]
        set run_low  [expr {max($along_low, $run_low - $spacing)}]
        set run_high [expr {min($along_high, $run_high + $spacing)}]
        set index [expr {max(0, int(floor(($reach_low - $first) / double($pitch))))}]
        while {$index < [llength $positions]} {
            set track [lindex $positions $index]
            if {$track >= $reach_high} {
                break
            }
            if {$track > $reach_low} {
                lappend taken($index) [list $run_low $run_high]
            }
            incr index
        }
    }

    # Overlapping straps on one track count once
    set taken_length 0
    foreach index [array names taken] {
        set end -1e18
        foreach run [lsort -integer -index 0 $taken($index)] {
            lassign $run low high
            if {$low > $end} {
                set taken_length [expr {$taken_length + $high - $low}]
                set end $high
            } elseif {$high > $end} {
                set taken_length [expr {$taken_length + $high - $end}]
                set end $high
            }
        }
    }
    set track_count [llength $positions]
    set total_length [expr {double($track_count) * ($along_high - $along_low)}]
    set share [expr {100.0 * $taken_length / $total_length}]
    set limit [dict get $limits $layer]
    puts [format "%-3s %-10s tracks %6d  straps %5d  tracks touched %6d" \
        $layer [string tolower [dict get $rule direction]] $track_count $straps [array size taken]]
    puts [format "FIGURE power_tracks_%s_pct %.2f" $layer $share]
    if {$share > $limit} {
        puts [format "FAIL supply straps take %.2f%% of the %s tracks, limit %s%%" $share $layer $limit]
        set status 1
    } else {
        puts [format "PASS supply straps take %.2f%% of the %s tracks, limit %s%%" $share $layer $limit]
    }
}
exit $status
