# Abstract LEF against the routed DEF: outline, pins, their edges and layers, supply straps
source flow/settings.tcl

proc fail {text} {
    puts "view_lef: FAIL, $text"
    exit 1
}

foreach name {LEF DEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "no $name to read ([expr {[info exists ::env($name)] ? $::env($name) : "$name unset"}])"
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
if {[catch {read_def $::env(DEF)} message]} {
    fail "cannot read $::env(DEF): $message"
}
if {[catch {read_lef -library $::env(LEF)} message]} {
    fail "cannot read $::env(LEF): $message"
}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "no macro $design in $::env(LEF)"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_origin [list [$die xMin] [$die yMin]]

# Edge of a box on the outline, or "inside"
proc side {box width height} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0} { return west }
    if {$x1 >= $width} { return east }
    if {$y0 <= 0} { return south }
    if {$y1 >= $height} { return north }
    return inside
}

set faults {}

# Outline, against the DEF and against the die frozen at RTL freeze (doc/plan.rst)
set width [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend faults "size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um,\
        the die is [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
}
set frozen_die {2486.40 1666.98}
if {[$master getWidth] != round([lindex $frozen_die 0] * $dbu) || [$master getHeight] != round([lindex $frozen_die 1] * $dbu)} {
    lappend faults "SIZE [expr {[$master getWidth] / double($dbu)}] BY [expr {[$master getHeight] / double($dbu)}] um,\
        not the frozen die of [join $frozen_die { x }] um"
}

# Pins of the DEF, shifted to the die's origin as in the abstract
set def_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [lindex $die_origin 0]}] [expr {[$box yMin] - [lindex $die_origin 1]}] \
                [expr {[$box xMax] - [lindex $die_origin 0]}] [expr {[$box yMax] - [lindex $die_origin 1]}]]
        }
    }
    dict set def_pins [$bterm getName] [list [$bterm getSigType] $shapes]
}

set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] $shapes]
}

# Pin count and names
set signal_count 0
set supply_count 0
set edges {}
dict for {name entry} $def_pins {
    if {![dict exists $lef_pins $name]} {
        lappend faults "pin $name of the DEF is missing"
        continue
    }
    lassign $entry type def_shapes
    lassign [dict get $lef_pins $name] lef_type lef_shapes
    if {$type ne $lef_type} {
        lappend faults "pin $name is $lef_type, the DEF has $type"
    }

    # Supply pins carry every TopMetal1 strap of the DEF
    if {$type in {POWER GROUND}} {
        incr supply_count
        set def_straps [lsort [lmap shape $def_shapes { if {[lindex $shape 0] ne $strap_layer} continue; set shape }]]
        set lef_straps [lsort [lmap shape $lef_shapes { if {[lindex $shape 0] ne $strap_layer} continue; set shape }]]
        if {![llength $def_straps]} {
            lappend faults "supply pin $name has no $strap_layer strap in the DEF"
        } elseif {$def_straps ne $lef_straps} {
            lappend faults "supply pin $name has [llength $lef_straps] $strap_layer straps, the DEF [llength $def_straps]"
        }
        continue
    }

    # Signal pins on the same edge and layer
    incr signal_count
    set def_places [lsort -unique [lmap shape $def_shapes { list [lindex $shape 0] [side [lrange $shape 1 end] $width $height] }]]
    set lef_places [lsort -unique [lmap shape $lef_shapes { list [lindex $shape 0] [side [lrange $shape 1 end] $width $height] }]]
    if {$def_places ne $lef_places} {
        lappend faults "pin $name is on [join $lef_places {, }], the DEF has it on [join $def_places {, }]"
    }
    foreach place $lef_places {
        if {[lindex $place 1] eq "inside"} {
            lappend faults "pin $name has a shape off the outline"
        }
        dict incr edges [lindex $place 1]
    }
}
dict for {name entry} $lef_pins {
    if {![dict exists $def_pins $name]} {
        lappend faults "pin $name is not in the DEF"
    }
}
if {[dict size $lef_pins] != [dict size $def_pins]} {
    lappend faults "[dict size $lef_pins] pins, the DEF has [dict size $def_pins]"
}

# Obstructions on every signal layer, and nothing on the chip's TopMetal2
set closed {}
foreach box [$master getObstructions] {
    lappend closed [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $closed} {
        lappend faults "no obstruction on $layer"
    }
}
set top_layer_shapes [llength [lsearch -all $closed TopMetal2]]
dict for {name entry} $lef_pins {
    incr top_layer_shapes [llength [lsearch -all -index 0 [lindex $entry 1] TopMetal2]]
}
if {$top_layer_shapes} {
    lappend faults "$top_layer_shapes shapes on TopMetal2, which is the chip's"
}

foreach fault $faults { puts "view_lef: $fault" }
if {[llength $faults]} {
    fail "[llength $faults] differences from the DEF"
}
puts "view_lef: PASS, [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um as frozen,\
    $signal_count signal pins on their DEF edges and layers ([join [lmap {edge count} $edges { string cat "$count " $edge }] {, }]), $supply_count supply pins with their straps,\
    obstructions on [join [lsort -unique $closed] {, }]"
