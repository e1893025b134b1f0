# ------------------------------------------------------------------------------
# clock_gates.tcl -- clock gates copied by region before the tree
# ------------------------------------------------------------------------------
# A gate whose registers spread wider or higher than gate_region is copied,
# and the gate and its copies each drive the registers of one region from its
# center. Two pipeline stages that lie over each other then get copies side
# by side, which the tree can drive from one buffer, so that a path between
# them parts from its capture clock just above the gates. A gate with one
# region stays where placement put it, next to its enable logic.

set gate_region    50.0
set gate_least     16

# Registers of one region, by halving the longer side at the median until
# both sides fit or the group gets too small
proc split_sinks {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width <= $::gate_region && $height <= $::gate_region) || [llength $sinks] < 2 * $::gate_least} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc sink_center {sinks} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]
    return [list $x $y]
}

proc place_gate {inst center} {
    set master [$inst getMaster]
    set x [expr {[dbu [lindex $center 0]] - [$master getWidth] / 2}]
    set y [expr {[dbu [lindex $center 1]] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

set gates_split 0
set copies 0
foreach gate $gates {
    set clock_out [[$gate findITerm GCLK] getNet]
    if {$clock_out eq "NULL"} continue

    set sinks {}
    foreach iterm [$clock_out getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {![llength $sinks]} continue

    set regions [split_sinks $sinks]
    if {[llength $regions] == 1} continue
    place_gate $gate [sink_center [lindex $regions 0]]

    # Copies share the gate's clock, enable and test enable nets
    set inputs {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set index 0
    foreach region [lrange $regions 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
        foreach {pin net} $inputs {
            [$copy findITerm $pin] connect $net
        }
        set copy_net [odb::dbNet_create $block "[$clock_out getName]_region$index"]
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $region {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_gate $copy [sink_center $region]
        incr copies
    }
    incr gates_split
}
puts [format "clock gates: %d of %d split into regions, %d copies" $gates_split [llength $gates] $copies]

detailed_placement
