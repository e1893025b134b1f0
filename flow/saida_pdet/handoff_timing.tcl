# ------------------------------------------------------------------------------
# handoff_timing.tcl -- timing report of one mode and corner
# ------------------------------------------------------------------------------
# HANDOFF_MODE and HANDOFF_CORNER name the run, FLOW_SDC the mode's
# constraints. Each corner runs in a session of its own, as at sign-off.
# OpenSTA in OpenROAD times the final DEF here, because the router's own
# timer counts an output delay from the early arrival at its reference pin
# and credits reconvergence on it, where sign-off takes the late arrival
# (41 ps apart on scan_out[6] in shift at SS).

source [file join [file dirname [info script]] setup.tcl]

set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set spef    $handoff/$design_top.spef
set report  $handoff/timing/${mode}_$corner.rpt
set run_dir $handoff/run
file mkdir [file dirname $report] $run_dir

# Clock gate views from HANDOFF_LIBERTY stand in for the kit's, so that
# OpenSTA also times the registers behind a gate held open in scan shift.
set liberty_dir $::env(HANDOFF_LIBERTY)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach liberty [liberty_files $corner] {
    set copy $liberty_dir/[file tail [regsub {\.gz$} $liberty {}]]
    if {[file exists $copy]} {
        set liberty $copy
    }
    read_liberty $liberty
}
read_def $build_dir/6_final.def
read_spef $spef

# The port budgets measure the tree before the loads of the constraints
# reach the reduced net models, so the parasitics are read again after them.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ------------------------------------------------------------------------------
# Register clock arrivals
# ------------------------------------------------------------------------------
# Midway between early and late at each rising-edge register, macros left
# out, as the port budgets count them. One line a register goes to the run
# folder, from which the delivered constraints take their reference.

proc clock_arrivals {clock} {
    set arrivals {}
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set clock_figures {}
set channel [open $run_dir/arrivals_${mode}_$corner.tsv w]
foreach clock $clocks {
    set arrivals [clock_arrivals $clock]
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set nearest ""
    set nearest_gap inf
    dict for {pin time} $arrivals {
        puts $channel "$clock\t$pin\t[format %.4f $time]"
        if {abs($time - $mean) < $nearest_gap} {
            set nearest_gap [expr {abs($time - $mean)}]
            set nearest $pin
        }
    }
    dict set clock_figures $clock [dict create registers [llength $times] mean $mean \
        earliest [tcl::mathfunc::min {*}$times] latest [tcl::mathfunc::max {*}$times] \
        nearest $nearest nearest_time [dict get $arrivals $nearest]]
}
close $channel

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

close [open $report w]

proc note {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
    puts $text
}

proc section {title} {
    set rule [string repeat = 78]
    note "\n$rule\n$title\n$rule"
}

proc append_report {args} {
    tee -file $::report -append $args
}

note "$design_top timing, mode $mode, corner $corner (ps)"
note "database    $build_dir/6_final.def"
note "parasitics  $spef"
note "constraints $sdc_files"

section "Summary"
set summary [dict create \
    setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
    hold_wns  [sta::worst_slack_cmd min] hold_tns  [sta::total_negative_slack_cmd min]]
foreach key {setup_wns setup_tns hold_wns hold_tns} {
    note [format "%-12s %10.2f" $key [sta::time_sta_ui [dict get $summary $key]]]
}
append_report report_checks -path_delay max -group_path_count 5 -format end
append_report report_checks -path_delay min -group_path_count 5 -format end

section "Clocks"
note [format "%-9s %9s %9s %9s %9s  %s" clock registers earliest mean latest "register nearest the mean"]
dict for {clock figures} $clock_figures {
    dict with figures {
        note [format "%-9s %9d %9.2f %9.2f %9.2f  %s (%.2f)" $clock $registers $earliest $mean $latest \
            $nearest $nearest_time]
    }
}
append_report report_clock_latency -digits 2
append_report report_clock_skew -setup -digits 2
append_report report_clock_skew -hold -digits 2

section "Worst setup paths"
append_report report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2

section "Worst hold paths"
append_report report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2

section "Port paths"
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
foreach {delay direction ports} [list max -from $data_inputs min -from $data_inputs \
                                      max -to $data_outputs min -to $data_outputs] {
    append_report report_checks -path_delay $delay $direction $ports -group_path_count 10 -format end -digits 2
    append_report report_checks -path_delay $delay $direction $ports -group_path_count 1 \
        -format full_clock_expanded -digits 2
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set channel [open $run_dir/timing_${mode}_$corner.figures w]
dict for {key value} $summary {
    puts $channel [format "%-28s %.2f" $key [sta::time_sta_ui $value]]
}
dict for {clock figures} $clock_figures {
    foreach key {registers earliest mean latest nearest_time} {
        puts $channel [format "%-28s %s" ${clock}_$key [dict get $figures $key]]
    }
    puts $channel [format "%-28s %s" ${clock}_nearest [dict get $figures nearest]]
}
close $channel
