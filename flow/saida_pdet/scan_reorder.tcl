# ------------------------------------------------------------------------------
# scan_reorder.tcl -- chain order by clock leaf after the tree
# ------------------------------------------------------------------------------
# Sourced by clock.tcl once the tree is built. The chains as the placement
# stitched them are read from that stage's list, so that the stage can run
# again, and the final list is written beside it.

set block [ord::get_db_block]

set core_chains  7
set link_chain   7
set placed_file  $::build_dir/3_place_chains.txt
set chain_file   $::build_dir/scan_chains.txt

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc reorder_is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

set chains {}
set channel [open $placed_file r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [llength $line] != 3} continue
    lassign $line chain order name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan reorder: no instance $name of chain $chain"
    }
    dict lappend chains $chain $inst
}
close $channel

# The head net is the one on the first flop's SI, behind any port buffers.
# The tail pin starts the part of the way to scan_out that serves nothing
# else. Repair can hang scan_out on a buffer tree of the last flop's logic
# loads, and that tree must stay on its flop.
set heads {}
set tails {}
dict for {chain members} $chains {
    set members_by_name {}
    foreach inst $members {
        dict set members_by_name [$inst getName] 1
    }
    foreach inst $members {
        set net [[$inst findITerm SI] getNet]
        while {1} {
            set driver [reorder_driver $net]
            if {$driver eq ""} break
            set source [$driver getInst]
            if {[dict exists $members_by_name [$source getName]]} break
            if {![reorder_is_repeater $source]} {
                error "scan reorder: SI of [$inst getName] is driven through [[$source getMaster] getName]"
            }
            set net [[lindex [lmap iterm [$source getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }] 0] getNet]
        }
        if {$driver eq ""} {
            dict set heads $chain [[$inst findITerm SI] getNet]
        }
    }
    if {![dict exists $heads $chain]} {
        error "scan reorder: chain $chain has no flop behind scan_in"
    }

    set net [$block findNet scan_out\[$chain\]]
    set sink ""
    while {1} {
        set driver [reorder_driver $net]
        if {$driver eq ""} {
            error "scan reorder: scan_out\[$chain\] reaches no flop"
        }
        set source [$driver getInst]
        if {[dict exists $members_by_name [$source getName]]} break
        if {![reorder_is_repeater $source]} {
            error "scan reorder: scan_out\[$chain\] is driven through [[$source getMaster] getName]"
        }
        set sink [lindex [lmap iterm [$source getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        set net [$sink getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} break
    }
    if {$sink eq ""} {
        error "scan reorder: scan_out\[$chain\] has no port buffer"
    }
    dict set tails $chain $sink
}

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------
# Flops of one clock leaf follow each other, so that most shift paths see no
# skew. Leaves are visited in bands by their centers, alternately west to
# east and east to west. Inside a leaf each next flop is the nearest one
# left. The leaves come back as lists in that order.

proc reorder_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {first second} {
    lassign [reorder_center $first] x0 y0
    lassign [reorder_center $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc reorder_chain {members} {
    set leaves {}
    foreach inst $members {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }

    set centers {}
    dict for {leaf insts} $leaves {
        set x 0.0
        set y 0.0
        foreach inst $insts {
            lassign [reorder_center $inst] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [llength $insts]
        lappend centers [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
    }

    set x_values [lmap center $centers { lindex $center 1 }]
    set y_values [lmap center $centers { lindex $center 2 }]
    set width  [expr {max([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values], 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values], 1)}]
    set bottom [tcl::mathfunc::min {*}$y_values]
    set band   [expr {max(1.0, sqrt(2.0 * $width * $height / [llength $centers]))}]

    set keyed {}
    foreach center $centers {
        lassign $center leaf x y
        set index [expr {int(($y - $bottom) / $band)}]
        lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $leaf $x $y]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set order {}
    set last_x [lindex $keyed 0 3]
    set last_y [lindex $keyed 0 4]
    foreach entry $keyed {
        set leaf_order {}
        set left {}
        foreach inst [dict get $leaves [lindex $entry 2]] {
            lappend left [list $inst {*}[reorder_center $inst]]
        }
        while {[llength $left] > 0} {
            set best 0
            set best_distance inf
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 1] - $last_x) + abs([lindex $flop 2] - $last_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $left $best] inst last_x last_y
            lappend leaf_order $inst
            set left [lreplace $left $best $best]
        }
        lappend order $leaf_order
    }
    return $order
}

# ------------------------------------------------------------------------------
# Chains of whole leaves
# ------------------------------------------------------------------------------
# The clk_core chains share their flops out again, so that no leaf is split
# between chains and a shift path meets another leaf only where its chain
# moves on. Each chain takes whole leaves in visiting order up to its share.

proc split_by_leaves {leaves chain_count} {
    set total 0
    foreach leaf $leaves {
        incr total [llength $leaf]
    }
    set chains {}
    set current {}
    set done 0
    foreach leaf $leaves {
        set share [expr {double($total) * ([llength $chains] + 1) / $chain_count}]
        if {[llength $current] > 0 && [llength $chains] < $chain_count - 1
            && $done + [llength $leaf] / 2.0 > $share} {
            lappend chains $current
            set current {}
        }
        lappend current {*}$leaf
        incr done [llength $leaf]
    }
    lappend chains $current
    return $chains
}

set old_wires {}
dict for {chain members} $chains {
    set old_wire 0
    for {set i 1} {$i < [llength $members]} {incr i} {
        incr old_wire [reorder_distance [lindex $members $i-1] [lindex $members $i]]
    }
    dict set old_wires $chain $old_wire
}

set core_flops {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend core_flops {*}[dict get $chains $chain]
}
set ordered_chains {}
set core_leaves [reorder_chain $core_flops]
set chain 0
foreach members [split_by_leaves $core_leaves $core_chains] {
    dict set ordered_chains $chain $members
    incr chain
}
set link_leaves [reorder_chain [dict get $chains $link_chain]]
dict set ordered_chains $link_chain [concat {*}$link_leaves]
foreach leaf [concat $core_leaves $link_leaves] {
    foreach inst $leaf {
        dict set leaf_of [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    }
}

# ------------------------------------------------------------------------------
# Stitching again
# ------------------------------------------------------------------------------
# Each SI moves to the new previous flop's QN. Repair buffers that served
# only the old links are left without loads and are removed.

set released {}
set chain_channel [open $chain_file w]
puts $chain_channel "# chain order instance"
dict for {chain ordered} $ordered_chains {
    set old_wire [dict get $old_wires $chain]
    set leaf_count [llength [lsort -unique [lmap inst $ordered { dict get $leaf_of [$inst getName] }]]]
    set previous [dict get $heads $chain]
    set order 0
    set wire 0
    set last ""
    foreach inst $ordered {
        set scan_in_pin [$inst findITerm SI]
        set old_net [$scan_in_pin getNet]
        if {$old_net ne $previous} {
            $scan_in_pin disconnect
            $scan_in_pin connect $previous
            dict set released [$old_net getName] 1
        }
        if {$last ne ""} {
            incr wire [reorder_distance $last $inst]
        }
        set last $inst
        set previous [[$inst findITerm QN] getNet]
        incr order
        puts $chain_channel "$chain $order [$inst getName]"
    }
    set tail [dict get $tails $chain]
    set old_net [$tail getNet]
    if {$old_net ne $previous} {
        $tail disconnect
        $tail connect $previous
        dict set released [$old_net getName] 1
    }

    puts [format "scan reorder chain %d  %6d flops on %4d leaves  %8.1f um between flops, %8.1f before" \
        $chain $order $leaf_count [um $wire] [um $old_wire]]
}
close $chain_channel

set removed 0
while {[dict size $released] > 0} {
    set name [lindex [dict keys $released] 0]
    dict unset released $name
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver [reorder_driver $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "" ? 1 : 0)}]
    if {$loads > 0} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set source [$driver getInst]
    if {![reorder_is_repeater $source]} continue
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set released [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    incr removed
}
puts "scan reorder: removed $removed repeaters of the old links"
puts "scan chains written to $chain_file"
