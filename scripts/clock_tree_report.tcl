# ------------------------------------------------------------------------------
# clock_tree_report.tcl -- utilization, latency, skew and tree cells per clock
# ------------------------------------------------------------------------------
# Run by openroad from the repository root with FLOW_HOME, PLATFORM_BUILD,
# CHECK_DEF, CHECK_SDC and CHECK_WORK set. CHECK_PARASITICS is "extract"
# (the default, for a routed layout) or "placement" (estimated wires).

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {FLOW_HOME PLATFORM_BUILD CHECK_DEF CHECK_SDC CHECK_WORK} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set def_file   $::env(CHECK_DEF)
set sdc_file   $::env(CHECK_SDC)
set work_dir   $::env(CHECK_WORK)
set parasitics extract
if {[info exists ::env(CHECK_PARASITICS)]} {
    set parasitics $::env(CHECK_PARASITICS)
}
foreach file [list $def_file $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $work_dir

source flow/lib/platform.tcl

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

set corners {SS FF}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach liberty [liberty_files $corner] {
        read_liberty -corner $corner $liberty
    }
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$def_file holds no design"
}

set ::clock_tree_built 1
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

if {$parasitics eq "extract"} {
    if {$routed_nets == 0} {
        fail "$def_file has no routed signal net to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $work_dir/clock_tree.spef
    foreach corner $corners {
        read_spef -corner $corner $work_dir/clock_tree.spef
    }
} elseif {$parasitics eq "placement"} {
    puts "note: wires estimated from placement"
    source $layer_rc
    estimate_parasitics -placement
} else {
    fail "CHECK_PARASITICS is '$parasitics', not extract or placement"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Standard cells, taps and macros over the core. Fill and decap (CORE SPACER)
# are left out.

proc area_um2 {width height} {
    return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

set core [$block getCoreArea]
set core_area [area_um2 [$core dx] [$core dy]]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [area_um2 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {$core_area <= 0.0 || $cell_count == 0} {
    fail "no core area or no standard cell in $def_file"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f um2, standard cells and taps %.1f um2 (%d), macros %.1f um2" \
    $core_area $cell_area $cell_count $macro_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------
# The latency report gives the least and the greatest network latency over the
# clock's register pins on the rising edge. Skew is their difference. The
# derated figures take the early arrival at the earliest pin and the late one
# at the latest, so that 5% of the latency on each side adds to the spread.
# The nominal figures repeat the report without the derates.

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
    fail "$sdc_file defines no clock"
}

proc clock_latency {clock corner report} {
    file delete $report
    report_clock_latency -clocks $clock -scenes $corner -digits 1 > $report
    if {![file exists $report]} {
        fail "no latency report for $clock at $corner"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel

    if {![regexp {rise -> rise\n(.*?)\n\n} "$text\n\n" -> rising]} {
        fail "latency report of $clock at $corner has no rising edge section"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $rising -> low high]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $rising -> skew]} {
        fail "cannot read the latency of $clock at $corner"
    }
    return [list $low $high $skew]
}

puts [format "%-9s %-6s %12s %12s %10s" clock corner "latency min" "latency max" skew]
foreach corner $corners {
    foreach clock $clocks {
        lassign [clock_latency $clock $corner $work_dir/latency_${clock}_$corner.rpt] low high skew
        puts [format "%-9s %-6s %12.1f %12.1f %10.1f" $clock $corner $low $high $skew]
        puts "FIGURE clock_latency_min_${clock}_${corner}_ps $low"
        puts "FIGURE clock_latency_max_${clock}_${corner}_ps $high"
        puts "FIGURE clock_skew_${clock}_${corner}_ps $skew"
    }
}

foreach edge {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate $edge 1.0 $kind
    }
}
puts [format "%-9s %-6s %12s %12s %10s  (no derates)" clock corner "latency min" "latency max" skew]
foreach corner $corners {
    foreach clock $clocks {
        lassign [clock_latency $clock $corner $work_dir/latency_nominal_${clock}_$corner.rpt] low high skew
        puts [format "%-9s %-6s %12.1f %12.1f %10.1f" $clock $corner $low $high $skew]
        puts "FIGURE clock_skew_nominal_${clock}_${corner}_ps $skew"
    }
}

# ------------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------------
# Buffers and inverters from each clock port down to the register and macro
# clock pins, through the clock gates, which are counted apart. A clock that
# reaches its registers without one buffer has no tree.

proc tree_outputs {instance} {
    set nets {}
    foreach term [$instance getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

puts [format "%-9s %12s %12s" clock "tree cells" "clock gates"]
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no port net for $clock"
    }
    set repeaters 0
    set gates 0
    set seen {}
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set instance [$term getInst]
                set master [[$instance getMaster] getName]
                if {[dict exists $seen [$instance getName]]} continue
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    incr repeaters
                } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
                    incr gates
                } else {
                    continue
                }
                dict set seen [$instance getName] 1
                lappend next {*}[tree_outputs $instance]
            }
        }
        set nets $next
    }
    if {$repeaters == 0} {
        fail "$clock reaches its registers through no buffer"
    }
    puts [format "%-9s %12d %12d" $clock $repeaters $gates]
    puts "FIGURE clock_tree_cells_$clock $repeaters"
    puts "FIGURE clock_gates_$clock $gates"
}

puts "PASS utilization, insertion delay, skew and tree cells of [llength $clocks] clocks at [join $corners { and }]"
