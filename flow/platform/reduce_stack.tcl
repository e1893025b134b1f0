# ------------------------------------------------------------------------------
# reduce_stack.tcl -- ASAP7 views with M8, M9, V7 and V8 removed
# ------------------------------------------------------------------------------
# Usage: tclsh reduce_stack.tcl KIT_DIR OUT_DIR

set kit_dir [file normalize [lindex $argv 0]]
set out_dir [file normalize [lindex $argv 1]]
file mkdir $out_dir

# V9 and Pad stand on M9 alone, with no via left to reach them from M7, so
# they go with it. The router's checker refuses a cut layer without a via.
set removed_layers {M8 V7 V8 M9 V9 Pad}
set removed_metals {8 9 10}

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc uses_removed_layer {text} {
    foreach layer $::removed_layers {
        if {[regexp "\\m$layer\\M" $text]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
# LAYER, VIA and VIARULE blocks run from a header in the first column to
# 'END name'. A block is dropped if it is one of the removed layers or if its
# body names one, so VIA9Pad and Pad_M9 go with M9.

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kept {}
set block {}
set block_name ""
set dropped {}
foreach line [read_lines $tech_lef] {
    if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block_name $name
        set block [list $line]
        continue
    }
    if {$block_name ne ""} {
        lappend block $line
        if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
            if {$block_name in $removed_layers || [uses_removed_layer [join $block \n]]} {
                lappend dropped $block_name
            } else {
                lappend kept {*}$block
            }
            set block_name ""
        }
        continue
    }
    lappend kept $line
}
write_lines $out_dir/asap7_tech_1x_201209_m7.lef $kept
puts "tech LEF: dropped [join $dropped {, }]"

# ------------------------------------------------------------------------------
# Layer RC and tracks
# ------------------------------------------------------------------------------

foreach name {setRC.tcl openRoad/make_tracks.tcl} {
    set kept {}
    foreach line [read_lines $kit_dir/$name] {
        if {[uses_removed_layer $line]} continue
        lappend kept $line
    }
    write_lines $out_dir/[file rootname [file tail $name]]_m7.tcl $kept
}

# ------------------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------------------
# OpenRCX numbers metals by routing level and reads the tables in order of
# that number. Blocks of M8, M9 and Pad, and every table of another metal
# against them, are dropped, which leaves M1 to M7 at their own levels.

set level_map {}
set next_level 1
for {set level 1} {$level <= 10} {incr level} {
    if {$level in $removed_metals} continue
    dict set level_map $level $next_level
    incr next_level
}
set level_count [expr {$next_level - 1}]

proc renumber {header} {
    set words {}
    foreach word [split $header] {
        if {[string is integer -strict $word] && [dict exists $::level_map $word]} {
            set word [dict get $::level_map $word]
        }
        lappend words $word
    }
    return [join $words " "]
}

# Only the header lines of the tables carry level numbers. The widths and
# distances in their rows are left as they are.
proc names_removed_metal {header} {
    foreach word [lrange [split $header] 1 end] {
        if {[string is integer -strict $word] && $word in $::removed_metals} { return 1 }
    }
    return 0
}

set kept {}
set skipping 0
foreach line [read_lines $kit_dir/rcx_patterns.rules] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend kept "LayerCount $level_count"
        continue
    }
    if {[regexp {^Metal\s+\d+} $line]} {
        set skipping [names_removed_metal $line]
        if {!$skipping} { lappend kept [renumber $line] }
        continue
    }
    if {[regexp {^END DensityModel} $line]} {
        set skipping 0
    }
    if {!$skipping} { lappend kept $line }
}
write_lines $out_dir/rcx_patterns_m7.rules $kept
puts "extraction rules: $level_count metals"
