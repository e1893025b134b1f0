# ------------------------------------------------------------------------------
# cell_breakdown.tcl -- standard cells of a layout stage by origin
# ------------------------------------------------------------------------------

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $::env(PLATFORM_BUILD)/asap7_tech_1x_201209_m7.lef
foreach flavor {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256} {
    read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(BREAKDOWN_DEF)

set block [ord::get_db_block]

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

# Hold buffers are sorted by the first pin past the buffers that they feed
proc hold_endpoint {inst} {
    set seen {}
    set frontier [list $inst]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    set master [[$load_inst getMaster] getName]
                    if {[[$load_inst getMaster] isBlock]} {
                        return macro
                    }
                    if {[is_repeater $master]} {
                        if {![dict exists $seen [$load_inst getName]]} {
                            dict set seen [$load_inst getName] 1
                            lappend next $load_inst
                        }
                        continue
                    }
                    set pin [[$load getMTerm] getName]
                    if {$pin eq "SI"} {
                        return scan
                    }
                    if {[regexp {^(DFF|SDF|ICG)} $master]} {
                        return register
                    }
                    return logic
                }
                foreach bterm [[$iterm getNet] getBTerms] {
                    return port
                }
            }
        }
        set frontier $next
    }
    return unknown
}

# Port inputs whose first register a hold buffer pads
proc driven_by_port {inst} {
    set current $inst
    for {set depth 0} {$depth < 20} {incr depth} {
        set input ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return 0
        }
        if {[llength [$input getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater [[$driver getMaster] getName]]} {
            return 0
        }
        set current $driver
    }
    return 0
}

set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match TAP* [$master getName]]} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match cts_* $name]} {
        set kind "clock tree"
    } elseif {[string match hold* $name]} {
        set endpoint [hold_endpoint $inst]
        if {$endpoint eq "register" && [driven_by_port $inst]} {
            set endpoint "port input"
        }
        set kind "hold, $endpoint"
    } elseif {[string match ICG* [$master getName]] && [regexp {_region[0-9]+$} $name]} {
        set kind "clock gate copies"
    } elseif {[regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire|remap|clone|gate_clone|input|output|place|rpt_ready_buffer)} $name prefix]} {
        set kind "timing and electrical repair"
    } else {
        set kind "synthesis"
    }
    dict incr counts $kind
}

if {[dict size $counts] == 0} {
    error "no standard cells in $::env(BREAKDOWN_DEF)"
}
set total 0
dict for {kind count} $counts {
    incr total $count
}
foreach kind [lsort [dict keys $counts]] {
    puts [format "%-30s %8d" $kind [dict get $counts $kind]]
}
puts [format "%-30s %8d" total $total]
