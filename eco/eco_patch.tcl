# ------------------------------------------------------------------------------
# eco_patch.tcl -- functional patch applied to the release 1.1 database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_setup.tcl]

read_views {SS FF}
read_db $base_dir/6_final.odb
apply_platform_settings

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Base without filler
# ------------------------------------------------------------------------------

remove_fillers
write_cell_states $base_cells
set nets_before  [net_pins]
set cells_before [cell_states]

# ------------------------------------------------------------------------------
# Patch and base netlist
# ------------------------------------------------------------------------------

set eco_register_aliases {}
source $patch_file
puts [format "patch: %d nets, %d cells, %d registers, %d rewired pins, %d removed registers" \
    [llength $eco_nets] [llength $eco_cells] [llength $eco_registers] [llength $eco_rewire] \
    [llength $eco_removed_registers]]

# A register that the patched netlist names otherwise keeps its name here, and
# the proof pairs it by its next state.
puts "patch: [llength $eco_register_aliases] registers renamed by synthesis keep their database names"

# The database spells brackets in instance and net names with a backslash.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    return $net
}

proc find_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [db_name $name]]
    }
    return $bterm
}

# Cells of the synthesized base netlist by name, with master and pin nets, and
# the driver of each of its nets
set base_netlist_cells   {}
set base_netlist_drivers {}
set channel [open $base_dir/1_synth.v r]
set text [read $channel]
close $channel
foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master_name name body]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} continue
    set name [string trimleft $name \\]
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
        set net [string trimleft $net \\]
        dict set pins $pin $net
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set base_netlist_drivers $net [list $name $pin]
        }
    }
    dict set base_netlist_cells $name [list $master_name $pins]
}
unset text
puts "base netlist: [dict size $base_netlist_cells] cells"

# Outputs of base cells that the routed database drives with another signal
set changed_signals {}
foreach line [read_names $build_dir/eco_0_signals.txt] {
    if {[regexp {^([^#]\S*)\s+(\S+)$} $line -> name pin]} {
        dict set changed_signals [list $name $pin] 1
    }
}
puts "base netlist: [dict size $changed_signals] outputs carry another signal in the database"

# ------------------------------------------------------------------------------
# Signals of the patch
# ------------------------------------------------------------------------------
# A pin value names a cell of the base netlist. Where the routed database no
# longer has that cell, has another function under its name, or drives that
# pin with another signal, because the layout's repair rebuilt or removed it,
# the cell is built again from the base netlist next to its loads, its inputs
# resolved the same way.

proc cell_function {master_name} {
    regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master_name {} function
    if {$function in {DFFHQN SDFH}} {
        return scan_flop
    }
    return $function
}

set added_cells   {}
set rebuilt_cells {}
set rebuilt_nets  {}
set constant_pins {}

proc signal_net {value} {
    lassign $value kind name pin
    switch -- $kind {
        net {
            set net [find_net $name]
            if {$net eq "NULL"} {
                error "patch: no net $name"
            }
            return $net
        }
        port {
            set bterm [find_port $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "patch: no port $name"
            }
            return [$bterm getNet]
        }
        pin {
            return [driver_net $name $pin]
        }
    }
    error "patch: value $value is not a net, port or pin"
}

proc driver_net {name pin} {
    set inst [find_inst $name]
    if {[dict exists $::changed_signals [list $name $pin]]} {
        set inst NULL
    }
    if {$inst ne "NULL" && [dict exists $::base_netlist_cells $name]} {
        set base_master [lindex [dict get $::base_netlist_cells $name] 0]
        if {[cell_function $base_master] ne [cell_function [[$inst getMaster] getName]]} {
            set inst NULL
        }
    }
    if {$inst eq "NULL"} {
        return [rebuilt_net $name $pin]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [db_name eco_${name}_$pin]]
        $iterm connect $net
    }
    return $net
}

proc rebuilt_net {name pin} {
    set key [list $name $pin]
    if {[dict exists $::rebuilt_nets $key]} {
        return [dict get $::rebuilt_nets $key]
    }
    if {![dict exists $::base_netlist_cells $name]} {
        error "patch: $name is neither in the database nor in the base netlist"
    }
    set block [ord::get_db_block]
    lassign [dict get $::base_netlist_cells $name] master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst_name [expr {[find_inst $name] eq "NULL" ? $name : "eco_rebuilt_$name"}]
    set inst [odb::dbInst_create $block $master [db_name $inst_name]]
    lappend ::rebuilt_cells [$inst getName]
    lappend ::added_cells [$inst getName]

    dict for {cell_pin base_net} $pins {
        if {[[$master findMTerm $cell_pin] getIoType] ne "OUTPUT"} continue
        set net [odb::dbNet_create $block [db_name eco_rebuilt_[string trim $base_net _]]]
        [$inst findITerm $cell_pin] connect $net
        dict set ::rebuilt_nets [list $name $cell_pin] $net
    }
    dict for {cell_pin base_net} $pins {
        if {[[$master findMTerm $cell_pin] getIoType] eq "OUTPUT"} continue
        if {[dict exists $::base_netlist_drivers $base_net]} {
            set net [driver_net {*}[dict get $::base_netlist_drivers $base_net]]
        } else {
            set net [signal_net [list port $base_net]]
        }
        [$inst findITerm $cell_pin] connect $net
    }
    if {![dict exists $::rebuilt_nets $key]} {
        error "patch: base cell $name has no output $pin"
    }
    return [dict get $::rebuilt_nets $key]
}

# Constants are tied once the loads have their places
proc connect_value {inst pin value} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
    }
    if {[lindex $value 0] eq "const"} {
        lappend ::constant_pins [list [$inst getName] $pin [lindex $value 1]]
        return
    }
    $iterm connect [signal_net $value]
}

proc create_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "patch: cannot create $name, the name is taken"
    }
    lappend ::added_cells [$inst getName]
    return $inst
}

# ------------------------------------------------------------------------------
# New nets, cells and registers
# ------------------------------------------------------------------------------
# The registers become scan flops of the same size and flavor, as in the scan
# swap. Clock, scan enable and scan input follow once they have a place.

foreach name $eco_nets {
    if {[find_net $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    odb::dbNet_create $block [db_name $name]
}

set patch_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set inst [create_cell $name $master_name]
    dict set patch_cells [$inst getName] $pins
}
dict for {name pins} $patch_cells {
    set inst [$block findInst $name]
    dict for {pin value} $pins {
        connect_value $inst $pin $value
    }
}

set clock_sources {}
foreach entry $eco_registers {
    lassign $entry name master_name pins
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavor]} {
        error "patch: register $name is a $master_name, which has no scan twin"
    }
    set inst [create_cell $name SDFH${size}_ASAP7_75t_$flavor]
    dict for {pin value} $pins {
        if {$pin eq "CLK"} {
            dict set clock_sources [$inst getName] $value
            continue
        }
        connect_value $inst $pin $value
    }
}

# ------------------------------------------------------------------------------
# Rewired loads
# ------------------------------------------------------------------------------
# An output port keeps its port buffer, whose input moves. A port driven by
# anything else gets a buffer of its own.

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_pins {inst} {
    return [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc port_buffer_input {port} {
    set block [ord::get_db_block]
    set bterm [find_port $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        error "patch: no output port $port"
    }
    set net [$bterm getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [is_repeater [$driver getInst]] && [llength [$net getITerms]] == 1} {
        return [lindex [input_pins [$driver getInst]] 0]
    }
    set buffer [create_cell eco_port_buffer_$port BUFx2_ASAP7_75t_R]
    set port_net [odb::dbNet_create $block [db_name eco_port_$port]]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    lappend ::sweep_nets [$net getName]
    return [$buffer findITerm A]
}

# The release's clock gates of the pipeline stages have copies by region
# (name_region<N>), which share the original's enable. A rewired gate input
# moves on every copy too.
set region_copies {}
foreach copy [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_region\d+$} [$copy getName] -> original]} {
        dict lappend region_copies $original $copy
    }
}

set sweep_nets {}
foreach entry $eco_rewire {
    lassign $entry name pin value
    if {$name eq "port"} {
        set iterm [port_buffer_input $pin]
        set targets [list [$iterm getInst]]
        set pin [[$iterm getMTerm] getName]
    } else {
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
            error "patch: no instance $name to rewire"
        }
        set targets [list $inst]
        if {[dict exists $region_copies [$inst getName]]} {
            lappend targets {*}[dict get $region_copies [$inst getName]]
        }
    }
    foreach target $targets {
        set iterm [$target findITerm $pin]
        set old_net [$iterm getNet]
        if {$old_net ne "NULL"} {
            $iterm disconnect
            lappend sweep_nets [$old_net getName]
        }
        connect_value $target $pin $value
    }
}
lappend sweep_nets {*}[lmap name $eco_nets { [find_net $name] getName }]

# ------------------------------------------------------------------------------
# Scan chains of the base
# ------------------------------------------------------------------------------

set chains {}
foreach line [read_names $base_dir/scan_chains.txt] {
    if {[regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> chain name]} {
        dict lappend chains $chain $name
    }
}

proc chain_position {name} {
    dict for {chain members} $::chains {
        set index [lsearch -exact $members $name]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    return {}
}

# The pin that takes the scan data after the flop at this position: the next
# flop's SI, or at the end of the chain the input of the scan_out buffer, or
# the port itself where the flop drives it.
proc next_scan_pin {chain index} {
    set members [dict get $::chains $chain]
    if {$index + 1 < [llength $members]} {
        return [[[ord::get_db_block] findInst [lindex $members $index+1]] findITerm SI]
    }
    set port [find_port scan_out\[$chain\]]
    set driver [net_driver [$port getNet]]
    set last [lindex $members $index]
    if {$driver eq "" || [[$driver getInst] getName] eq $last} {
        return $port
    }
    if {![is_repeater [$driver getInst]]} {
        error "patch: scan_out\[$chain\] is driven by [[[$driver getInst] getMaster] getName]"
    }
    return [lindex [input_pins [$driver getInst]] 0]
}

proc move_pin {pin net} {
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $net
    return [$old_net getName]
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# Cells whose outputs reach no load are removed until none is left, and nets
# without pins with them. Macros, tap cells and port buffers stay. A removed
# register of the patch is dead when its QN reaches only scan inputs through
# repeaters. Its chain then closes: the next flop's SI, or the scan_out
# buffer, takes the net of its own SI, and the repeaters of its old link
# fall away with it.

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr count
        }
    }
    return $count
}

proc is_kept {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
    }
    return 0
}

proc is_dead {inst} {
    if {[is_kept $inst]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [load_count $net] > 0} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set removed_cells {}
set removed_nets  0

proc sweep {seeds} {
    set block [ord::get_db_block]
    set work $seeds
    while {[llength $work] > 0} {
        set work [lassign $work name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver [net_driver $net]
        if {$driver ne "" && [is_dead [$driver getInst]]} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                set pin_net [$iterm getNet]
                if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
                    lappend work [$pin_net getName]
                }
            }
            lappend ::removed_cells "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
            continue
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr ::removed_nets
        }
    }
}

proc scan_only_fanout {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} continue
        if {![is_repeater $inst]} {
            return 0
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![scan_only_fanout [$output getNet]]} {
                return 0
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT" && ![string match scan_out* [$bterm getName]]} {
            return 0
        }
    }
    return 1
}

set pending_registers {}
foreach name $eco_removed_registers {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        puts "patch: removed register $name is not in the database"
        continue
    }
    lappend pending_registers [$inst getName]
}

set removed_registers {}
sweep $sweep_nets
while {1} {
    set closed {}
    foreach name $pending_registers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend closed $name
            lappend removed_registers $name
            continue
        }
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL" && ![scan_only_fanout $output]} continue
        set seeds [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] ? [[$iterm getNet] getName] : [continue]}
        }]
        set position [chain_position $name]
        if {[llength $position] == 2} {
            lappend seeds [move_pin [next_scan_pin {*}$position] [[$inst findITerm SI] getNet]]
            lassign $position chain index
            dict set chains $chain [lreplace [dict get $chains $chain] $index $index]
        }
        lappend closed $name
        lappend removed_registers $name
        sweep $seeds
    }
    if {[llength $closed] == 0} break
    set pending_registers [lmap name $pending_registers { expr {$name in $closed ? [continue] : $name} }]
}
foreach name $pending_registers {
    puts "patch: removed register $name still drives logic and stays"
}

# ------------------------------------------------------------------------------
# First places of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the centroid of the pins that it connects to,
# clock and scan pins aside. Nets of more than 40 pins count by their driver
# alone. Cells that reach only other new cells take their places in later
# passes.

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_cells [lmap name $added_cells { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
set centers {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set centers [$inst getName] [inst_center $inst]
    }
}

proc neighbor_centers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set others [$net getITerms]
        if {[llength $others] + [llength [$net getBTerms]] > 40} {
            set others [net_driver $net]
        } else {
            foreach bterm [$net getBTerms] {
                lappend found [pin_center $bterm]
            }
        }
        foreach other $others {
            set name [[$other getInst] getName]
            if {$name ne [$inst getName] && [dict exists $::centers $name]} {
                lappend found [dict get $::centers $name]
            }
        }
    }
    return $found
}

set core [$block getCoreArea]
set unplaced $new_cells
for {set pass 0} {$pass < 50 && [llength $unplaced] > 0} {incr pass} {
    set left {}
    foreach name $unplaced {
        set found [neighbor_centers [$block findInst $name]]
        if {[llength $found] == 0} {
            lappend left $name
            continue
        }
        set x [expr {([tcl::mathop::+ {*}[lmap point $found { lindex $point 0 }]]) / [llength $found]}]
        set y [expr {([tcl::mathop::+ {*}[lmap point $found { lindex $point 1 }]]) / [llength $found]}]
        dict set centers $name [list $x $y]
    }
    if {[llength $left] == [llength $unplaced]} break
    set unplaced $left
}
if {[llength $unplaced] > 0} {
    puts "patch: [llength $unplaced] new cells reach no placed cell and start at the core center"
    foreach name $unplaced {
        dict set centers $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
}

proc place_at_center {inst center} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    lassign $center x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

foreach name $new_cells {
    place_at_center [$block findInst $name] [dict get $centers $name]
}

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------
# A constant input takes the nearest tie cell of its value within 10 um that
# drives fewer than 16 loads, or a new tie cell at its own place.

set tie_reach [dbu 10]
set tie_loads 16
set ties {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master_name -> level]} {
        lappend ties [list [$inst getName] [expr {$level eq "HI"}]]
    }
}

set new_ties    0
set reused_ties 0
foreach entry $constant_pins {
    lassign $entry name pin value
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [inst_center $inst] x y
    set best ""
    set best_distance $tie_reach
    foreach tie $ties {
        lassign $tie tie_name level
        if {$level != $value} continue
        set tie_inst [$block findInst $tie_name]
        set tie_net [[lindex [lmap iterm [$tie_inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        if {$tie_net ne "NULL" && [load_count $tie_net] >= $tie_loads} continue
        lassign [inst_center $tie_inst] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$distance <= $best_distance} {
            set best $tie_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [create_cell eco_tie_$new_ties [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        place_at_center $best [list $x $y]
        lappend ties [list [$best getName] $value]
        lappend new_cells [$best getName]
        incr new_ties
    } else {
        incr reused_ties
    }
    set tie_output [lindex [lmap iterm [$best getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[$tie_output getNet] eq "NULL"} {
        $tie_output connect [odb::dbNet_create $block [$best getName]_net]
    }
    [$inst findITerm $pin] connect [$tie_output getNet]
}
puts "patch: [llength $constant_pins] constant pins, $new_ties new tie cells, $reused_ties on existing ones"

# ------------------------------------------------------------------------------
# Clocks of the new registers
# ------------------------------------------------------------------------------
# The tree is traced down from the register's clock source, and from the
# copies of a clock gate, through buffers and inverters but not into other
# clock gates. The register joins the leaf net whose nearest register is
# nearest to it. A port's own net is never a leaf.

proc is_register {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc clock_leaves {root} {
    set leaves {}
    set work [list $root]
    set seen {}
    while {[llength $work] > 0} {
        set work [lassign $work net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {[llength [$net getBTerms]] == 0} {
                    dict lappend leaves [$net getName] [inst_center $inst]
                }
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            }
        }
    }
    return $leaves
}

# The clock port behind a clock net, through repeaters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[lindex [input_pins $inst] 0] getNet]
        } else {
            break
        }
    }
    error "patch: clock net [$net getName] reaches no clock port"
}

set register_clocks {}
dict for {name source} $clock_sources {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set root [signal_net $source]
    set leaves [clock_leaves $root]
    set driver [net_driver $root]
    if {$driver ne "" && [dict exists $region_copies [[$driver getInst] getName]]} {
        foreach copy [dict get $region_copies [[$driver getInst] getName]] {
            set leaves [dict merge $leaves [clock_leaves [[$copy findITerm GCLK] getNet]]]
        }
    }
    lassign [inst_center $inst] x y
    set best ""
    set best_distance inf
    dict for {leaf points} $leaves {
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best ne ""} {
        set leaf [$block findNet $best]
    } elseif {[llength [$root getBTerms]] == 0} {
        set leaf $root
    } else {
        error "patch: the tree of [$root getName] has no leaf for $name"
    }
    [$inst findITerm CLK] connect $leaf
    dict set register_clocks $name [clock_port $leaf]
    puts [format "patch: register %s on clock leaf %s, %.1f um from its nearest register" \
        $name [$leaf getName] [um [expr {$best_distance eq "inf" ? 0 : $best_distance}]]]
}

# ------------------------------------------------------------------------------
# Scan of the new registers
# ------------------------------------------------------------------------------
# Each new register follows the nearest flop of a chain of its clock: chains
# 0 to 6 carry clk_core and chain 7 clk_link. It takes that flop's scan
# enable net, and sits on the chain just ahead of the next flop's SI, so
# that any repeaters of the old link now lead to it.

set link_chain 7
set inserted {}
dict for {name clock} $register_clocks {
    set inst [$block findInst $name]
    lassign [inst_center $inst] x y
    set best ""
    set best_distance inf
    dict for {chain members} $chains {
        if {($chain == $link_chain) != ($clock eq "clk_link")} continue
        foreach member $members {
            lassign [dict get $centers $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$distance < $best_distance} {
                set best $member
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "patch: no chain carries $clock for $name"
    }
    lassign [chain_position $best] chain index
    set flop [$block findInst $best]
    [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
    set sink [next_scan_pin $chain $index]
    [$inst findITerm SI] connect [$sink getNet]
    move_pin $sink [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] $index+1 $name]
    lappend inserted $name
    puts [format "patch: register %s on chain %d after %s, %.1f um away" $name $chain $best [um $best_distance]]
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------

global_connect

set faults {}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [input_pins $inst] {
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach name $eco_nets {
    set net [find_net $name]
    if {$net ne "NULL" && [net_driver $net] eq ""} {
        lappend faults "net $name"
    }
}
# Verilog keeps nets and instances in one name space
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend faults "net [$net getName], which an instance is also called"
    }
}
if {[llength $faults] > 0} {
    error "patch: [llength $faults] faults in the patched netlist, such as [lrange $faults 0 4]"
}

set channel [open $chain_file w]
puts $channel "# chain order instance"
dict for {chain members} $chains {
    set order 0
    foreach name $members {
        puts $channel "$chain [incr order] $name"
    }
}
close $channel

set changed [changed_nets $nets_before [net_pins] $cells_before]
write_names $build_dir/eco_1_patch.nets $changed
write_names $build_dir/reports/eco_1_patch_added.txt [lmap name $new_cells {
    expr {[$block findInst $name] ne "NULL" ? "$name [[[$block findInst $name] getMaster] getName]" : [continue]}
}]
write_names $build_dir/reports/eco_1_patch_removed.txt $removed_cells

set created [llength [lmap name $new_cells { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]]
write_figures $build_dir/reports/eco_1_patch.figures [dict create \
    patch_cells       [expr {[llength $eco_cells] + [llength $eco_registers]}] \
    cells_added       $created \
    cells_rebuilt     [llength $rebuilt_cells] \
    cells_removed     [llength $removed_cells] \
    nets_removed      $removed_nets \
    registers_added   [llength $inserted] \
    registers_removed [llength $removed_registers] \
    registers_kept    [llength $pending_registers] \
    rewired_pins      [llength $eco_rewire] \
    tie_cells_added   $new_ties \
    nets_changed      [llength $changed]]

save_eco_step eco_1_patch
