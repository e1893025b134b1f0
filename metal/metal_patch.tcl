# ------------------------------------------------------------------------------
# metal_patch.tcl -- spares rewired and changed nets globally routed
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] metal_setup.tcl]

open_metal_step $base_dir/6_final.odb
source $patch_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# The spares and their tie nets are dont_touch since release 1.3. They are
# freed for the edit and held again after it.

set_routing_layers -signal $fix_layers
global_route -start_incremental

foreach name $metal_new_nets {
    odb::dbNet_create $block $name
}

set changed_nets {}
set freed {}
foreach move $metal_moves {
    lassign $move inst_name pin_name old_name new_name
    set inst [$block findInst $inst_name]
    set net  [$block findNet $new_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "patch: $inst_name or $new_name is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {($old eq "NULL" && $old_name ne "") || ($old ne "NULL" && [$old getName] ne $old_name)} {
        error "patch: $inst_name/$pin_name is not on $old_name"
    }
    foreach object [list $inst $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend freed $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set changed_nets [$old getName] $old
    }
    $iterm connect $net
    dict set changed_nets $new_name $net
}

# Every changed net loses its wires and is routed again
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/metal_1_patch_congestion.rpt
global_connect

foreach object $freed {
    $object setDoNotTouch 1
}
write_names $build_dir/reports/metal_changed_nets.txt [lsort [dict keys $changed_nets]]
write_db $build_dir/metal_1_patch.odb
