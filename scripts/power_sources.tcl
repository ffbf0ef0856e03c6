# IR-drop sources of the sign-off, from the TopMetal1 straps of the power grid
source flow/settings.tcl

# Chip grid assumed above the block: horizontal TopMetal2 rails, each net's rails one pitch apart,
# VSS rails on multiples of the pitch from the die's south edge and VDD rails one stagger above them
set chip_rail_layer TopMetal2
set chip_rail_pitch 150.0
set chip_rail_stagger 75.0
set chip_rail_offsets [dict create VDD $chip_rail_stagger VSS 0.0]

read_db $::env(RESULTS)/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_bottom [[$block getDieArea] yMin]
set pitch [expr {round($chip_rail_pitch * $dbu)}]

proc microns {value} {
    set text [string trimright [format %.4f [expr {double($value) / $::dbu}]] 0]
    if {[string index $text end] eq "."} {
        append text 0
    }
    return $text
}

# Feed points
# A point is placed where a rail's centre line crosses a strap shape, so a strap that the grid
# breaks or cuts short gets points only along its own pieces.
set tables {}
foreach net_name [dict keys $chip_rail_offsets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "power_sources: no net $net_name in the power grid"
        exit 1
    }
    set rail_start [expr {$die_bottom + round([dict get $chip_rail_offsets $net_name] * $dbu)}]
    set straps 0
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
                continue
            }
            if {[$box getWireShapeType] ne "STRIPE" || [$box getDX] >= [$box getDY]} {
                continue
            }
            incr straps
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set first [expr {int(ceil(double([$box yMin] - $rail_start) / $pitch))}]
            set last [expr {int(floor(double([$box yMax] - $rail_start) / $pitch))}]
            for {set rail $first} {$rail <= $last} {incr rail} {
                lappend points [list $x [expr {$rail_start + $rail * $pitch}]]
            }
        }
    }
    set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
    if {[llength $points] == 0} {
        puts "power_sources: no $chip_rail_layer rail crosses a $strap_layer strap of $net_name"
        exit 1
    }
    puts "power_sources: $net_name has [llength $points] points on $straps $strap_layer strap shapes"

    set lines {}
    foreach point $points {
        lappend lines [format {    ["%s", %s, %s],} $strap_layer [microns [lindex $point 0]] [microns [lindex $point 1]]]
    }
    lappend tables "sources.$net_name = \[\n[join $lines \n]\n\]"
}

# TOML for the sign-off's include
set output [open $::env(POWER_SOURCES) w]
puts $output "# Generated from 2_pdn.odb by scripts/power_sources.tcl (make power-sources). Do not edit."
puts $output [format "# %s rails every %s um for each net, VDD %s um above VSS" \
    $chip_rail_layer $chip_rail_pitch $chip_rail_stagger]
puts $output "\[power\]"
puts $output [join $tables \n]
close $output
