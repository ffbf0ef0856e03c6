# Idle outputs of the revision ties and spare gates, and their routing keep-outs
# Rectangles are lists {xmin ymin xmax ymax} in database units.

# An output is idle when it drives nothing: no net, or a net with no other pin. The spare flops
# are left out, since the scan chains take their outputs after the spares are placed.
proc idle_outputs {block} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match spare_* $name]
            && ![regexp {^u_config\.g_revision\[[0-7]\]\.u_revision_bit\.u_(high|low)$} $name]
            && $name ni $::capability_ties} {
            continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc idle_rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A rectangle of a cell's master, placed and oriented as the instance
proc idle_placed {inst rect} {
    lassign $rect x1 y1 x2 y2
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0 {}
        MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180 {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        default { error "idle outputs: [$inst getName] has orientation [$inst getOrient]" }
    }
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
}

proc rect_grow {rect by {by_y ""}} {
    if {$by_y eq ""} {
        set by_y $by
    }
    lassign $rect x1 y1 x2 y2
    list [expr {$x1 - $by}] [expr {$y1 - $by_y}] [expr {$x2 + $by}] [expr {$y2 + $by_y}]
}

proc rect_clip {rect limit} {
    lassign $rect x1 y1 x2 y2
    lassign $limit a1 b1 a2 b2
    list [expr {max($x1, $a1)}] [expr {max($y1, $b1)}] [expr {min($x2, $a2)}] [expr {min($y2, $b2)}]
}

proc rects_overlap {rect other} {
    lassign $rect x1 y1 x2 y2
    lassign $other a1 b1 a2 b2
    expr {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2}
}

# A rectangle less a list of cuts, as the fewest strips of the bands between the cuts' edges:
# each band's free spans, with a span carried on while the bands above keep it whole
proc rect_minus {rect cuts} {
    lassign $rect x1 y1 x2 y2
    set edges [list $y1 $y2]
    set inside {}
    foreach cut $cuts {
        if {[rects_overlap $rect $cut]} {
            set cut [rect_clip $cut $rect]
            lappend inside $cut
            lappend edges [lindex $cut 1] [lindex $cut 3]
        }
    }
    set edges [lsort -integer -unique $edges]
    set pieces {}
    set open {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set spans [list [list $x1 $x2]]
        foreach cut $inside {
            lassign $cut a1 b1 a2 b2
            if {$b1 >= $top || $b2 <= $bottom} {
                continue
            }
            set left {}
            foreach span $spans {
                lassign $span low high
                if {$a1 > $low} { lappend left [list $low [expr {min($high, $a1)}]] }
                if {$a2 < $high} { lappend left [list [expr {max($low, $a2)}] $high] }
            }
            set spans [lmap span $left { expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]} }]
        }
        set carried {}
        dict for {span start} $open {
            if {$span in $spans} {
                dict set carried $span $start
            } else {
                lappend pieces [list [lindex $span 0] $start [lindex $span 1] $bottom]
            }
        }
        foreach span $spans {
            if {![dict exists $carried $span]} {
                dict set carried $span $bottom
            }
        }
        set open $carried
    }
    dict for {span start} $open {
        lappend pieces [list [lindex $span 0] $start [lindex $span 1] $y2]
    }
    return $pieces
}

# Metal1 shapes of an instance: the pin's own, the other signal pins', and all of the cell's
proc idle_cell_metal {iterm} {
    set inst [$iterm getInst]
    set pin {}
    set others {}
    set all {}
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                set rect [idle_placed $inst [idle_rect $box]]
                lappend all $rect
                if {[$mterm getName] eq [[$iterm getMTerm] getName]} {
                    lappend pin $rect
                } elseif {[$mterm getSigType] eq "SIGNAL"} {
                    lappend others $rect
                }
            }
        }
    }
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
            lappend all [idle_placed $inst [idle_rect $box]]
        }
    }
    list $pin $others $all
}

# A rectangle grown by up to margin on each side, as far as no obstacle is nearer: first left and
# right, then down and up over the widened span, so that the corners are looked at too
proc rect_grow_free {rect margin obstacles} {
    lassign $rect x1 y1 x2 y2
    set left $margin
    set right $margin
    foreach obstacle $obstacles {
        lassign $obstacle a1 b1 a2 b2
        if {$b1 < $y2 && $y1 < $b2} {
            if {$a2 <= $x1 && $a2 > $x1 - $left} { set left [expr {$x1 - $a2}] }
            if {$a1 >= $x2 && $a1 < $x2 + $right} { set right [expr {$a1 - $x2}] }
            if {$a1 < $x2 && $x1 < $a2} { set left 0; set right 0 }
        }
    }
    set x1 [expr {$x1 - $left}]
    set x2 [expr {$x2 + $right}]
    set down $margin
    set up $margin
    foreach obstacle $obstacles {
        lassign $obstacle a1 b1 a2 b2
        if {$a1 < $x2 && $x1 < $a2} {
            if {$b2 <= $y1 && $b2 > $y1 - $down} { set down [expr {$y1 - $b2}] }
            if {$b1 >= $y2 && $b1 < $y2 + $up} { set up [expr {$b1 - $y2}] }
            if {$b1 < $y2 && $y1 < $b2} { set down 0; set up 0 }
        }
    }
    list $x1 [expr {$y1 - $down}] $x2 [expr {$y2 + $up}]
}

# Keep-outs of an idle output as {layer rect} pairs. On Metal1 one for each shape of the pin covers
# the shape and grows from it within the cell, short of the cell's other metal and of the room that
# the vias of the cell's other signal pins take. On Metal2 the keep-outs cover the pin and its
# margin less that room, since a Via1 landing on another pin is drawn out along Metal2 to the
# layer's minimum area and would otherwise find no place in some cells.
proc idle_keepouts {iterm} {
    set dbu [[[$iterm getInst] getBlock] getDbUnitsPerMicron]
    set cell [idle_rect [[$iterm getInst] getBBox]]
    lassign [idle_cell_metal $iterm] pin others all
    set clearance [expr {round($::idle_pin_clearance * $dbu)}]
    set reach [expr {round(($::idle_pin_clearance + $::idle_metal2_reach) * $dbu)}]
    set clear1 [lmap rect $others { rect_grow $rect $clearance }]
    set clear2 [lmap rect $others { rect_grow $rect $clearance $reach }]
    set metal $all
    foreach rect $pin {
        set metal [lsearch -all -inline -exact -not $metal $rect]
    }
    set keepouts {}
    foreach rect $pin {
        set grown [rect_grow_free $rect [expr {round($::idle_metal1_margin * $dbu)}] [concat $metal $clear1]]
        lappend keepouts [list Metal1 [rect_clip $grown $cell]]
    }
    set metal2 {}
    foreach rect $pin {
        set grown [rect_clip [rect_grow_free $rect [expr {round($::idle_metal2_margin * $dbu)}] $clear2] $cell]
        foreach piece [rect_minus $grown $clear2] {
            if {$piece ni $metal2} {
                lappend metal2 $piece
            }
        }
    }
    foreach rect $metal2 {
        lappend keepouts [list Metal2 $rect]
    }
    return $keepouts
}

# Routing obstructions of a block on Metal1 and Metal2 that lie inside a rectangle
proc idle_obstructions_in {block limit} {
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {Metal1 Metal2}} {
            continue
        }
        set rect [idle_rect $box]
        if {[rect_clip $rect $limit] eq $rect} {
            lappend found $obstruction
        }
    }
    return $found
}

# Keep-outs on Metal1 and Metal2 in buckets of 20 um by their lower left corner, for the checks
proc idle_keepout_index {block} {
    set size [expr {20 * [$block getDbUnitsPerMicron]}]
    set index [dict create size $size count 0 buckets {}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni {Metal1 Metal2}} {
            continue
        }
        dict update index buckets buckets count count {
            dict lappend buckets [list [expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}]] \
                [list [[$box getTechLayer] getName] [idle_rect $box]]
            incr count
        }
    }
    return $index
}

# Keep-outs of the index that lie inside a rectangle, as {layer rect} pairs
proc idle_keepouts_in {index limit} {
    set size [dict get $index size]
    lassign $limit x1 y1 x2 y2
    set found {}
    for {set i [expr {$x1 / $size - 1}]} {$i <= $x2 / $size} {incr i} {
        for {set j [expr {$y1 / $size - 1}]} {$j <= $y2 / $size} {incr j} {
            if {![dict exists $index buckets [list $i $j]]} {
                continue
            }
            foreach keepout [dict get $index buckets [list $i $j]] {
                if {[rect_clip [lindex $keepout 1] $limit] eq [lindex $keepout 1]} {
                    lappend found $keepout
                }
            }
        }
    }
    return $found
}
