# ------------------------------------------------------------------------------
# scan_swap.tcl -- scan flop swap after the floorplan
# ------------------------------------------------------------------------------
# Sourced by place.tcl between the floorplan and global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
    error "scan swap: no net scan_en"
}

# ------------------------------------------------------------------------------
# Flops kept out of the chains
# ------------------------------------------------------------------------------
# Reset synchronizers and whole level synchronizers. The handshake flops with
# an asynchronous clear are DFFASRHQN cells, which the swap never takes.

set unscanned_patterns {
    u_core_reset_sync.*
    u_link_reset_sync.*
    u_core_reset_in_link*
    u_link_reset_in_core*
    *u_sync_*
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# SDFH has pins that DFFHQN lacks, so each flop is rebuilt under its own name
# on the same nets and place. SI stays on the flop's own QN until stitching,
# so that placement already sees about the load that the chain adds there.

set swapped  {}
set excluded {}
set flops    {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavor]} {
        lappend flops [list $inst $size $flavor]
    }
}

foreach flop $flops {
    lassign $flop inst size flavor
    set name [$inst getName]
    set kept 0
    foreach pattern $unscanned_patterns {
        if {[string match $pattern $name]} {
            set kept 1
            break
        }
    }
    if {$kept} {
        dict incr excluded [join [lrange [split $name .] 0 end-1] .]
        continue
    }

    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan swap: no master SDFH${size}_ASAP7_75t_$flavor"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    set status   [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set group    [$inst getGroup]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]

    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    dict incr swapped [$scan_master getName]
}

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

set swapped_total 0
dict for {master count} $swapped {
    puts [format "scan swap  %-36s %6d" $master $count]
    incr swapped_total $count
}
dict for {unit count} $excluded {
    puts [format "kept out   %-36s %6d" $unit $count]
}
puts [format "scan flops %-36s %6d" total $swapped_total]
puts [format "kept out   %-36s %6d" total [::tcl::mathop::+ 0 {*}[dict values $excluded]]]

set asynchronous 0
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        incr asynchronous
    }
}
puts [format "kept out   %-36s %6d" "asynchronous clear" $asynchronous]
