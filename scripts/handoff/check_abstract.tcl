# ------------------------------------------------------------------------------
# check_abstract.tcl -- pin edges, supply pins and layers of the abstract
# ------------------------------------------------------------------------------
# Usage: openroad -no_init -exit check_abstract.tcl, with CHECK_TECH_LEF
# (the kit's whole stack, so that a shape above M7 reads as one), CHECK_LEF,
# CHECK_TOP, CHECK_PIN_EDGES (edge=pattern,pattern ...), CHECK_LAYERS (the
# routing layers allowed) and CHECK_SUPPLY_LAYER.

set failed 0
proc fail {text} {
    puts "FAIL $text"
    set ::failed 1
}

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $::env(CHECK_TOP)]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    puts "FAIL $::env(CHECK_LEF) holds no macro $::env(CHECK_TOP)"
    exit 1
}
set width  [$master getWidth]
set height [$master getHeight]
puts [format "macro %s %.3f x %.3f um" [$master getName] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# A cut layer is allowed where both of its metals are.

set allowed $::env(CHECK_LAYERS)
proc layer_allowed {layer} {
    switch [$layer getType] {
        ROUTING { return [expr {[$layer getName] in $::allowed}] }
        CUT {
            set lower [$layer getLowerLayer]
            set upper [$layer getUpperLayer]
            return [expr {$lower ne "NULL" && $upper ne "NULL"
                          && [$lower getName] in $::allowed && [$upper getName] in $::allowed}]
        }
        default { return 1 }
    }
}

proc edges_of {box} {
    set edges {}
    if {[$box yMin] == 0}               { lappend edges south }
    if {[$box yMax] == $::height}       { lappend edges north }
    if {[$box xMin] == 0}               { lappend edges west }
    if {[$box xMax] == $::width}        { lappend edges east }
    return $edges
}

# ------------------------------------------------------------------------------
# Signal pins on their edges
# ------------------------------------------------------------------------------

set rules {}
foreach rule $::env(CHECK_PIN_EDGES) {
    lassign [split $rule =] edge patterns
    dict set rules $edge [split $patterns ,]
}

proc expected_edge {name} {
    dict for {edge patterns} $::rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $edge }
        }
    }
    return ""
}

set counts {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $mterm
        continue
    }
    set edge [expected_edge $name]
    if {$edge eq ""} {
        fail "pin $name has no stated edge"
        continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [$box getTechLayer]
            if {![layer_allowed $layer]} {
                fail "pin $name has a shape on [$layer getName]"
            }
            if {$edge ni [edges_of $box]} {
                fail [format "pin %s is not on the %s edge (%.3f %.3f)" $name $edge \
                    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            }
        }
    }
    if {!$shapes} {
        fail "pin $name has no shape"
    }
    dict incr counts $edge
}
dict for {edge count} $counts {
    puts "FIGURE pins on the $edge edge: $count"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# Every supply shape lies on the supply layer, and each net has straps that
# run the whole height of the block.

set supply_layer $::env(CHECK_SUPPLY_LAYER)
foreach kind {POWER GROUND} {
    if {![llength [lmap mterm $supply_pins { expr {[$mterm getSigType] eq $kind ? $mterm : [continue]} }]]} {
        fail "no $kind pin"
    }
}
foreach mterm $supply_pins {
    set straps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} {
                fail "supply pin [$mterm getName] has a shape on $layer"
            } elseif {[$box yMin] == 0 && [$box yMax] == $height} {
                incr straps
            }
        }
    }
    if {!$straps} {
        fail "supply pin [$mterm getName] has no strap across the block"
    }
    puts "FIGURE [$mterm getName] straps on $supply_layer: $straps"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------
# Each allowed routing layer is covered whole. The covered area is the union
# of the boxes, counted on the grid of their edges.

proc covered_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [$box xMin] [$box xMax] }]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [$box yMin] [$box yMax] }]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach box $boxes {
                if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
                    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {![layer_allowed $layer]} {
        fail "obstruction on [$layer getName]"
    }
    dict lappend obstructions [$layer getName] $box
}
set die_area [expr {double($width) * $height}]
foreach layer $allowed {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set share [expr {[llength $boxes] ? [covered_area $boxes] / $die_area : 0.0}]
    puts [format "FIGURE obstruction on %s covers %.1f%% of the block" $layer [expr {100 * $share}]]
    if {$share < 1.0} {
        fail [format "obstruction on %s covers %.1f%% of the block" $layer [expr {100 * $share}]]
    }
}

if {$failed} {
    exit 1
}
puts "PASS abstract: pins on their edges, supply pins on $supply_layer, obstructions on $allowed and nothing above"
