# Idle outputs of a routed block kept free of the wires and vias of every other net
source flow/settings.tcl
source flow/idle_outputs.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
if {[info exists ::env(IDLE_OUTPUTS_CASE)]} {
    source $::env(IDLE_OUTPUTS_CASE)
}

set idle [idle_outputs $block]
if {[llength $idle] == 0} {
    puts "idle_outputs: FAIL, no idle output in $::env(DEF)"
    exit 1
}

# Guarded rectangles by layer, in buckets of 10 um: the pin's shapes on Metal1 and Via1, where a
# wire would short it or a via land on it, the Metal1 keep-outs on Metal1, and the Metal2 keep-outs
# on Via1 and Metal2
set size [expr {10 * [$block getDbUnitsPerMicron]}]
set guards {}
proc guard {layer rect owner} {
    lassign $rect x1 y1 x2 y2
    for {set i [expr {$x1 / $::size}]} {$i <= $x2 / $::size} {incr i} {
        for {set j [expr {$y1 / $::size}]} {$j <= $y2 / $::size} {incr j} {
            dict lappend ::guards [list $layer $i $j] [list $rect $owner]
        }
    }
}
set keepout_index [idle_keepout_index $block]
set keepouts 0
foreach iterm $idle {
    set inst [$iterm getInst]
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set owner [list "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" $net]
    foreach rect [lindex [idle_cell_metal $iterm] 0] {
        foreach layer {Metal1 Via1} {
            guard $layer $rect [linsert $owner 1 pin]
        }
    }
    foreach keepout [idle_keepouts_in $keepout_index [idle_rect [$inst getBBox]]] {
        lassign $keepout layer rect
        incr keepouts
        foreach guarded [expr {$layer eq "Metal1" ? {Metal1} : {Via1 Metal2}}] {
            guard $guarded $rect [linsert $owner 1 keep-out]
        }
    }
}

set checked 0
set crossings 0
proc look {net layer rect kind} {
    if {$layer ni {Metal1 Via1 Metal2}} {
        return
    }
    incr ::checked
    lassign $rect x1 y1 x2 y2
    set seen {}
    for {set i [expr {$x1 / $::size}]} {$i <= $x2 / $::size} {incr i} {
        for {set j [expr {$y1 / $::size}]} {$j <= $y2 / $::size} {incr j} {
            if {![dict exists $::guards [list $layer $i $j]]} {
                continue
            }
            foreach entry [dict get $::guards [list $layer $i $j]] {
                lassign $entry guarded owner
                lassign $owner pin part pin_net
                if {$pin_net eq $net || [dict exists $seen $pin] || ![rects_overlap $rect $guarded]} {
                    continue
                }
                dict set seen $pin 1
                incr ::crossings
                if {$::crossings <= 10} {
                    puts "idle_outputs: net $net has a $layer $kind at ([join $rect { }]) over the $part of $pin"
                }
            }
        }
    }
}

# Vias by their boxes on each layer, placed at the via's point
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
            lappend boxes [list [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        }
    }
    return $boxes
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$path_shape cget -point]
                    foreach box [via_boxes $via [$point getX] [$point getY]] {
                        look $name {*}$box via
                    }
                } else {
                    look $name [[$shape getTechLayer] getName] [idle_rect $shape] wire
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                foreach box [via_boxes $via {*}[$sbox getViaXY]] {
                    look $name {*}$box via
                }
            } else {
                look $name [[$sbox getTechLayer] getName] [idle_rect $sbox] wire
            }
        }
    }
}
if {$routed == 0} {
    puts "idle_outputs: FAIL, $::env(DEF) holds no routed net"
    exit 1
}

puts "idle_outputs: [llength $idle] idle outputs under $keepouts keep-outs, $checked shapes on Metal1, Via1 and Metal2\
    of $routed routed nets checked"
if {$crossings > 0} {
    puts "idle_outputs: FAIL, $crossings shapes of other nets lie over idle outputs or their keep-outs"
    exit 1
}
puts "idle_outputs: PASS"
