# ------------------------------------------------------------------------------
# metal_setup.tcl -- settings and shared steps of the metal-only fix
# ------------------------------------------------------------------------------
# Sourced by every step of the stage. Needs env(FLOW_BUILD) for the stage's
# own folder, env(METAL_BASE) for the release 1.3 build folder and
# env(METAL_PATCH) for the gate-level patch.

source [file join [file dirname [info script]] .. flow saida_pdet setup.tcl]

set base_dir   $::env(METAL_BASE)
set patch_file $::env(METAL_PATCH)
file mkdir $build_dir/reports

# The fix routes its nets on M2 to M5, so that M6, M7, V5 and V6 stay as
# release 1.3 has them.
set fix_layers M2-M5

# Timing that the stage must keep, in ps. Setup at SS may lose what lies
# between release 1.3's +45.7 ps at sign-off and the goal of +40 ps, hold at FF
# keeps the block's floor.
set metal_setup_loss 5.7
set metal_hold_floor 10.0

set filler_cells {}
foreach flavor $threshold_flavors {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${master}_ASAP7_75t_$flavor
    }
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

proc open_metal_step {path} {
    read_views {SS FF}
    read_db $path
    apply_platform_settings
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

proc read_figures {path} {
    set figures {}
    foreach line [read_names $path] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    return $figures
}
