# Bad placed block for the floorplan check: the output queue turned R90, dm_valid moved to the north
# edge, chain 2 cut after its scan input and a revision tie moved. The check must report all four.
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

# Revision bit 3's tie-low moved one row up, away from its tie-high
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {u_config.g_revision[3].u_revision_bit.u_low}} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
        $inst setPlacementStatus FIRM
    }
}
