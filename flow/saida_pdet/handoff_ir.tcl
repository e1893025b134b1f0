# ------------------------------------------------------------------------------
# handoff_ir.tcl -- static IR drop of each rail with its power inputs
# ------------------------------------------------------------------------------
# HANDOFF_MACRO_MW lists the power plan's adder of each macro master (name
# and mW), HANDOFF_IR_LIMIT the drop limit in percent of the supply.

source [file join [file dirname [info script]] setup.tcl]

set handoff  $::env(HANDOFF_DIR)
set ir_dir   $handoff/ir
set report   $ir_dir/$design_top.ir.rpt
set limit    $::env(HANDOFF_IR_LIMIT)
set corner   TT
file mkdir $ir_dir

read_views $corner
read_db $build_dir/6_final.odb
apply_platform_settings
read_spef $handoff/$design_top.spef

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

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

note "$design_top static IR drop at $corner, functional mode"
note "database    $build_dir/6_final.odb"
note "parasitics  $handoff/$design_top.spef"
note ""
note "Every figure here is an estimate. The fakeram Liberty exists at the typical"
note "corner only, and the cell power comes from the timer's default activity,"
note "because no workload is read."

# ------------------------------------------------------------------------------
# Power inputs
# ------------------------------------------------------------------------------

section "Liberty power by group (W)"
tee -file $report -append {report_power -digits 3}

# Each macro draws its Liberty power and the power plan's adder
section "Macro power (mW)"
set macro_adders $::env(HANDOFF_MACRO_MW)
note [format "%-56s %-18s %8s %8s %8s" instance master liberty adder total]
set macro_total 0.0
foreach inst [concat {*}[lmap master $macro_masters { get_cells -filter "ref_name == $master" * }]] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![dict exists $macro_adders $master]} {
        puts "FAIL the power plan gives no adder for $master"
        exit 1
    }
    with_output_to_variable text [list report_power -instances $inst -format json]
    if {![regexp {"total":\s*([-0-9.eE+]+)} $text -> liberty]} {
        puts "FAIL no power of $name"
        exit 1
    }
    set adder [dict get $macro_adders $master]
    set total [expr {$liberty * 1e3 + $adder}]
    set macro_total [expr {$macro_total + $total}]
    set_pdnsim_inst_power -inst $name -power [expr {$total * 1e-3}]
    note [format "%-56s %-18s %8.3f %8.3f %8.3f" $name $master [expr {$liberty * 1e3}] $adder $total]
}
note [format "%-56s %-18s %8s %8s %8.3f" "all macros" "" "" "" $macro_total]

# ------------------------------------------------------------------------------
# Drop of each rail
# ------------------------------------------------------------------------------
# The rails are fed over their M7 straps, which are the block's supply pins
# and which the SoC grid above reaches.

set figures {}
foreach net {VDD VSS} {
    section "Rail $net"
    with_output_to_variable text [list analyze_power_grid -net $net -fed_at_ports \
        -voltage_file $ir_dir/$net.voltage.csv]
    note [string trim $text]
    if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> percent]
        || ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $text -> worst]} {
        puts "FAIL no drop reported for $net"
        exit 1
    }
    set worst_pin ""
    set channel [open $ir_dir/$net.voltage.csv r]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VSS" ? $volts : -$volts}]
        if {$worst_pin eq "" || $drop > $worst_drop} {
            set worst_drop $drop
            set worst_pin "$inst/$terminal at ($x, $y) um"
        }
    }
    close $channel
    note "worst pin $worst_pin"
    dict set figures ${net}_drop_pct $percent
    dict set figures ${net}_drop_mv [format %.2f [expr {$worst * 1e3}]]
    set verdict [expr {$percent <= $limit ? "within" : "over"}]
    note [format "%s drop %.2f %% of the supply, %s the limit of %s %%" $net $percent $verdict $limit]
}

set channel [open $handoff/run/ir.figures w]
dict set figures macro_power_mw [format %.2f $macro_total]
dict for {key value} $figures {
    puts $channel [format "%-28s %s" $key $value]
}
close $channel
