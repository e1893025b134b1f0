# ------------------------------------------------------------------------------
# clock_trim_routed.tcl -- clock trunk sized on extracted wires
# ------------------------------------------------------------------------------
# Sourced by eco.tcl inside its incremental routing when the configuration
# gives clock_routed_targets, a dict of clock to its mean register arrival in
# ps at SS and FF as the project's clock report measures them on extracted
# wires: {clk_link {SS 317.1 FF 201.5}}.
#
# Placement estimates do not follow a trunk whose routes the router later
# puts on other layers, and a larger buffer that the estimates favour can be
# slower on the routed wires. Here each trunk buffer takes, in turn from the
# port, the size of the tree's own list that leaves the smallest worst gap
# at the two corners on the routed wires. Only trunk buffers are sized, so
# that every register of the clock moves by about as much and the skew inside
# the clock stays as the tree built it.

set routed_trim_sizes     {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set routed_trim_tolerance 2.0
set routed_trim_share     0.25

# Registers behind each buffer of a clock's tree, clock gates passed through
proc tree_loads {net counts_var} {
    upvar $counts_var counts
    set registers 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set below [tree_loads [[$inst findITerm Y] getNet] counts]
            dict set counts [$inst getName] $below
            incr registers $below
        } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
            incr registers [tree_loads [[$inst findITerm GCLK] getNet] counts]
        } elseif {![[$inst getMaster] isBlock]} {
            incr registers
        }
    }
    return $registers
}

# Trunk buffers from the port down: those behind which at least the given
# share of the clock's registers hang
proc trunk_buffers {clock share} {
    set counts [dict create]
    set total [tree_loads [[[ord::get_db_block] findBTerm $clock] getNet] counts]
    set trunk {}
    dict for {name registers} $counts {
        if {$registers >= $share * $total} {
            lappend trunk $name
        }
    }
    return [lreverse $trunk]
}

proc routed_gap {clock targets} {
    set left_ss [expr {[dict get $targets SS] - [mean_latency $clock SS]}]
    set left_ff [expr {[dict get $targets FF] - [mean_latency $clock FF]}]
    return [list $left_ss $left_ff [expr {max(abs($left_ss), abs($left_ff))}]]
}

set routed_trim_resized 0
dict for {clock targets} $clock_routed_targets {
    set gap [routed_gap $clock $targets]
    puts [format "routed clock trim: %s %+.1f ps at SS and %+.1f at FF to the targets" \
        $clock {*}[lrange $gap 0 1]]
    foreach name [trunk_buffers $clock $routed_trim_share] {
        if {[lindex $gap 2] <= $routed_trim_tolerance} break
        set inst [[ord::get_db_block] findInst $name]
        set original [[$inst getMaster] getName]
        set best $original
        foreach size $routed_trim_sizes {
            if {$size eq $original} continue
            replace_cell $name $size
            set trial [routed_gap $clock $targets]
            if {[lindex $trial 2] < [lindex $gap 2]} {
                set best $size
                set gap $trial
            }
        }
        replace_cell $name $best
        if {$best ne $original} {
            puts "routed clock trim: $name $original -> $best"
            incr routed_trim_resized
        }
    }
    puts [format "routed clock trim: %s %+.1f ps at SS and %+.1f at FF left" $clock {*}[lrange $gap 0 1]]
}
