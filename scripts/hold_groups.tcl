# ------------------------------------------------------------------------------
# hold_groups.tcl -- register hold padding by clock branch pair
# ------------------------------------------------------------------------------
# Run by openroad from the repository root with FLOW_HOME, PLATFORM_BUILD,
# GROUPS_DEF, GROUPS_SPEF, GROUPS_SDC and GROUPS_OUT set. Writes one line per
# padded register endpoint, which scripts/hold_groups.py sorts into groups.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {FLOW_HOME PLATFORM_BUILD GROUPS_DEF GROUPS_SPEF GROUPS_SDC GROUPS_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {GROUPS_DEF GROUPS_SPEF GROUPS_SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}

source flow/lib/platform.tcl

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
read_def $::env(GROUPS_DEF)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(GROUPS_SPEF)
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Padded endpoints
# ------------------------------------------------------------------------------
# Each hold buffer is counted at the first pin past the buffers that it feeds.
# Buffers whose chain starts at a port are left out, as are endpoints that
# are no register data pin.

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc first_endpoint {inst} {
    set frontier [list $inst]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            set net [output_net $current]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[is_repeater [[$load_inst getMaster] getName]]} {
                    if {![dict exists $seen [$load_inst getName]]} {
                        dict set seen [$load_inst getName] 1
                        lappend next $load_inst
                    }
                    continue
                }
                return $load
            }
        }
        set frontier $next
    }
    return NULL
}

proc fed_by_port {inst} {
    set current $inst
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [input_net $current]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater [[$driver getMaster] getName]]} {
            return 0
        }
        set current $driver
    }
    return 0
}

set padding {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set endpoint [first_endpoint $inst]
    if {$endpoint eq "NULL"} continue
    set master [[$endpoint getInst] getMaster]
    if {[$master isBlock]} continue
    if {![regexp {^(DFF|SDF)} [$master getName]] || [[$endpoint getMTerm] getName] ne "D"} continue
    if {[fed_by_port $inst]} continue
    dict incr padding "[[$endpoint getInst] getName]/D"
}
if {![dict size $padding]} {
    fail "no hold buffer in front of a register data pin"
}
puts "padded register endpoints [dict size $padding], buffers [tcl::mathop::+ {*}[dict values $padding]]"

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------
# The clock path of a register is the list of cells from the clock port down
# to it. Its branch is the nearest clock gate above it, or its leaf buffer
# where no gate is on the way.

proc clock_path {inst_name} {
    set path {}
    set inst [[ord::get_db_block] findInst $inst_name]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set path [linsert $path 0 [$driver getName]]
        set clock_input [$driver findITerm CLK]
        if {$clock_input eq "NULL"} {
            set net [input_net $driver]
        } else {
            set net [$clock_input getNet]
        }
    }
    return $path
}

proc branch_of {path} {
    set block [ord::get_db_block]
    for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $path $index]
        if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
            return "gate $name"
        }
    }
    return "free [lindex $path end]"
}

proc output_pin {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return "$inst_name/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# Rising clock arrival of a pin at one corner, midway between early and late
proc arrival {pin_name corner} {
    set ::arrival_pin [get_pins $pin_name]
    set ::arrival_corner $corner
    if {[catch {with_output_to_variable ::arrival_text {
            report_arrival -scene $::arrival_corner -digits 3 $::arrival_pin
        }} message]} {
        fail "no arrival at $pin_name: $message"
    }
    foreach clock {clk_core clk_link} {
        set head "($clock ^) r "
        set at [string first $head $::arrival_text]
        if {$at < 0} continue
        if {[scan [string range $::arrival_text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2}]
        }
    }
    fail "cannot read the clock arrival at $pin_name"
}

# ------------------------------------------------------------------------------
# Worst hold path of each padded endpoint
# ------------------------------------------------------------------------------

set out [open $::env(GROUPS_OUT) w]
puts $out [join {endpoint buffers launch capture launch_branch capture_branch parting
    arrival_launch_ss arrival_capture_ss arrival_parting_ss
    arrival_launch_ff arrival_capture_ff arrival_parting_ff slack_ff} "\t"]
set written 0
dict for {endpoint buffers} $padding {
    set path_end [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes FF]
    if {$path_end eq ""} continue
    set start [get_full_name [get_property $path_end startpoint]]
    set slack [format %.2f [get_property $path_end slack]]
    if {[string first / $start] < 0} continue
    set launch [string range $start 0 [expr {[string last / $start] - 1}]]
    set launch_inst [$block findInst $launch]
    if {$launch_inst eq "NULL"} {
        set launch [string map {[ \\[ ] \\]} $launch]
        set launch_inst [$block findInst $launch]
    }
    if {$launch_inst eq "NULL" || [[$launch_inst getMaster] isBlock]} continue
    set capture [file dirname $endpoint]
    set launch_path [clock_path $launch]
    set capture_path [clock_path $capture]
    set parting ""
    foreach a $launch_path b $capture_path {
        if {$a ne $b} break
        set parting $a
    }
    set line [list $endpoint $buffers $launch $capture [branch_of $launch_path] [branch_of $capture_path] $parting]
    foreach corner $corners {
        lappend line [arrival $launch/CLK $corner] [arrival $capture/CLK $corner]
        lappend line [expr {$parting eq "" ? "" : [arrival [output_pin $parting] $corner]}]
    }
    lappend line $slack
    puts $out [join $line "\t"]
    incr written
}
close $out
if {!$written} {
    fail "no hold path found to a padded register endpoint"
}
puts "PASS $written padded register endpoints written to $::env(GROUPS_OUT)"
