# ------------------------------------------------------------------------------
# clock_trunk.tcl -- trunk, branches, taps and leaves of each clock
# ------------------------------------------------------------------------------
# Sourced by clock.tcl on the placed design. Settings come from clock.tcl.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------

proc trunk_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New clock buffer at x y (dbu) on input net, with a new output net
proc trunk_buffer {master name x y input} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock trunk: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set x [expr {max([$::trunk_core xMin], min([$::trunk_core xMax] - [$cell getWidth], int($x) - [$cell getWidth] / 2))}]
    set y [expr {max([$::trunk_core yMin], min([$::trunk_core yMax] - [$cell getHeight], int($y) - [$cell getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend ::trunk_cells $inst
    return $net
}

proc trunk_move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Clock pins on a net, apart from its driver: {iterm x y}
proc trunk_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads [list $iterm {*}[trunk_center [$iterm getInst]]]
    }
    return $loads
}

proc trunk_centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc trunk_span {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Groups of at most count registers and span dbu, cut at the median of the
# longer side. An item's fifth element, where given, is the number of
# registers behind it.
proc trunk_weight {items} {
    set weight 0
    foreach item $items {
        incr weight [expr {[llength $item] > 4 ? [lindex $item 4] : 1}]
    }
    return $weight
}

proc trunk_groups {items count span} {
    if {[llength $items] <= 1 || ([trunk_weight $items] <= $count && [trunk_span $items] <= $span)} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[trunk_weight $items] / 2.0}]
    set cut 1
    set weight [trunk_weight [lrange $sorted 0 0]]
    while {$cut < [llength $sorted] - 1 && $weight < $half} {
        incr weight [trunk_weight [lrange $sorted $cut $cut]]
        incr cut
    }
    return [concat [trunk_groups [lrange $sorted 0 $cut-1] $count $span] \
                   [trunk_groups [lrange $sorted $cut end] $count $span]]
}

# One leaf buffer for each group of register pins, driven from net
proc trunk_leaves {items net prefix} {
    set index 0
    foreach group [trunk_groups $items $::leaf_size [dbu $::leaf_span]] {
        lassign [trunk_centroid $group] x y
        set leaf [trunk_buffer $::leaf_buffer ${prefix}_leaf_$index $x $y $net]
        foreach item $group {
            trunk_move [lindex $item 0] $leaf
        }
        incr index
    }
    return $index
}

# Count buffers in front of an instance's input
proc trunk_pad {inst count} {
    set input [$inst findITerm A]
    lassign [trunk_center $inst] x y
    for {set i 0} {$i < $count} {incr i} {
        set net [$input getNet]
        $input disconnect
        set name [$inst getName]_pad_[incr ::trunk_pad_count]
        $input connect [trunk_buffer $::pad_buffer $name $x $y $net]
    }
}

# ------------------------------------------------------------------------------
# Distribution of one clock
# ------------------------------------------------------------------------------
# The trunk runs from the clock pin along the spine to the hub, and the spine
# goes on from the hub to the west and to the east with a repeater every
# trunk_spacing. Each spine node feeds its branches through a drop buffer.
# Every register is four stages below its drop: branch, tap, leaf buffer and
# register, or branch, clock gate, leaf buffer and register for a gate with
# more than one leaf, or branch, tap, clock gate and register for a gate that
# drives its registers directly.

proc build_clock_distribution {clock hub_x spine_y} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    set root [$port getNet]
    set prefix ${clock}_trunk
    set ::trunk_branches($clock) {}
    set ::trunk_nodes($clock) {}

    # Sinks: registers and clock gates, each gate sized for its load
    set registers {}
    set small_gates {}
    set large_gates {}
    foreach item [trunk_loads $root] {
        set inst [[lindex $item 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated [trunk_loads [[$inst findITerm GCLK] getNet]]
            set size [llength $gated]
            $inst swapMaster [[ord::get_db] findMaster [expr {$size > 2 ? $::gate_cell : $::small_gate_cell}]]
            if {$size <= $::leaf_size && [trunk_span $gated] <= [dbu $::leaf_span]} {
                lappend small_gates [list {*}$item {} $size]
            } else {
                lappend large_gates [list {*}$item $gated $size]
            }
        } else {
            lappend registers $item
        }
    }

    # Trunk from the pin to the hub
    set pin_box [$port getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $root setSigType CLOCK
    foreach item [concat $registers $small_gates $large_gates] {
        [lindex $item 0] disconnect
    }
    set net [trunk_buffer $::trunk_buffer ${prefix}_root $pin_x $pin_y $root]
    set distance [expr {$hub_x - $pin_x}]
    set steps [expr {max(1, int(ceil(double($distance) / [dbu $::trunk_spacing])))}]
    for {set step 1} {$step < $steps} {incr step} {
        set net [trunk_buffer $::trunk_buffer ${prefix}_$step \
            [expr {$pin_x + $distance * $step / $steps}] $spine_y $net]
    }
    set hub [trunk_buffer $::trunk_buffer ${prefix}_hub $hub_x $spine_y $net]

    # Branches and taps
    set all [concat $registers $small_gates $large_gates]
    set branches [trunk_groups $all $::branch_size [dbu $::branch_span]]
    set offsets [lmap group $branches {
        expr {round(([lindex [trunk_centroid $group] 0] - $hub_x) / double([dbu $::trunk_spacing]))}
    }]
    set west [tcl::mathfunc::min 0 {*}$offsets]
    set east [tcl::mathfunc::max 0 {*}$offsets]

    # Spine nodes outward from the hub
    set spine($clock,0) $hub
    for {set node -1} {$node >= $west} {incr node -1} {
        set spine($clock,$node) [trunk_buffer $::trunk_buffer ${prefix}_west_[expr {-$node}] \
            [expr {$hub_x + $node * [dbu $::trunk_spacing]}] $spine_y $spine($clock,[expr {$node + 1}])]
    }
    for {set node 1} {$node <= $east} {incr node} {
        set spine($clock,$node) [trunk_buffer $::trunk_buffer ${prefix}_east_$node \
            [expr {$hub_x + $node * [dbu $::trunk_spacing]}] $spine_y $spine($clock,[expr {$node - 1}])]
    }

    set tap_count 0
    set gate_count 0
    set leaf_count 0
    foreach group $branches offset $offsets branch_index [lsearch -all $branches *] {
        lassign [trunk_centroid $group] x y
        set name ${clock}_branch_$branch_index
        set branch [trunk_buffer $::trunk_buffer $name $x $y $spine($clock,$offset)]
        lappend ::trunk_branches($clock) [list $offset [$block findInst $name]]

        set tap_items {}
        foreach item $group {
            set term [lindex $item 0]
            if {[lindex $item 3] ne ""} {
                $term connect $branch
                set gate [$term getInst]
                incr leaf_count [trunk_leaves [lindex $item 3] \
                    [[$gate findITerm GCLK] getNet] ${name}_gate_[incr gate_count]]
            } else {
                lappend tap_items $item
            }
        }
        if {![llength $tap_items]} continue
        foreach tap_group [trunk_groups $tap_items $::tap_size [dbu $::tap_span]] {
            lassign [trunk_centroid $tap_group] x y
            set tap [trunk_buffer $::tap_buffer ${name}_tap_$tap_count $x $y $branch]
            set tap_registers {}
            foreach item $tap_group {
                set inst [[lindex $item 0] getInst]
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    [lindex $item 0] connect $tap
                } else {
                    lappend tap_registers $item
                }
            }
            if {[llength $tap_registers]} {
                incr leaf_count [trunk_leaves $tap_registers $tap ${name}_tap_$tap_count]
            }
            incr tap_count
        }
    }
    for {set node $west} {$node <= $east} {incr node} {
        lappend ::trunk_nodes($clock) [list $node $spine($clock,$node)]
    }
    puts [format "%-9s %5d registers, %3d small and %3d large clock gates: %d branches on %d spine nodes, %d taps, %d leaves" \
        $clock [llength $registers] [llength $small_gates] [llength $large_gates] \
        [llength $branches] [expr {$east - $west + 1}] $tap_count $leaf_count]
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Branches near the hub reach their registers before those at the ends of the
# spine. The delay that all branches of a spine node lack goes into a drop
# buffer between the node and its branches, with pad buffers in front of it,
# and each branch takes the rest in pad buffers of its own.

proc branch_latencies {clock} {
    set latencies [register_latencies $clock SS]
    # The timer drops the escapes of the hierarchy's brackets
    set by_name {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set by_name [string map {\\\[ \[ \\\] \]} [$inst getName]] $inst
    }
    set sums {}
    foreach entry $::trunk_branches($clock) {
        lassign $entry offset branch
        dict set sums [$branch getName] {0.0 0}
    }
    dict for {name latency} $latencies {
        set inst [dict get $by_name $name]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm CLK] getNet]
        # Walk up to the branch buffer
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[dict exists $sums [$driver getName]]} {
                lassign [dict get $sums [$driver getName]] sum count
                dict set sums [$driver getName] [list [expr {$sum + $latency}] [incr count]]
                break
            }
            set input [lindex [lmap iterm [$driver getITerms] {
                expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}
            }] 0]
            set net [$input getNet]
        }
    }
    set means {}
    dict for {name entry} $sums {
        lassign $entry sum count
        if {$count} { dict set means $name [expr {$sum / $count}] }
    }
    return $means
}

proc balance_clock {clock} {
    set block [ord::get_db_block]
    set means [branch_latencies $clock]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set lacks {}
    foreach entry $::trunk_branches($clock) {
        lassign $entry offset branch
        set name [$branch getName]
        if {![dict exists $means $name]} continue
        dict lappend lacks $offset [list $branch [expr {$target - [dict get $means $name]}]]
    }
    set added 0
    foreach entry $::trunk_nodes($clock) {
        lassign $entry offset spine
        if {![dict exists $lacks $offset]} continue
        set shared [tcl::mathfunc::min {*}[lmap item [dict get $lacks $offset] { lindex $item 1 }]]
        set count [expr {int(floor($shared / $::pad_delay))}]
        set drop [$block findInst ${clock}_trunk_drop_$offset]
        if {$count > 0 && $drop eq "NULL"} {
            foreach iterm [$spine getITerms] {
                if {[$iterm isOutputSignal]} { set node_inst [$iterm getInst] }
            }
            set net [trunk_buffer $::trunk_buffer ${clock}_trunk_drop_$offset \
                {*}[trunk_center $node_inst] $spine]
            foreach item [dict get $lacks $offset] {
                trunk_move [[lindex $item 0] findITerm A] $net
            }
            set drop [$block findInst ${clock}_trunk_drop_$offset]
            incr count -2
        }
        if {$count > 0} {
            trunk_pad $drop $count
            incr added $count
        }
        foreach item [dict get $lacks $offset] {
            lassign $item branch lack
            set extra [expr {int(floor(($lack - $shared) / $::pad_delay + 0.25))}]
            if {$extra > 0} {
                trunk_pad $branch $extra
                incr added $extra
            }
        }
    }
    puts [format "%-9s branch means %.1f to %.1f ps at SS, %d pad buffers" $clock \
        [tcl::mathfunc::min {*}[dict values $means]] $target $added]
}
