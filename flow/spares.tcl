# Revision ties and spare cells, after global placement and before the scan chains are stitched
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_liberty $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty $lib }
read_db $results/4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "spares: no master $name"
    }
    return $found
}

# Names as written in the netlist, without the escapes that the database keeps before brackets
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Rows by their lower edge, each a list of {xmin xmax orientation}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Rectangles taken so far by fixed cells of this stage
set taken {}

proc row_span {y xmin xmax} {
    if {![dict exists $::rows $y]} {
        return ""
    }
    foreach span [dict get $::rows $y] {
        lassign $span low high orient
        if {$xmin >= $low && $xmax <= $high} {
            return $orient
        }
    }
    return ""
}

proc free {xmin ymin xmax ymax} {
    foreach rect $::taken {
        lassign $rect left bottom right top
        if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} {
            return 0
        }
    }
    return 1
}

proc snap {x} {
    set origin [[lindex [$::block getRows] 0] getBBox]
    set x0 [$origin xMin]
    return [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
}

# Cells side by side in one row from x, fixed; returns the right edge
proc place_row {cells x y orient status} {
    foreach cell $cells {
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus $status
        set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    return $x
}

proc row_width {masters} {
    set width 0
    foreach name $masters {
        incr width [[master $name] getWidth]
    }
    return $width
}

# Revision ties: the sixteen tie cells stand in pairs, bit 0 first, in the row nearest the status
# register's revision bits, centred on them, and the ties of the capability bits follow them
set by_name {}
set status_bits {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set by_name $name $inst
    if {[string match $revision_register $name]} {
        lappend status_bits $inst
    }
}
set ties {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach part {u_high u_low} {
        set name "u_config.g_revision\[$bit\].u_revision_bit.$part"
        if {![dict exists $by_name $name]} {
            error "spares: no revision tie $name"
        }
        lappend ties [dict get $by_name $name]
    }
}
foreach bit $capability_bits {
    foreach part {u_high u_low} {
        if {![dict exists $by_name $bit.$part]} {
            error "spares: no capability tie $bit.$part"
        }
        lappend ties [dict get $by_name $bit.$part]
    }
}
if {[llength $status_bits] != 8} {
    error "spares: [llength $status_bits] status register bits match $revision_register, 8 expected"
}
set sum_x 0
set sum_y 0
foreach inst $status_bits {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / 8}]
set centre_y [expr {$sum_y / 8}]
set width 0
foreach inst $ties {
    incr width [[$inst getMaster] getWidth]
}
set best ""
foreach y [dict keys $rows] {
    set x [snap [expr {$centre_x - $width / 2}]]
    set orient [row_span $y $x [expr {$x + $width}]]
    if {$orient eq ""} {
        continue
    }
    set distance [expr {abs($y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $orient]
    }
}
if {$best eq ""} {
    error "spares: no row takes the revision ties near the status register"
}
lassign $best distance x y orient
set right [place_row $ties $x $y $orient FIRM]
foreach inst $ties {
    $inst setDoNotTouch 1
}
lappend taken [list $x $y $right [expr {$y + $row_height}]]
puts [format "spares: revision ties at (%.2f, %.2f) to (%.2f, %.2f) um, %.1f um from the status bits" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($y + $row_height) / $dbu}] [expr {double($distance) / $dbu}]]
if {[llength $capability_bits]} {
    puts "spares: ties of the capability bits [join $capability_bits {, }] after those of revision bit 7"
}

# Spare groups on a grid over the core. Each group holds two rows of gates, fixed, with their
# inputs on the group's tie cell and their outputs open, and one scan flop beside them that stays
# free for the tree builder and the stitch.
set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / $dbu / $spare_pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $dbu / $spare_pitch))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $lines}]
set first_width [row_width $spare_row_first]
set second_width [row_width $spare_row_second]
set group_width [expr {max($first_width, $second_width)}]
set flop_width [[master $spare_flop] getWidth]

# Clock and reset of each domain: the nets that reach most of its flops
proc domain_nets {} {
    set clocks {}
    set resets {}
    foreach inst [$::block getInsts] {
        set clock [$inst findITerm CLK]
        set reset [$inst findITerm RESET_B]
        if {$clock eq "NULL" || $reset eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set clock_net [$clock getNet]
        set reset_net [$reset getNet]
        if {$clock_net eq "NULL" || $reset_net eq "NULL"} {
            continue
        }
        set domain [clock_port $clock]
        dict incr clocks [list $domain [$clock_net getName]]
        dict incr resets [list $domain [$reset_net getName]]
    }
    set nets {}
    foreach domain {core_clk host_clk} {
        foreach kind {clocks resets} {
            set best ""
            set most 0
            dict for {key count} [set $kind] {
                if {[lindex $key 0] eq $domain && $count > $most} {
                    set best [lindex $key 1]
                    set most $count
                }
            }
            if {$best eq ""} {
                error "spares: no $kind net found for $domain"
            }
            dict set nets $domain $kind [$::block findNet $best]
        }
    }
    return $nets
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

set domains [domain_nets]
set scan_enable [[$block findBTerm scan_en] getNet]

# Domain of a group: that of the nearest scan flop
set flop_points {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flop_points [list $x $y [clock_port [$inst findITerm CLK]]]
    }
}
proc nearest_domain {x y} {
    set best ""
    set distance ""
    foreach point $::flop_points {
        lassign $point px py domain
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
            set best $domain
        }
    }
    return $best
}

# A group's place: the two rows nearest the grid point whose spans hold the gates and the flop,
# searched outward by whole rows and by a quarter pitch sideways
proc group_place {x y} {
    set need [expr {$::group_width + $::flop_width}]
    set base_row [expr {($y - [[$::block getCoreArea] yMin]) / $::row_height}]
    foreach shift_x [list 0 [expr {-$::pitch_x / 4}] [expr {$::pitch_x / 4}]] {
        for {set step 0} {$step <= 12} {incr step} {
            foreach sign {1 -1} {
                set row [expr {$base_row + $sign * $step}]
                set bottom [expr {[[$::block getCoreArea] yMin] + $row * $::row_height}]
                set top [expr {$bottom + $::row_height}]
                set left [snap [expr {$x + $shift_x - $need / 2}]]
                set right [expr {$left + $need}]
                set first [row_span $bottom $left $right]
                set second [row_span $top $left $right]
                if {$first ne "" && $second ne "" && [free $left $bottom $right [expr {$top + $::row_height}]]} {
                    return [list $left $bottom $first $second]
                }
            }
        }
    }
    return ""
}

# The slot map and its halo
set slot_keepout ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slot_ram} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        set slot_keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
if {$slot_keepout eq ""} {
    error "spares: no slot map $slot_ram"
}

# A grid point under the slot map or its halo that finds no rows nearby takes the nearest two free
# rows below the halo, at its own x, so that the groups along the row keep the grid's pitch.
proc group_below_slot_map {x y} {
    lassign $::slot_keepout left_edge bottom_edge right_edge top_edge
    if {$x < $left_edge || $x > $right_edge || $y < $bottom_edge || $y > $top_edge} {
        return ""
    }
    set need [expr {$::group_width + $::flop_width}]
    set left [snap [expr {$x - $need / 2}]]
    set right [expr {$left + $need}]
    set core_bottom [[$::block getCoreArea] yMin]
    for {set row [expr {($bottom_edge - $core_bottom) / $::row_height - 2}]} {$row >= 0} {incr row -1} {
        set bottom [expr {$core_bottom + $row * $::row_height}]
        set top [expr {$bottom + $::row_height}]
        set first [row_span $bottom $left $right]
        set second [row_span $top $left $right]
        if {$first ne "" && $second ne "" && [free $left $bottom $right [expr {$top + $::row_height}]]} {
            return [list $left $bottom $first $second]
        }
    }
    return ""
}

set groups 0
set skipped {}
set below_slot_map {}
set report [open $reports/spares.rpt w]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $pitch_x / 2 + $column * $pitch_x}]
        set y [expr {[$core yMin] + $pitch_y / 2 + $line * $pitch_y}]
        set place [group_place $x $y]
        if {$place eq ""} {
            set place [group_below_slot_map $x $y]
            if {$place ne ""} {
                lappend below_slot_map [format "(%.0f, %.0f) to %.2f um" [expr {double($x) / $dbu}] \
                    [expr {double($y) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
            }
        }
        if {$place eq ""} {
            lappend skipped [format "(%.0f, %.0f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        lassign $place left bottom first_orient second_orient
        set name "spare_${groups}"
        set gates {}
        set placed_rows {}
        foreach row_cells [list $spare_row_first $spare_row_second] {
            set cells {}
            foreach cell_master $row_cells {
                set short [string map {sg13g2_ {}} $cell_master]
                set inst [odb::dbInst_create $block [master $cell_master] "${name}_${short}_[llength $gates]"]
                lappend cells $inst
                lappend gates $inst
            }
            lappend placed_rows $cells
        }
        place_row [lindex $placed_rows 0] $left $bottom $first_orient FIRM
        place_row [lindex $placed_rows 1] $left [expr {$bottom + $row_height}] $second_orient FIRM

        # The flop: clock, reset and scan enable on its domain's nets, placed beside the first row
        # and left free
        set domain [nearest_domain $x $y]
        set flop [odb::dbInst_create $block [master $spare_flop] "${name}_flop"]
        [$flop findITerm CLK] connect [dict get $domains $domain clocks]
        [$flop findITerm RESET_B] connect [dict get $domains $domain resets]
        [$flop findITerm SCE] connect $scan_enable
        $flop setOrient $first_orient
        $flop setLocation [expr {$left + $group_width}] $bottom
        $flop setPlacementStatus PLACED

        # Gate inputs and the flop's D on the group's tie cells, at most the fanout limit on each
        set ties_of_group {}
        set inputs [list [$flop findITerm D]]
        foreach inst $gates {
            if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
                lappend ties_of_group $inst
                continue
            }
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                }
            }
        }
        if {[llength $inputs] > [llength $ties_of_group] * $spare_tie_fanout} {
            error "spares: [llength $inputs] inputs in a group, more than its ties can hold"
        }
        set tie_nets {}
        foreach tie $ties_of_group {
            set net [odb::dbNet_create $block "${name}_tie[llength $tie_nets]"]
            foreach iterm [$tie getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                }
            }
            lappend tie_nets $net
        }
        set index 0
        foreach iterm $inputs {
            $iterm connect [lindex $tie_nets [expr {$index / $spare_tie_fanout}]]
            incr index
        }
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
        foreach inst $gates {
            $inst setDoNotTouch 1
        }

        lappend taken [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + 2 * $row_height}]]
        puts $report [format "%s %s %.2f %.2f" $name $domain [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
        incr groups
    }
}
close $report
global_connect

puts "spares: [llength $below_slot_map] grid points under the slot map moved below it[join [lmap point $below_slot_map { string cat ", " $point }] {}]"
puts "spares: $groups groups on a grid of [format %.1f [expr {double($pitch_x) / $dbu}]] x [format %.1f [expr {double($pitch_y) / $dbu}]] um, [llength $skipped] grid points under RAMs or halos"
if {$groups < $spare_groups_min} {
    error "spares: $groups groups placed, fewer than $spare_groups_min"
}

# Keep-outs over the idle outputs, kept through routing
source flow/idle_outputs.tcl
set idle [idle_outputs $block]
set idle_ties [llength [lsearch -all -not [lmap iterm $idle { [$iterm getInst] getName }] spare_*]]
set keepouts 0
foreach iterm $idle {
    foreach keepout [idle_keepouts $iterm] {
        lassign $keepout layer rect
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$rect
        incr keepouts
    }
}
puts "spares: [llength $idle] idle outputs ($idle_ties revision and capability ties) under $keepouts keep-outs on Metal1 and Metal2"

write_db $results/4_spares.odb
