# ------------------------------------------------------------------------------
# stage.tcl -- loading, saving and reporting of layout stages
# ------------------------------------------------------------------------------
# Sourced by the block's setup.tcl after platform.tcl.

# With more than one corner, each corner gets its own libraries, the
# fakeram views in all of them.
proc read_views {{corners SS}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach liberty [liberty_files $corners] {
            read_liberty $liberty
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach liberty [liberty_files $corner] {
            read_liberty -corner $corner $liberty
        }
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

proc open_stage {name {corners SS}} {
    read_views $corners
    read_db $::build_dir/$name.odb
    apply_platform_settings
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# The functional constraints hold the test controls at 0, which leaves their
# nets without slews. They are freed while the design is repaired and while
# the limits are counted, so that the scan enable and test mode trees meet
# the slew limit that sign-off checks in every mode.
set test_controls {scan_en test_mode}

proc free_test_controls {} {
    unset_case_analysis [get_ports $::test_controls]
}

proc hold_test_controls {} {
    set_case_analysis 0 [get_ports $::test_controls]
}

proc repair_design_with_test_controls {} {
    free_test_controls
    repair_design
    hold_test_controls
}

# Each scan input reaches the first flop of its chain only in shift mode,
# where its minimum input delay is 0 at the mean arrival of its chain's
# clock, as for the data inputs. The functional constraints hold it at 0
# instead, so the hold repair gets that path from here.
proc constrain_scan_inputs {} {
    set link_registers {}
    foreach inst [all_registers -clock clk_link -cells] {
        dict set link_registers [get_full_name $inst] 1
    }
    set ports [get_ports scan_in*]
    unset_case_analysis $ports
    foreach port $ports {
        set clock clk_core
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {[dict exists $link_registers [get_full_name [get_property $pin instance]]]} {
                set clock clk_link
            }
        }
        set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
    }
}

# The flow reads port hold up to 8 ps better than sign-off (r11). Its
# sessions load both corners, and the register nearest the mean arrival over
# both, which the port budgets count from, is another than sign-off's nearest
# at the fast corner alone. The hold repairs therefore count the data inputs'
# minimum delay from 8 ps before that reference. Setup is not touched.
set port_hold_guard 8

proc guard_port_hold {} {
    if {![info exists ::core_arrival] || ![info exists ::link_arrival]} {
        error "the constraints set no reference arrival for the port budgets"
    }
    set_input_delay {*}$::core_arrival -min [expr {-$::port_hold_guard}] [get_ports ant*]
    set_input_delay {*}$::link_arrival -min [expr {-$::port_hold_guard}] [get_ports {pkt_data* pkt_valid rpt_ready}]
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

proc macro_input_pins {} {
    set macros [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]
    return [get_pins -of_objects [get_cells $macros] -filter "direction==input"]
}

# The HB delay cells pad a path in fewer cells than buffers, but are about 2.5
# times slower at SS than at FF. The first pass frees them for every path
# with setup slack to spare, scan paths included. The second pass pads the
# antenna and macro inputs with the usual cells under the full constraints,
# and the HB cells stay barred for every later repair.
set delay_cells */HB*xp67_ASAP7*

# Options that make the layout tool's hold repair stop at the margin, as
# OpenROAD's does, come from the tool settings.
set hold_repair_options {}
if {[info exists ::env(FLOW_HOLD_OPTIONS)]} {
    set hold_repair_options $::env(FLOW_HOLD_OPTIONS)
}

proc repair_hold {margin} {
    # Antenna and macro inputs are tight for setup at SS, link ports and outputs are not.
    set antenna_inputs [get_ports ant*]
    set macro_pins     [macro_input_pins]

    set_false_path -hold -from $antenna_inputs
    set_false_path -hold -to $macro_pins
    unset_dont_use [get_lib_cells $::delay_cells]
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options

    set_dont_use $::dont_use_cells
    unset_path_exceptions -hold -from $antenna_inputs
    unset_path_exceptions -hold -to $macro_pins
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    repair_macro_hold
}

# A configuration can ask for a wider hold margin at the macro inputs
# (macro_hold_margin, in ps), since sign-off reads the gated SRAM clocks later
# than the flow's own extraction. The pass pads those pins alone.
proc repair_macro_hold {} {
    if {![info exists ::macro_hold_margin]} {
        return
    }
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] 1
        }
    }
    set register_pins {}
    foreach cell [all_registers -cells] {
        if {![dict exists $macros [get_full_name $cell]]} {
            lappend register_pins {*}[get_pins -of_objects $cell -filter "direction==input"]
        }
    }
    set_false_path -hold -to $register_pins
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin $::macro_hold_margin {*}$::hold_repair_options
    unset_path_exceptions -hold -to $register_pins
    unset_path_exceptions -hold -to [all_outputs]
}

# A setting that the configuration's own file may have given first
proc setting {name value} {
    upvar #0 $name variable
    if {![info exists variable]} {
        set variable $value
    }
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

# ------------------------------------------------------------------------------
# Closure figures after the tree
# ------------------------------------------------------------------------------

# Clock latency of each rising-edge register of a clock at one corner, midway
# between early and late. Macros are left out.
proc register_latencies {clock corner} {
    set latencies {}
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set latencies [get_full_name [get_property $pin instance]] [expr {($early + $late) / 2}]
        }
    }
    return $latencies
}

proc mean_latency {clock corner} {
    set latencies [dict values [register_latencies $clock $corner]]
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Registers at the data ports: loads of the inputs and drivers of the
# outputs, apart from clocks, resets, scan and test controls
proc port_registers {} {
    set control {^(clk_|rst_|scan_|test_mode)}
    set inputs [lmap port [all_inputs] {
        expr {[regexp $control [get_full_name $port]] ? [continue] : $port}
    }]
    set outputs [lmap port [all_outputs] {
        expr {[regexp $control [get_full_name $port]] ? [continue] : $port}
    }]
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set registers [get_full_name [get_property $pin instance]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin direction] eq "input"} {
            dict set registers [get_full_name [get_property $pin instance]] 1
        }
    }
    return $registers
}

# Largest distance of a port register's clock arrival from the mean arrival
# of its clock's registers
proc report_port_register_skew {clocks corners} {
    set registers [port_registers]
    foreach clock $clocks {
        foreach corner $corners {
            set latencies [register_latencies $clock $corner]
            set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
            set worst 0.0
            set worst_name ""
            set count 0
            dict for {name latency} $latencies {
                if {![dict exists $registers $name]} continue
                incr count
                if {abs($latency - $mean) > abs($worst)} {
                    set worst [expr {$latency - $mean}]
                    set worst_name $name
                }
            }
            puts [format "%-9s %-3s mean %6.1f ps  %4d port registers, farthest %+6.1f ps %s" \
                $clock $corner $mean $count $worst $worst_name]
        }
    }
}

proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr count
    }
    return $count
}

# Markers of a congestion or routing report, one for each violation
proc count_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Setup at the slow corner, hold at both corners, the tree and the ports, on
# the screen and in reports/NAME.rpt. Figures also go to reports/NAME.figures,
# with any that the stage adds.
proc report_closure {name {stage_figures {}}} {
    set report $::build_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    close [open $report w]
    tee -file $report -append report_design_area
    tee -file $report -append report_cell_mix
    tee -file $report -append {report_clock_skew -setup -digits 1}
    tee -file $report -append {report_clock_skew -hold -digits 1}
    tee -file $report -append {report_port_register_skew {clk_core clk_link} {SS FF}}
    tee -file $report -append {report_checks -path_delay max -corner SS -group_path_count 5 -format end}
    tee -file $report -append {report_checks -path_delay min -corner SS -group_path_count 5 -format end}
    tee -file $report -append {report_checks -path_delay min -corner FF -group_path_count 5 -format end}
    tee -file $report -append {report_checks -path_delay max -corner SS -digits 1 -format full_clock_expanded}
    free_test_controls
    tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                                + [sta::max_fanout_violation_count]}]
    hold_test_controls

    set figures [dict create \
        setup_wns_ss     [format %.1f [sta::worst_slack -corner SS -max]] \
        setup_tns_ss     [format %.1f [sta::total_negative_slack -corner SS -max]] \
        hold_wns_ss      [format %.1f [sta::worst_slack -corner SS -min]] \
        hold_wns_ff      [format %.1f [sta::worst_slack -corner FF -min]] \
        limit_violations $limit_violations \
        cells            [count_cells] \
        design_area      [format %.1f [expr {[rsz::design_area] * 1e12}]]]
    set figures [dict merge $figures $stage_figures]
    set channel [open $::build_dir/reports/$name.figures w]
    dict for {key value} $figures {
        puts $channel [format "%-17s %s" $key $value]
        puts [format "%-17s %s" $key $value]
    }
    close $channel
    return $figures
}
