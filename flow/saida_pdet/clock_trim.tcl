# ------------------------------------------------------------------------------
# clock_trim.tcl -- common clock path trimmed to a target mean arrival
# ------------------------------------------------------------------------------
# Sourced by clock.tcl after the tree when the configuration gives
# clock_latency_targets, a dict of clock to its mean register arrival in ps
# at SS and FF on placement estimates: {clk_core {SS 431.0 FF 270.5} ...}.
# The SoC balances its tree to the block's mean arrivals, and the tree
# builder moves them by tens of ps when the netlist changes. A buffer at the
# port moves every register of the clock by the same amount, and a level of
# the tree resized together moves them all by about as much, so skew, hold
# and setup inside the block stay about as they were.

set trim_buffers   {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                    BUFx12_ASAP7_75t_L}
set trim_largest   BUFx24_ASAP7_75t_L
set trim_tolerance 4.0
set trim_steps     8

# Buffers of a clock's tree by depth from the port, clock gates passed through
proc tree_levels {clock} {
    set block [ord::get_db_block]
    set levels {}
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set level {}
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^BUF} $master]} {
                    lappend level $inst
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
                    lappend next [[$inst findITerm GCLK] getNet]
                }
            }
        }
        if {[llength $level]} {
            lappend levels $level
        }
        set nets $next
    }
    return $levels
}

# A buffer between the clock port and its loads. The command appends a
# number to the name given, so the name is read back from the port's net.
proc port_buffer {clock cell name} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? [$term getInst] : [continue]} }]
    if {[llength $loads] != 1 || ![string match ${name}* [[lindex $loads 0] getName]]} {
        error "clock trim: no single buffer $name at the port of $clock"
    }
    return [[lindex $loads 0] getName]
}

proc trim_gap {clock targets} {
    set left_ss [expr {[dict get $targets SS] - [mean_latency $clock SS]}]
    set left_ff [expr {[dict get $targets FF] - [mean_latency $clock FF]}]
    return [list $left_ss $left_ff [expr {max(abs($left_ss), abs($left_ff))}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock that is early on the two corners' average gets buffers at its
# port, one at a time, each of the size that leaves the smallest worst gap at
# the two corners, while that gap falls. A late one gets the largest buffer
# on every buffer of a level of its tree, one level at a time from the port,
# and a level keeps it only where the worst gap falls.
set trim_report [dict create]
dict for {clock targets} $clock_latency_targets {
    lassign [trim_gap $clock $targets] left_ss left_ff worst
    puts [format "clock trim: %s %+.1f ps at SS and %+.1f at FF to the targets" $clock $left_ss $left_ff]
    set added 0
    set resized 0
    if {$left_ss + $left_ff > 0} {
        set block [ord::get_db_block]
        for {set step 0} {$step < $trim_steps && $worst > $trim_tolerance} {incr step} {
            set name trim_${step}_$clock
            set best ""
            set best_gap [list $left_ss $left_ff $worst]
            foreach cell $trim_buffers {
                set buffer [port_buffer $clock $cell $name]
                estimate_parasitics -placement
                set gap [trim_gap $clock $targets]
                remove_buffers $buffer
                if {[lindex $gap 2] < [lindex $best_gap 2]} {
                    set best $cell
                    set best_gap $gap
                }
            }
            if {$best eq ""} break
            port_buffer $clock $best $name
            estimate_parasitics -placement
            incr added
            lassign $best_gap left_ss left_ff worst
        }
    } else {
        foreach level [tree_levels $clock] {
            if {$worst <= $trim_tolerance} break
            set before {}
            foreach inst $level {
                set master [[$inst getMaster] getName]
                if {$master ne $trim_largest} {
                    lappend before [$inst getName] $master
                    replace_cell [$inst getName] $trim_largest
                }
            }
            if {![llength $before]} continue
            estimate_parasitics -placement
            lassign [trim_gap $clock $targets] next_ss next_ff next
            if {$next >= $worst} {
                foreach {name master} $before {
                    replace_cell $name $master
                }
                estimate_parasitics -placement
                continue
            }
            incr resized [expr {[llength $before] / 2}]
            lassign [list $next_ss $next_ff $next] left_ss left_ff worst
        }
    }
    puts [format "clock trim: %s %d buffers added, %d resized, %+.1f ps at SS and %+.1f at FF left" \
        $clock $added $resized $left_ss $left_ff]
    dict set trim_report $clock [list $added $resized $left_ss $left_ff]
}
detailed_placement
estimate_parasitics -placement
