# ------------------------------------------------------------------------------
# clock_gate_liberty.tcl -- kit Liberty with unconditional clock gate arcs
# ------------------------------------------------------------------------------
# Usage: tclsh clock_gate_liberty.tcl OUT_DIR LIBERTY ...
#
# The kit's clock gates carry a 'when' condition on the clock-to-output arc
# of an open gate. OpenSTA then passes no edge through a gate whose enable or
# test enable is held at 1, which leaves every register behind the gates
# untimed in scan shift. The copies drop that condition, which names an
# enable without negation, and change nothing else. The arc of a closed gate
# keeps its condition.

set out_dir [file normalize [lindex $argv 0]]
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

foreach path [lrange $argv 1 end] {
    set kept {}
    set dropped 0
    set depth 0
    set gate_pin_depth -1
    set timing_depth -1
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*pin\s*\(} $line]} {
            set pin_depth $depth
            set pin_lines {}
        }
        if {$gate_pin_depth >= 0 && [regexp {^\s*timing\s*\(\s*\)} $line]} {
            set timing_depth $depth
        }
        if {$timing_depth >= 0 && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> condition]
            && [regexp {(^|[^!\w])[A-Za-z_]} $condition]} {
            incr dropped
            continue
        }
        if {[regexp {clock_gate_out_pin\s*:\s*true} $line] && [info exists pin_depth]} {
            set gate_pin_depth $pin_depth
        }
        lappend kept $line
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            set timing_depth -1
        }
        if {$gate_pin_depth >= 0 && $depth <= $gate_pin_depth} {
            set gate_pin_depth -1
        }
    }

    set name [file tail [regsub {\.gz$} $path {}]]
    set channel [open $out_dir/$name w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "$name: $dropped conditions dropped"
}
