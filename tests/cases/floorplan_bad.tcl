# Bad placed block for the floorplan check: the output queue turned R90, dm_valid moved to the north
# edge, chain 2 cut after its scan input, chain 4's scan_out gate on scan_en, a revision tie moved,
# the Metal2 keep-out of revision bit 5's idle tie and the Metal1 keep-outs of a spare NAND2's output
# taken away, and the idle tie of bit 6 put on a spare input, and 80 rows added below the core. The
# check must report them all.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
foreach pin [[$block findBTerm dm_valid] getBPins] {
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $pin
    set moved [odb::dbBPin_create [$block findBTerm dm_valid]]
    odb::dbBox_create $moved $layer 1000000 [expr {[$die yMax] - 400}] 1000400 [$die yMax]
    $moved setPlacementStatus PLACED
}

set net [[$block findBTerm "scan_in\[2\]"] getNet]
while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
        } elseif {[$iterm isInputSignal]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set net $next
}

# The AND that passes chain 4 to scan_out[4] in test mode takes scan_en instead of test_mode
set gate [$block findInst scan_out_gate_4]
if {$gate eq "NULL"} {
    error "floorplan_bad: no scan_out_gate_4"
}
[$gate findITerm B] disconnect
[$gate findITerm B] connect [[$block findBTerm scan_en] getNet]

# Revision bit 3's tie-low moved one row up, away from its tie-high
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {u_config.g_revision[3].u_revision_bit.u_low}} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs taken away: Metal2 over both ties of bit 5, Metal1 over spare_0_nand2_1_0
proc drop_keepouts {inst layer} {
    set cell [$inst getBBox]
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
            continue
        }
        if {[$box xMin] >= [$cell xMin] && [$box xMax] <= [$cell xMax]
            && [$box yMin] >= [$cell yMin] && [$box yMax] <= [$cell yMax]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match {u_config.g_revision?5?.u_revision_bit.u_*} [string map {\\ {}} [$inst getName]]]} {
        drop_keepouts $inst Metal2
    }
}
drop_keepouts [$block findInst spare_0_nand2_1_0] Metal1

# Bit 6's idle tie drives a spare input, which leaves seven idle revision ties and the capability bit's
foreach inst [$block getInsts] {
    if {[string match {u_config.g_revision?6?.u_revision_bit.u_*} [string map {\\ {}} [$inst getName]]]} {
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1} {
            set load [[$block findInst spare_1_nand2_1_0] findITerm A]
            $load disconnect
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block floorplan_bad_tie]
            }
            $load connect [$output getNet]
        }
    }
}

# The rx FIFO's first storage bit clocked from a clock gate's output
set gated_clock NULL
foreach inst [$block getInsts] {
    if {[string match {sg13g2_slgcp_*} [[$inst getMaster] getName]]} {
        set gated_clock [[$inst findITerm GCLK] getNet]
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match {u_host_link.u_rx_fifo.memory?0?*} [string map {\\ {}} [$inst getName]]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $gated_clock
        break
    }
}

# 80 rows below the core, and the die lowered with them, so that the pins keep their edges
set rows [$block getRows]
set low_row [lindex $rows 0]
foreach row $rows {
    if {[[$row getBBox] yMin] < [[$low_row getBBox] yMin]} {
        set low_row $row
    }
}
set row_box [$low_row getBBox]
set row_height [$row_box dy]
for {set index 1} {$index <= 80} {incr index} {
    set orient [expr {$index % 2 ? ([$low_row getOrient] eq "R0" ? "MX" : "R0") : [$low_row getOrient]}]
    odb::dbRow_create $block floorplan_bad_row_$index [$low_row getSite] [$row_box xMin] \
        [expr {[$row_box yMin] - $index * $row_height}] $orient HORIZONTAL [$low_row getSiteCount] \
        [[$low_row getSite] getWidth]
}
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [expr {[$die yMin] - 80 * $row_height}] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [expr {[$core yMin] - 80 * $row_height}] [$core xMax] [$core yMax]]
