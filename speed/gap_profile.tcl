# ------------------------------------------------------------------------------
# gap_profile.tcl -- failing setup endpoints by path class at SS
# ------------------------------------------------------------------------------
# GAP_DB names the database, GAP_SPEF its parasitics (placement estimates when
# unset) and GAP_REPORT the table. The constraints are FLOW_SDC's. With
# GAP_WINDOW_PS, endpoints up to that slack are read too, so that a class
# that meets timing still shows its worst path.

source [file join [file dirname [info script]] .. flow saida_pdet setup.tcl]

read_views SS
read_db $::env(GAP_DB)
apply_platform_settings

# Clocks are ideal until the tree is built
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_constraints

if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
    read_spef $::env(GAP_SPEF)
    set parasitics "extracted ([file tail $::env(GAP_SPEF)])"
} else {
    set_placement_wire_rc
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------
# A path goes to the first class whose rule it meets, in this order. The
# bank macros sit under u_bank_pair_N, the read chain ends at the center's
# context_s2 register.

set class_names {
    read     "bank read chain to the center"
    write    "center to the bank write and address legs"
    combiner "combiner multiply, tree and squares"
    detector "detector and updater"
    lanes    "antenna inputs, transport stages and aligner"
    table    "sequencer to stream table"
    crossing "crossings and resets"
    link     "link domain"
    other    "status, report queue and other"
}

proc path_class {start end start_clock end_clock} {
    set bank {u_context_engine.u_bank_pair_*}
    if {$start_clock ne $end_clock || [string match rst_* $start]
        || [regexp {reset_sync|reset_in_|u_sync_} $start]} {
        return crossing
    }
    if {[string match $bank $start] && [string match *context_s2* $end]} {
        return read
    }
    if {[regexp {u_bank_pair_[0-9]+\.u_bank_(inner|outer)\.u_ram/} $end]} {
        return write
    }
    if {[string match *u_combiner.* $end]} {
        return combiner
    }
    if {[regexp {u_detector\.|u_estimate_updater\.|u_context_pipe\.} $end]} {
        return detector
    }
    if {[string match ant* $start] || [regexp {u_lane_input_|u_lane_aligner\.} $end]} {
        return lanes
    }
    if {[regexp {u_stream_table|u_context_sequencer\.} $end]} {
        return table
    }
    if {$end_clock eq "clk_link"} {
        return link
    }
    return other
}

# ------------------------------------------------------------------------------
# Failing endpoints
# ------------------------------------------------------------------------------

set window 0.0
if {[info exists ::env(GAP_WINDOW_PS)]} {
    set window $::env(GAP_WINDOW_PS)
}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]

set counts {}
set failing 0
set worst {}
set tns {}
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock   [get_property $path_end endpoint_clock]
    if {$start_clock ne ""} { set start_clock [get_full_name $start_clock] }
    if {$end_clock ne ""}   { set end_clock [get_full_name $end_clock] }
    set slack [get_property $path_end slack]
    set class [path_class $start $end $start_clock $end_clock]
    if {![dict exists $counts $class]} {
        dict set counts $class 0
        dict set tns $class 0.0
    }
    if {$slack < 0} {
        dict incr counts $class
        dict set tns $class [expr {[dict get $tns $class] + $slack}]
        incr failing
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $path_end $start $end]
    }
}

# ------------------------------------------------------------------------------
# Split of a path into logic, wire and clock
# ------------------------------------------------------------------------------
# Logic is every cell arc of the data path from the launching clock, the
# SRAM's access included, wire every net arc. The clock part is the launch
# latency less the capture latency with the pessimism credit, and the setup
# time and uncertainty stand apart.

proc path_split {path_end} {
    set logic 0.0
    set wire 0.0
    set previous ""
    set first ""
    foreach point [get_property $path_end points] {
        if {$first eq ""} {
            set first [get_property $point arrival]
        }
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                set logic [expr {$logic + $step}]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }

    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set from [get_pins -quiet $start]
    if {$from eq ""} { set from [get_ports $start] }
    set to [get_pins -quiet $end]
    if {$to eq ""} { set to [get_ports $end] }
    with_output_to_variable text {
        report_checks -path_delay max -from $from -to $to -digits 2
    }
    set figures [dict create launch 0.0 capture 0.0 pessimism 0.0 uncertainty 0.0 setup 0.0]
    set seen 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
            dict set figures [expr {$seen == 0 ? "launch" : "capture"}] $delay
            incr seen
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set figures pessimism $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
            dict set figures uncertainty $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> delay]} {
            dict set figures setup $delay
        }
    }
    if {$seen != 2} {
        error "no launch and capture clock network delay in the report of $start -> $end"
    }
    set clock [expr {[dict get $figures launch] - [dict get $figures capture] - [dict get $figures pessimism]}]

    # A path from a macro's output starts after the macro's access time
    if {[get_ports -quiet $start] eq ""} {
        set logic [expr {$logic + $first - [dict get $figures launch]}]
    }
    return [list $logic $wire $clock [dict get $figures setup] [dict get $figures uncertainty]]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set report [open $::env(GAP_REPORT) w]
proc line {text} {
    puts $::report $text
    puts $text
}

line "layout      $::env(GAP_DB)"
line "parasitics  $parasitics"
line "constraints $::sdc_files"
line [format "setup       WNS %.1f ps, TNS %.1f ps, %d failing endpoints at SS, %d read up to %.0f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] $failing [llength $ends] $window]
line ""
line [format "%-8s %-46s %6s %9s %10s %7s %7s %7s %6s %6s" \
    class description count "worst ps" "TNS ps" logic wire clock setup uncert]
dict for {class description} $class_names {
    if {![dict exists $counts $class]} {
        line [format "%-8s %-46s %6d %9s %10s" $class $description 0 - -]
        continue
    }
    lassign [dict get $worst $class] slack path_end
    lassign [path_split $path_end] logic wire clock setup uncertainty
    line [format "%-8s %-46s %6d %9.1f %10.1f %7.1f %7.1f %7.1f %6.1f %6.1f" $class $description \
        [dict get $counts $class] $slack [dict get $tns $class] $logic $wire $clock $setup $uncertainty]
}
line ""
line "worst path of each class"
dict for {class description} $class_names {
    if {![dict exists $worst $class]} continue
    lassign [dict get $worst $class] slack path_end start end
    line [format "%-8s %8.1f  %s -> %s" $class $slack $start $end]
}

# Read path of each bank, with its clock part: the skew between the bank's
# clock pin and the center register, less the pessimism credit
line ""
line [format "%-44s %9s %7s %7s %7s" "read path from bank" "slack ps" logic wire clock]
set center [get_pins -quiet u_context_engine.u_context_pipe.context_s2*/D]
set banks [lmap cell [get_cells -quiet *u_bank_pair_*.u_bank_*.u_ram] { get_full_name $cell }]
foreach bank [lsort $banks] {
    set path_end [lindex [find_timing_paths -path_delay max -from [get_cells $bank] -to $center] 0]
    if {$path_end eq ""} {
        error "no read path from $bank to the center register"
    }
    lassign [path_split $path_end] logic wire clock
    line [format "%-44s %9.1f %7.1f %7.1f %7.1f" $bank [get_property $path_end slack] $logic $wire $clock]
}
close $report
