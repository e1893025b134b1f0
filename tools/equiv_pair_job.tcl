# ------------------------------------------------------------------------------
# equiv_pair_job.tcl -- eqcheck job for two netlists, register by register
# ------------------------------------------------------------------------------
# Usage: tclsh tools/equiv_pair_job.tcl -golden A.v -candidate B.v -top NAME
#            -dir RUN_DIR [-constant NAME=VALUE ..] [-clock NAME ..]
#            [-threads N] [-wall SECONDS]
# Needs env(FLOW_HOME) and env(PLATFORM_BUILD) for the platform's libraries.

set options [dict create -constant {} -clock {} -threads 8 -wall 900]
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -constant - -clock {
            dict lappend options $word [lindex $argv [incr index]]
        }
        -golden - -candidate - -top - -dir - -threads - -wall {
            dict set options $word [lindex $argv [incr index]]
        }
        default {
            error "equiv pair job: unknown option $word"
        }
    }
}
foreach required {-golden -candidate -top -dir} {
    if {![dict exists $options $required]} {
        error "equiv pair job: $required is missing"
    }
}
foreach input [list [dict get $options -golden] [dict get $options -candidate]] {
    if {![file exists $input]} {
        error "equiv pair job: $input does not exist"
    }
}

source flow/lib/platform.tcl

# eqcheck refuses a path through a symbolic link and inputs beside its job,
# so the folder is resolved and the inputs go one level below it.
file mkdir [dict get $options -dir]
set run_dir [exec realpath [dict get $options -dir]]
foreach old {in job.yaml report.json eqcheck.log eqcheck.out exit_status} {
    file delete -force $run_dir/$old
}
file mkdir $run_dir/in
file copy [dict get $options -golden] $run_dir/in/golden.v
file copy [dict get $options -candidate] $run_dir/in/candidate.v

proc quoted {words} {
    return "\[[join [lmap word $words { string cat ' $word ' }] {, }]\]"
}

set constants [lmap pair [dict get $options -constant] {
    lassign [split $pair =] name value
    string cat "$name: $value"
}]

set top [dict get $options -top]
set channel [open $run_dir/job.yaml w]
puts $channel "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted [liberty_files SS]]"
puts $channel "registers: paired"
puts $channel "clock: [quoted [dict get $options -clock]]"
puts $channel "control_rule: off"
if {[llength $constants]} {
    puts $channel "constants: {[join $constants {, }]}"
}
puts $channel "threads: [dict get $options -threads]"
puts $channel "budget_wall_s: [dict get $options -wall]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
puts "equiv pair job written to $run_dir/job.yaml"
