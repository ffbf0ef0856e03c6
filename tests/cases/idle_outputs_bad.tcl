# Bad routed block for the idle output check: a new net idle_bad with a Metal1 wire across the
# output of a spare NAND2, a Metal2 wire along the edge of the Metal2 keep-out of revision bit 5's
# idle tie, off its pin, and a Via1 on the output of a spare inverter. The check must report all three.
set tech [[ord::get_db] getTech]
set net [odb::dbNet_create $block idle_bad]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]

set box [[[$block findInst spare_0_nand2_1_0] findITerm Y] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint [expr {[$box xMin] - 500}] $y
$encoder addPoint [expr {[$box xMax] + 500}] $y

foreach iterm [idle_outputs $block] {
    if {[string match {u_config.g_revision?5?.*} [string map {\\ {}} [[$iterm getInst] getName]]]} {
        set tie $iterm
    }
}
foreach keepout [idle_keepouts_in [idle_keepout_index $block] [idle_rect [[$tie getInst] getBBox]]] {
    lassign $keepout layer rect
    if {$layer eq "Metal2"} {
        lassign $rect x1 y1 x2 y2
        $encoder newPath [$tech findLayer Metal2] ROUTED
        $encoder addPoint [expr {$x1 - 2000}] $y2
        $encoder addPoint [expr {$x2 + 2000}] $y2
    }
}

foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal1" && [[$via getTopLayer] getName] eq "Metal2"} {
        set via1 $via
    }
}
set box [[[$block findInst spare_1_inv_2_12] findITerm Y] getBBox]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder addTechVia $via1
$encoder end
