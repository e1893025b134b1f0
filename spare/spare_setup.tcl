# ------------------------------------------------------------------------------
# spare_setup.tcl -- settings and shared steps of the spare cell stage
# ------------------------------------------------------------------------------
# Sourced by every step of the stage. Needs env(FLOW_BUILD) for the stage's
# own folder, env(SPARE_BASE) for the release 1.2 build folder and
# env(SPARE_PLAN) for the group centers.

source [file join [file dirname [info script]] .. flow saida_pdet setup.tcl]

set base_dir  $::env(SPARE_BASE)
set plan_file $::env(SPARE_PLAN)
file mkdir $build_dir/reports

set filler_cells {}
foreach flavor $threshold_flavors {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${master}_ASAP7_75t_$flavor
    }
}
set filler_prefix FILLER_SPARE_

# ------------------------------------------------------------------------------
# Group
# ------------------------------------------------------------------------------
# Role, cell and the tie that takes its inputs, largest cell first

set spare_roles {
    flop0  SDFHx1_ASAP7_75t_R   tielo
    flop1  SDFHx1_ASAP7_75t_R   tielo
    xor    XOR2x1_ASAP7_75t_R   tiehi
    xnor   XNOR2x1_ASAP7_75t_R  tiehi
    aoi22  AOI22x1_ASAP7_75t_R  tiehi
    oai22  OAI22x1_ASAP7_75t_R  tiehi
    ao0    AO22x1_ASAP7_75t_R   tiehi
    ao1    AO22x1_ASAP7_75t_R   tiehi
    aoi21  AOI21x1_ASAP7_75t_R  tielo
    oai21  OAI21x1_ASAP7_75t_R  tielo
    buf1   BUFx4_ASAP7_75t_L    tiehi
    inv2   INVx4_ASAP7_75t_L    tielo
    nand0  NAND2x1_ASAP7_75t_R  tielo
    nand1  NAND2x1_ASAP7_75t_R  tielo
    nor0   NOR2x1_ASAP7_75t_R   tielo
    nor1   NOR2x1_ASAP7_75t_R   tielo
    buf0   BUFx2_ASAP7_75t_R    tiehi
    inv0   INVx2_ASAP7_75t_R    tielo
    inv1   INVx2_ASAP7_75t_R    tielo
    tielo  TIELOx1_ASAP7_75t_R  {}
    tiehi  TIEHIx1_ASAP7_75t_R  {}
}

# A member stands within this distance of its group's center, in um
set group_radius 10.0

# Members are sought in rows whose middle lies within this distance of the
# planned center, and in the same distance along the row, in um.
set search_window 8.0

# Timing that the stage must keep, in ps. Setup at SS may lose what lies
# between release 1.2's +45.7 ps and the goal of +40 ps, hold at FF keeps the
# block's floor.
set spare_setup_loss 5.7
set spare_hold_floor 10.0

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

proc open_spare_step {path} {
    read_views {SS FF}
    read_db $path
    apply_platform_settings
}

proc spare_name {group role} {
    return spare_${group}_$role
}

proc write_names {path names} {
    set channel [open $path w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

proc read_names {path} {
    set channel [open $path r]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc write_figures {path figures} {
    set channel [open $path w]
    dict for {key value} $figures {
        puts $channel [format "%-22s %s" $key $value]
        puts [format "%-22s %s" $key $value]
    }
    close $channel
}

proc read_figures {path} {
    set figures {}
    foreach line [read_names $path] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    return $figures
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc spare_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

proc timing_figures {} {
    return [dict create \
        setup_wns_ss [format %.1f [sta::worst_slack -corner SS -max]] \
        setup_tns_ss [format %.1f [sta::total_negative_slack -corner SS -max]] \
        hold_wns_ss  [format %.1f [sta::worst_slack -corner SS -min]] \
        hold_wns_ff  [format %.1f [sta::worst_slack -corner FF -min]]]
}
