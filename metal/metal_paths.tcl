# ------------------------------------------------------------------------------
# metal_paths.tcl -- slack through the nets that the fix changed
# ------------------------------------------------------------------------------
# Runs on the release 1.3 database and on the fixed layout, each with its own
# parasitics. The second run compares the two and fails where a changed net's
# worst path falls below the stage's floors. A net that the fix created has
# no start figure.

source [file join [file dirname [info script]] metal_setup.tcl]

set layout $::env(METAL_PATHS_LAYOUT)
set table  $::env(METAL_PATHS_TABLE)
set nets   [read_names $::env(METAL_PATHS_NETS)]

read_views {SS FF}
read_db $layout.odb
apply_platform_settings
set clock_tree_built 1
read_constraints
constrain_scan_inputs
read_spef $layout.spef

# Worst setup path at SS and worst hold path at FF through each net's driver
proc worst_slack {pin delay corner} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
        return -
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set rows {}
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq {}} {
        if {[info exists ::env(METAL_PATHS_START)]} {
            error "paths: no net $name in $layout"
        }
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq {}} {
        set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
    }
    lappend rows [list $name [worst_slack $driver max SS] [worst_slack $driver min FF]]
}

set channel [open $table w]
foreach row $rows {
    puts $channel $row
}
close $channel

# ------------------------------------------------------------------------------
# Comparison with the start
# ------------------------------------------------------------------------------

if {[info exists ::env(METAL_PATHS_START)]} {
    set start {}
    foreach line [read_names $::env(METAL_PATHS_START)] {
        dict set start [lindex $line 0] [lrange $line 1 end]
    }
    set worst_setup {}
    set worst_hold  {}
    set setup_loss  0.0
    set hold_loss   0.0
    foreach row $rows {
        lassign $row name setup hold
        lassign [expr {[dict exists $start $name] ? [dict get $start $name] : {- -}}] start_setup start_hold
        if {$setup ne "-"} {
            set worst_setup [expr {$worst_setup eq {} ? $setup : min($worst_setup, $setup)}]
            if {$start_setup ne "-"} {
                set setup_loss [expr {max($setup_loss, $start_setup - $setup)}]
            }
        }
        if {$hold ne "-"} {
            set worst_hold [expr {$worst_hold eq {} ? $hold : min($worst_hold, $hold)}]
            if {$start_hold ne "-"} {
                set hold_loss [expr {max($hold_loss, $start_hold - $hold)}]
            }
        }
    }
    set release [read_figures $base_dir/reports/6_final.figures]
    set setup_floor [expr {[dict get $release setup_wns_ss] - $metal_setup_loss}]
    set channel [open $build_dir/reports/metal_paths.figures w]
    foreach {key value} [list nets_checked [llength $rows] worst_setup_ss $worst_setup worst_hold_ff $worst_hold \
                             setup_loss_ps [format %.1f $setup_loss] hold_loss_ps [format %.1f $hold_loss]] {
        puts $channel [format "%-22s %s" $key $value]
    }
    close $channel
    if {$worst_setup ne {} && $worst_setup < $setup_floor} {
        error "paths: a path through a changed net has $worst_setup ps of setup at SS, below $setup_floor ps"
    }
    if {$worst_hold ne {} && $worst_hold < $metal_hold_floor} {
        error "paths: a path through a changed net has $worst_hold ps of hold at FF, below $metal_hold_floor ps"
    }
}
