# ------------------------------------------------------------------------------
# equiv_job.tcl -- reference, netlist copy and eqcheck job for one proof
# ------------------------------------------------------------------------------
# Usage: tclsh tools/equiv_job.tcl -design design.json -netlist NET.v
#            -stages DIR -dir RUN_DIR [-remove_port NAME ..] [-constant NAME=VALUE ..]
#            [-threads N] [-wall SECONDS] [-fault OUTPUT]
# Needs env(FLOW_HOME) and env(PLATFORM_BUILD) for the platform's libraries.

package require json

set options [dict create -remove_port {} -constant {} -threads 8 -wall 900 -fault {}]
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -remove_port - -constant {
            dict lappend options $word [lindex $argv [incr index]]
        }
        -design - -netlist - -stages - -dir - -threads - -wall - -fault {
            dict set options $word [lindex $argv [incr index]]
        }
        default {
            error "equiv job: unknown option $word"
        }
    }
}
foreach required {-design -netlist -stages -dir} {
    if {![dict exists $options $required]} {
        error "equiv job: $required is missing"
    }
}

source flow/lib/platform.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set channel [open [dict get $options -design] r]
set design [json::json2dict [read $channel]]
close $channel

set top       [dict get $design top]
set rtl_files [dict get $design files]
set includes  [expr {[dict exists $design inc] ? [dict get $design inc] : {}}]
set clocks    [lmap clock [dict get $design clocks] { dict get $clock port }]
set libraries [liberty_files SS]

foreach input [list [dict get $options -netlist] [dict get $options -stages]] {
    if {![file exists $input]} {
        error "equiv job: $input does not exist"
    }
}

# ------------------------------------------------------------------------------
# Run folder
# ------------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs beside its job,
# so the folder is resolved and the inputs go one level below it.

file mkdir [dict get $options -dir]
set run_dir [exec realpath [dict get $options -dir]]
foreach old {in job.yaml report.json eqcheck.log eqcheck.out exit_status} {
    file delete -force $run_dir/$old
}
set input_dir $run_dir/in
file mkdir $input_dir

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

set ref_options [list --top $top --threads [dict get $options -threads] \
    --findings $input_dir/findings.txt -o $input_dir/ref.v]
foreach library $libraries {
    lappend ref_options --lib $library
}
foreach port [dict get $options -remove_port] {
    lappend ref_options --remove-port $port
}
foreach folder $includes {
    lappend ref_options -I $folder
}
exec gatesyn ref {*}$ref_options {*}$rtl_files >@ stdout 2>@ stderr

set kinds {}
set channel [open $input_dir/findings.txt r]
while {[gets $channel line] >= 0} {
    set kind [lindex [split $line] 0]
    if {$kind in {x z undriven full_case parallel_case latch stop}} {
        dict incr kinds $kind
    }
}
close $channel
dict for {kind count} $kinds {
    puts [format "reference finding  %-14s %6d" $kind $count]
}

# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------
# Removed ports leave the port list, and their outputs stay as inner wires,
# so that the chain's last flop keeps a load.

set channel [open [dict get $options -netlist] r]
set netlist [read $channel]
close $channel

if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\)\\s*;" $netlist header]} {
    error "equiv job: no module $top in [dict get $options -netlist]"
}
lassign $header header_start header_end
set port_list [string range $netlist $header_start $header_end]
set body [string range $netlist [expr {$header_end + 1}] end]
foreach port [dict get $options -remove_port] {
    set found [regsub "\\s*,\\s*$port\\s*(\\)\\s*;)" $port_list {\1} port_list]
    incr found [regsub "(\\(|,)\\s*$port\\s*," $port_list {\1} port_list]
    incr found [regsub "(\\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]
    if {$found != 2} {
        error "equiv job: output $port not found in the netlist"
    }
}
set netlist [string range $netlist 0 [expr {$header_start - 1}]]$port_list$body

# Deliberate fault, which turns the inverter or buffer at the named output
# into the other
if {[dict get $options -fault] ne ""} {
    set port [string map {[ {\[} ] {\]}} [dict get $options -fault]]
    set pattern "\\n\\s*(INV|BUF)x\[0-9\]+f?_ASAP7_75t_(L|R|SL)\\s+\[^;\]*\\.Y\\s*\\(\\s*$port\\s*\\)"
    if {![regexp -indices $pattern $netlist driver]} {
        error "equiv job: no inverter or buffer drives [dict get $options -fault]"
    }
    lassign $driver first last
    set cell [string range $netlist $first $last]
    if {![regsub {INVx[0-9]+} $cell {BUFx2} faulty]} {
        regsub {BUFx[0-9]+f?} $cell {INVx1} faulty
    }
    set netlist [string replace $netlist $first $last $faulty]
    puts "fault inserted: [lindex [string trim $faulty] 0] drives [dict get $options -fault]"
}

set netlist_copy $input_dir/[file tail [dict get $options -netlist]]
set channel [open $netlist_copy w]
puts -nonewline $channel $netlist
close $channel

file copy [dict get $options -stages] $input_dir/stages

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

proc quoted {words} {
    return "\[[join [lmap word $words { string cat ' $word ' }] {, }]\]"
}

set constants [lmap pair [dict get $options -constant] {
    lassign [split $pair =] name value
    string cat "$name: $value"
}]

set channel [open $run_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts $channel "  - [quoted [list in/[file tail $netlist_copy] in/ref.v.boxes]]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted $libraries]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted $clocks]"
puts $channel "control_rule: off"
if {[llength $constants]} {
    puts $channel "constants: {[join $constants {, }]}"
}
puts $channel "hints: [quoted in/stages]"
puts $channel "threads: [dict get $options -threads]"
puts $channel "budget_wall_s: [dict get $options -wall]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

puts "equiv job written to $run_dir/job.yaml"
