# ------------------------------------------------------------------------------
# clock_arrivals.tcl -- mean register clock arrival at one corner
# ------------------------------------------------------------------------------
# Run by openroad after clock_tree_report.tcl, with CHECK_CORNER set and the
# same environment. Each corner runs in a session of its own, as at sign-off,
# on the parasitics that the clock report extracted.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {FLOW_HOME PLATFORM_BUILD CHECK_DEF CHECK_SDC CHECK_WORK CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set work_dir $::env(CHECK_WORK)
set corner   $::env(CHECK_CORNER)
set spef     $work_dir/clock_tree.spef
foreach file [list $def_file $sdc_file $spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

source flow/lib/platform.tcl

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach liberty [liberty_files $corner] {
    read_liberty $liberty
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

# ------------------------------------------------------------------------------
# Mean arrival
# ------------------------------------------------------------------------------
# Midway between the early and the late arrival at each rising-edge register
# clock pin, macros left out, as the port budgets of the constraints count
# them. The SoC balances its tree to these means.

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
    fail "$sdc_file defines no clock"
}

puts [format "%-9s %-6s %10s %12s %12s %12s" clock corner registers earliest mean latest]
foreach clock $clocks {
    set head "($clock ^) r "
    set times {}
    set unread 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        set at [string first $head $text]
        if {$at < 0
            || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            incr unread
            continue
        }
        lappend times [expr {($early + $late) / 2}]
    }
    if {$unread > 0} {
        fail "$unread register clock pins of $clock at $corner have no readable arrival"
    }
    if {![llength $times]} {
        fail "$clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-9s %-6s %10d %12.1f %12.1f %12.1f" $clock $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    puts [format "FIGURE clock_mean_arrival_%s_%s_ps %.1f" $clock $corner $mean]
}

puts "PASS mean register arrival of [llength $clocks] clocks at $corner"
