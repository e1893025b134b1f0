# ------------------------------------------------------------------------------
# stage.tcl -- loading, saving and reporting of layout stages
# ------------------------------------------------------------------------------
# Sourced by the block's setup.tcl after platform.tcl.

proc read_views {corner} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach liberty [liberty_files $corner] {
        read_liberty $liberty
    }
}

proc read_constraints {} {
    foreach sdc $::sdc_files {
        read_sdc $sdc
    }
}

proc apply_platform_settings {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    source $::layer_rc
    set_dont_use $::dont_use_cells
}

# Wire estimates before routing come from the middle layers, which carry
# most of the block's nets, in place of the platform's averages.
proc set_placement_wire_rc {} {
    set_wire_rc -signal -layers {M3 M4 M5}
    set_wire_rc -clock -layers {M5}
}

proc open_stage {name} {
    read_views SS
    read_db $::build_dir/$name.odb
    apply_platform_settings
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Optional steps that other scripts of the block add, such as scan
proc run_hook {name} {
    set script $::block_dir/$name.tcl
    if {[file exists $script]} {
        puts "hook: $script"
        uplevel #0 [list source $script]
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Standard cells by area, and the share of SLVT cells
proc report_cell_mix {} {
    set count 0
    set area 0.0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr count
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    puts [format "standard cells      %8d" $count]
    puts [format "cell area um2       %10.1f" $area]
    puts [format "SLVT cells pct      %10.1f" [expr {$count ? 100.0 * $slvt / $count : 0}]]
}

# Utilization, setup slack at the slow corner and placement legality, on the
# screen and in reports/NAME.rpt
proc report_stage {name} {
    set report $::build_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    close [open $report w]
    estimate_parasitics -placement
    tee -file $report -append report_design_area
    tee -file $report -append report_cell_mix
    tee -file $report -append {report_worst_slack -max -digits 1}
    tee -file $report -append {report_tns -max -digits 1}
    tee -file $report -append {report_checks -path_delay max -group_path_count 5 -format end}
    tee -file $report -append {report_checks -path_delay max -digits 1}
    check_placement -verbose -report_file_name $::build_dir/reports/$name.placement
    tee -file $report -append {puts "placement legal"}
}
