#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# check_slvt.tcl -- share of SLVT standard cells in a layout
# ------------------------------------------------------------------------------
# Usage: tclsh scripts/check_slvt.tcl LIMIT_PCT LAYOUT.def CELLS.lef ...
#
# Counted are the instances whose LEF class is CORE, ties included. Fill and
# decap (CORE SPACER), taps (CORE WELLTAP) and macros (BLOCK) are left out. An
# SLVT cell is one whose master ends in _SL.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {[llength $argv] < 3} {
    fail "usage: check_slvt.tcl LIMIT_PCT LAYOUT.def CELLS.lef ..."
}
set limit_pct [lindex $argv 0]
set def_file  [lindex $argv 1]
set lef_files [lrange $argv 2 end]
if {![string is double -strict $limit_pct]} {
    fail "limit '$limit_pct' is not a number"
}

# ------------------------------------------------------------------------------
# Cell classes from the LEF
# ------------------------------------------------------------------------------

foreach lef $lef_files {
    if {![file readable $lef]} {
        fail "cannot read $lef"
    }
    set channel [open $lef]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {$macro ne "" && [regexp {^\s*CLASS\s+([^;]*?)\s*;} $line -> class]} {
            set cell_class($macro) $class
            set macro ""
        }
    }
    close $channel
}
if {![array exists cell_class]} {
    fail "no MACRO with a CLASS in the LEF files"
}

# ------------------------------------------------------------------------------
# Components
# ------------------------------------------------------------------------------

if {![file readable $def_file]} {
    fail "cannot read $def_file"
}
set channel [open $def_file]
set declared -1
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        break
    }
}
if {$declared < 0} {
    fail "$def_file has no COMPONENTS section"
}

set components 0
set counted    0
set slvt       0
set unknown    {}
array set left_out {}
set ended 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set ended 1
        break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
        continue
    }
    incr components
    if {![info exists cell_class($master)]} {
        lappend unknown $master
        continue
    }
    set class $cell_class($master)
    if {$class ni {CORE {CORE TIEHIGH} {CORE TIELOW}}} {
        incr left_out($class)
        continue
    }
    incr counted
    if {[string match *_SL $master]} {
        incr slvt
    }
}
close $channel

if {!$ended} {
    fail "COMPONENTS section of $def_file is not closed"
}
if {$components != $declared} {
    fail "COMPONENTS declares $declared instances, $components read"
}
if {[llength $unknown] > 0} {
    fail "[llength $unknown] instances of masters missing from the LEF files, such as [lindex $unknown 0]"
}
if {$counted == 0} {
    fail "no standard cell in $def_file"
}

# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

foreach class [lsort [array names left_out]] {
    puts [format "left out %-14s %8d" $class $left_out($class)]
}
puts [format "standard cells         %8d" $counted]
puts [format "SLVT cells             %8d" $slvt]

set share [expr {100.0 * $slvt / $counted}]
puts [format "FIGURE slvt_cells_pct %.2f" $share]
if {$share > $limit_pct} {
    puts [format "FAIL SLVT cells are %.2f%% of standard cells, limit %s%%" $share $limit_pct]
    exit 1
}
puts [format "PASS SLVT cells are %.2f%% of standard cells, limit %s%%" $share $limit_pct]
