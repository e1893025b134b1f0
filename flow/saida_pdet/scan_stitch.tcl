# ------------------------------------------------------------------------------
# scan_stitch.tcl -- scan chains by location after global placement
# ------------------------------------------------------------------------------
# Sourced by place.tcl. Writes the chain list to the build folder.

set block [ord::get_db_block]

set core_chains  7
set link_chain   7
set chain_file   $::build_dir/3_place_chains.txt
set synchronizer_patterns {*reset_sync* *reset_in_* *u_sync_*}

# ------------------------------------------------------------------------------
# Clock root of a net
# ------------------------------------------------------------------------------
# Follows the clock from a register back through buffers, inverters and
# clock gates to its port. Results are kept by net.

proc scan_clock_root {net} {
    set start $net
    set path {}
    while {![dict exists $::scan_clock_roots $net]} {
        lappend path $net
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            dict set ::scan_clock_roots $net $port
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan stitch: clock net [$start getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "scan stitch: clock net [$start getName] passes through $master"
        }
        if {$net eq "NULL" || [lsearch -exact $path $net] >= 0} {
            error "scan stitch: clock net [$start getName] reaches no port"
        }
    }
    set root [dict get $::scan_clock_roots $net]
    foreach passed $path {
        dict set ::scan_clock_roots $passed $root
    }
    return $root
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set ::scan_clock_roots {}
set core_flops {}
set link_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach pattern $synchronizer_patterns {
        if {[string match $pattern $name]} {
            error "scan stitch: synchronizer flop $name is a scan flop"
        }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
    switch -- $clock {
        clk_core { lappend core_flops [list $inst $x $y] }
        clk_link { lappend link_flops [list $inst $x $y] }
        default  { error "scan stitch: $name is clocked from $clock" }
    }
}
puts [format "scan flops clk_core %6d" [llength $core_flops]]
puts [format "scan flops clk_link %6d" [llength $link_flops]]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Core chains take equal shares of the core flops by x, so each covers a
# contiguous slice of the strip. Inside a chain the flops are visited in
# horizontal bands, alternately west to east and east to west. A band is
# a few rows high, so that each pass collects several flops per track.

proc scan_serpentine {flops} {
    set x_values [lmap flop $flops { lindex $flop 1 }]
    set y_values [lmap flop $flops { lindex $flop 2 }]
    set width  [expr {max([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values], 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values], 1)}]
    set bottom [tcl::mathfunc::min {*}$y_values]

    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set band [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set band [expr {max(1, round($band / $row_height)) * $row_height}]

    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set index [expr {($y - $bottom) / $band}]
        set key [expr {$index % 2 ? -$x : $x}]
        lappend keyed [list $index $key $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 2 }]
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set last [expr {($chain + 1) * $core_count / $core_chains}]
    dict set chains $chain [scan_serpentine [lrange $core_flops $first [expr {$last - 1}]]]
    set first $last
}
dict set chains $link_chain [scan_serpentine $link_flops]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Every flop takes the previous flop's QN on SI, so the chain inverts at each
# stage. The RTL ties scan_out low, mostly through a port buffer: the buffer
# is kept and its input moves from the tie to the chain's last QN. A port
# driven by a tie cell alone gets a buffer in its place.

set tie_nets {}
set chain_channel [open $chain_file w]
puts $chain_channel "# chain order instance"
dict for {chain members} $chains {
    if {[llength $members] == 0} {
        error "scan stitch: chain $chain is empty"
    }
    set previous [$block findNet scan_in\[$chain\]]
    set output   [$block findNet scan_out\[$chain\]]
    if {$previous eq "NULL" || $output eq "NULL"} {
        error "scan stitch: no scan_in or scan_out net for chain $chain"
    }

    set order 0
    set wire 0
    set last_box ""
    foreach inst $members {
        set scan_in_pin [$inst findITerm SI]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous
        set previous [[$inst findITerm QN] getNet]
        set box [$inst getBBox]
        if {$last_box ne ""} {
            incr wire [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
        }
        set last_box $box
        incr order
        puts $chain_channel "$chain $order [$inst getName]"
    }

    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "scan stitch: scan_out\[$chain\] has no driver"
    }
    set driver_inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend driver_inputs $iterm
        }
    }
    if {[llength $driver_inputs] == 0} {
        set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
        $port_buffer setLocation {*}[$driver getLocation]
        $port_buffer setPlacementStatus PLACED
        puts "scan stitch: removed [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
        [$port_buffer findITerm Y] connect $output
        set buffer_input [$port_buffer findITerm A]
    } elseif {[llength $driver_inputs] == 1} {
        set buffer_input [lindex $driver_inputs 0]
    } else {
        error "scan stitch: scan_out\[$chain\] is driven by [[$driver getMaster] getName]"
    }
    set tie_net [$buffer_input getNet]
    if {$tie_net ne "NULL"} {
        $buffer_input disconnect
        dict set tie_nets [$tie_net getName] $tie_net
    }
    $buffer_input connect $previous

    puts [format "scan chain %d  %-8s %6d flops  %8.1f um between flops" $chain \
        [expr {$chain == $link_chain ? "clk_link" : "clk_core"}] $order [um $wire]]
}
close $chain_channel

# ------------------------------------------------------------------------------
# Unused tie cells
# ------------------------------------------------------------------------------

dict for {name net} $tie_nets {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $drivers {
            puts "scan stitch: removed [$tie getName] ([[$tie getMaster] getName])"
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
puts "scan chains written to $chain_file"
