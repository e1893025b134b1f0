# ------------------------------------------------------------------------------
# load_check.tcl -- delivered constraints against sign-off's slacks
# ------------------------------------------------------------------------------
# Usage: sta -no_init -exit load_check.tcl, with CHECK_MODE, CHECK_CORNER,
# CHECK_SDC, CHECK_NETLIST, CHECK_SPEF, CHECK_TOP, CHECK_LIBERTY_DIR,
# CHECK_REPORT (sign-off's report.json) and CHECK_TOLERANCE_PS, and the
# platform's FLOW_HOME and PLATFORM_BUILD.

package require json
source [file join [file dirname [info script]] .. .. flow lib platform.tcl]

set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE_PS)
set failed    0

proc fail {text} {
    puts "FAIL $::mode $::corner: $text"
    set ::failed 1
}

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

set signoff_report $::env(CHECK_REPORT)
if {![file readable $signoff_report]} {
    puts "FAIL $mode $corner: no sign-off report at $signoff_report"
    exit 1
}
set channel [open $signoff_report r]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel

set expected {}
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
        puts "FAIL $mode $corner: $signoff_report has no figure $key"
        exit 1
    }
    dict set expected $side [expr {[dict get $figures $key] * 1000.0}]
}

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The clock gate copies stand in for the kit's files of the same name
foreach liberty [liberty_files $corner] {
    set copy $::env(CHECK_LIBERTY_DIR)/[file tail [regsub {\.gz$} $liberty {}]]
    if {[file exists $copy]} {
        set liberty $copy
    }
    read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Sign-off also times recovery, removal and clock gating checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set measured [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

foreach side {setup hold} {
    set apart [expr {[dict get $measured $side] - [dict get $expected $side]}]
    puts [format "FIGURE %-5s %-2s %-5s delivered %9.3f ps  sign-off %9.3f ps  apart %+7.3f ps" \
        $mode $corner $side [dict get $measured $side] [dict get $expected $side] $apart]
    if {abs($apart) > $tolerance} {
        fail [format "%s slack %.3f ps is %.3f ps from sign-off's %.3f ps, more than %s ps" \
            $side [dict get $measured $side] $apart [dict get $expected $side] $tolerance]
    }
}

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

if {$failed} {
    exit 1
}
puts "PASS $mode $corner: worst setup and hold within $tolerance ps of sign-off"
