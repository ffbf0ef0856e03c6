# Holds the placed block to the floorplan and scan targets of the flow's settings
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
read_def $::env(DEF)

if {[info exists ::env(FLOORPLAN_CASE)]} {
    source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Outline and utilization
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.01 * $aspect_ratio} {
    fault [format "core is %.1f x %.1f um, aspect %.3f against %.2f" $core_width $core_height $aspect $aspect_ratio]
}
if {abs($core_width - [lindex $frozen_core 0]) > 0.001 || abs($core_height - [lindex $frozen_core 1]) > 0.001} {
    fault [format "core is %.2f x %.2f um, not the frozen %s um" $core_width $core_height [join $frozen_core " x "]]
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
puts [format "die %.2f x %.2f um, %.0f um2" [microns [$die dx]] [microns [$die dy]] $die_area]
if {$die_area > $die_area_goal} {
    fault [format "die of %.0f um2 exceeds the goal of %d um2" $die_area $die_area_goal]
}

# Fill, decap and antenna cells of a routed block are left out, as they take no share of the
# utilization. Spare cells are counted apart from the function.
set cell_area 0.0
set ram_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $ram_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (cells %.0f um2, RAMs %.0f um2), spares apart" [expr {100 * $utilization}] $cell_area $ram_area]

# Placement repairs add buffers to the synthesized area, never take cells away.
if {$utilization < $target_utilization - 0.08 || $utilization > $target_utilization + 0.05} {
    fault [format "utilization %.1f%% is far from the %.0f%% of the outline" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# RAMs: upright, on the grid, inside the core, each in its place of the stack
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set expected {}
foreach master_name [list $history_ram $fft_ram $slot_ram $queue_ram] orients {{MX R0 MX R0} {MX R0} {R0} {MX}} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] != [llength $orients]} {
        fault "[llength $names] instances of $master_name, expected [llength $orients]"
        continue
    }
    foreach name $names orient $orients {
        dict set expected $name $orient
    }
}
dict for {name orient} $expected {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        fault "$name has orientation [$inst getOrient], expected $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
}

# Keep-outs: no cell within the halo of a RAM
set halo [expr {round($macro_halo * $dbu)}]
set rams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}
        || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
    }
    set box [$inst getBBox]
    foreach ram $rams {
        set ram_box [$ram getBBox]
        if {[$box xMin] < [$ram_box xMax] + $halo && [$ram_box xMin] - $halo < [$box xMax]
            && [$box yMin] < [$ram_box yMax] + $halo && [$ram_box yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                fault "[$inst getName] lies within the keep-out of [$ram getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fault "[expr {$intruders - 5}] more cells lie within RAM keep-outs"
}

# Revision ties: sixteen, fixed, in one row, the two ties of each bit side by side in bit order,
# in the row of the status register bits or next to it
set revision_tie_reach 30.0
set ties {}
set status_points {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_config\.g_revision\[([0-7])\]\.u_revision_bit\.u_(high|low)$} $name -> bit part]} {
        dict set ties $bit $part $inst
    } elseif {[string match $revision_register $name]} {
        lappend status_points [$inst getLocation]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_rows {}
set tie_left {}
set tie_right {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $ties $bit high] || ![dict exists $ties $bit low]} {
        fault "revision bit $bit lacks a tie cell"
        continue
    }
    set high [dict get $ties $bit high]
    set low [dict get $ties $bit low]
    foreach inst [list $high $low] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "revision tie [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        dict set tie_rows [lindex [$inst getLocation] 1] 1
    }
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box xMax] != [$low_box xMin] || [$high_box yMin] != [$low_box yMin]} {
        fault "revision ties of bit $bit do not stand side by side"
    }
    if {$tie_left ne "" && [$high_box xMin] <= $tie_left} {
        fault "revision bit $bit stands left of bit [expr {$bit - 1}]"
    }
    set tie_left [$high_box xMin]
    set tie_right [$low_box xMax]
    puts [format "revision bit %d: ties at (%.2f, %.2f) and (%.2f, %.2f) um" $bit \
        [microns [$high_box xMin]] [microns [$high_box yMin]] [microns [$low_box xMin]] [microns [$low_box yMin]]]
}

# Capability ties: each pair fixed and side by side, after revision bit 7 with nothing between
foreach bit $capability_bits {
    set pair {}
    foreach part {u_high u_low} {
        set inst [$block findInst $bit.$part]
        if {$inst eq "NULL"} {
            fault "capability bit $bit lacks its tie $part"
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "capability tie [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        dict set tie_rows [lindex [$inst getLocation] 1] 1
        lappend pair [$inst getBBox]
    }
    if {[llength $pair] != 2} {
        continue
    }
    lassign $pair high_box low_box
    if {[$high_box xMax] != [$low_box xMin] || [$high_box yMin] != [$low_box yMin]} {
        fault "capability ties of $bit do not stand side by side"
    }
    if {$tie_right ne "" && [$high_box xMin] != $tie_right} {
        fault "capability ties of $bit do not follow the revision ties"
    }
    set tie_right [$low_box xMax]
    puts [format "capability bit %s: ties at (%.2f, %.2f) and (%.2f, %.2f) um" $bit \
        [microns [$high_box xMin]] [microns [$high_box yMin]] [microns [$low_box xMin]] [microns [$low_box yMin]]]
}
if {[dict size $tie_rows] > 1} {
    fault "revision ties stand in [dict size $tie_rows] rows"
}
if {[llength $status_points] != 8} {
    fault "[llength $status_points] status register bits match $revision_register, 8 expected"
} elseif {[dict size $tie_rows] == 1} {
    set tie_y [lindex [dict keys $tie_rows] 0]
    set tie_x [expr {([[[dict get $ties 0 high] getBBox] xMin] + [[[dict get $ties 7 low] getBBox] xMax]) / 2}]
    set far 0
    set sum_x 0
    set sum_y 0
    foreach point $status_points {
        lassign $point x y
        set far [expr {max($far, abs($x - $tie_x) + abs($y - $tie_y))}]
        incr sum_x $x
        incr sum_y $y
    }
    set offset [expr {abs($sum_x / 8 - $tie_x) + abs($sum_y / 8 - $tie_y)}]
    puts [format "revision ties: row at %.2f um, %.2f um from the centre of the status bits, the farthest bit %.2f um away" \
        [microns $tie_y] [microns $offset] [microns $far]]
    if {$offset > $revision_tie_reach * $::dbu} {
        fault [format "revision ties stand %.2f um from the centre of the status bits" [microns $offset]]
    }
}

# Spare groups: gates fixed, a flop in every group
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
        continue
    }
    dict lappend groups $group $inst
    if {[$inst findITerm SCD] eq "NULL" && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
set spare_flops 0
dict for {group members} $groups {
    set flops [llength [lmap inst $members { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]]
    if {$flops != 1} {
        fault "$group holds $flops flops"
    }
    incr spare_flops $flops
}
puts [format "spares: %d groups, %d cells, %d flops, %.0f um2 (%.2f%% of the function's cell area)" \
    [dict size $groups] $spare_cells $spare_flops $spare_area [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]]
if {[dict size $groups] < $spare_groups_min} {
    fault "[dict size $groups] spare groups, fewer than $spare_groups_min"
}

# Idle outputs: each pin shape under a keep-out on Metal1, and a Metal2 keep-out over the pin with
# room for a Via1, whose 0.19 um cut with its Metal1 enclosure of 0.01 and 0.05 um takes 0.21 x
# 0.29 um of the pin
source flow/idle_outputs.tcl
set via_room [list [expr {round(0.21 * $dbu)}] [expr {round(0.29 * $dbu)}]]
set keepout_index [idle_keepout_index $block]
proc covers {outer inner} {
    expr {[rect_clip $inner $outer] eq $inner}
}

# A change on metal leaves the tie that it takes off a net idle, and that output never had a
# keep-out in the start. Outputs that the change list disconnects are reported and pass without one.
set made_idle {}
if {[info exists ::env(IDLE_CHANGE_LIST)] && $::env(IDLE_CHANGE_LIST) ne ""} {
    set file [open $::env(IDLE_CHANGE_LIST) r]
    foreach line [split [read $file] \n] {
        set words [split [string trim [lindex [split $line #] 0]]]
        if {[lindex $words 0] eq "disconnect" && [llength $words] == 2} {
            lappend made_idle [lindex $words 1]
        }
    }
    close $file
}

set idle [idle_outputs $block]
set idle_faults 0
set listed {}
foreach iterm $idle {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[regexp {^(spare_[0-9]+)_(.*)$} $name -> group pin]} {
        dict lappend listed "idle outputs of $group:" $pin
    } else {
        dict lappend listed "idle output" $name
    }
    set found [idle_keepouts_in $keepout_index [idle_rect [$inst getBBox]]]
    lassign [idle_cell_metal $iterm] shapes
    set lacking {}
    set metal1 {}
    set metal2 {}
    foreach keepout $found {
        lappend [string tolower [lindex $keepout 0]] [lindex $keepout 1]
    }
    foreach shape $shapes {
        if {![llength [lmap rect $metal1 { expr {[covers $rect $shape] ? 1 : [continue]} }]]} {
            set lacking Metal1
        }
    }
    if {![llength $metal2]} {
        lappend lacking Metal2
    }
    set room 0
    foreach shape $shapes {
        foreach rect $metal2 {
            if {![rects_overlap $shape $rect]} {
                continue
            }
            lassign [rect_clip $shape $rect] x1 y1 x2 y2
            set short [expr {min($x2 - $x1, $y2 - $y1)}]
            set long [expr {max($x2 - $x1, $y2 - $y1)}]
            if {$short >= [lindex $via_room 0] && $long >= [lindex $via_room 1]} {
                set room 1
            }
        }
    }
    if {([llength $lacking] || !$room) && $name in $made_idle} {
        puts "idle output $name made idle by the change list, no keep-out in the start"
        continue
    }
    if {[llength $lacking] || !$room} {
        incr idle_faults
        if {$idle_faults <= 5} {
            if {[llength $lacking]} {
                fault "idle output $name lacks its [join $lacking { and }] keep-out"
            } else {
                fault "idle output $name has no room for a Via1 under its Metal2 keep-out"
            }
        }
    }
}
if {$idle_faults > 5} {
    fault "[expr {$idle_faults - 5}] more idle outputs lack their keep-outs"
}
dict for {heading pins} $listed {
    if {$heading eq "idle output"} {
        foreach pin $pins {
            puts "idle output $pin"
        }
    } else {
        puts "$heading [join $pins]"
    }
}
set idle_ties [llength [lsearch -all -not [lmap iterm $idle { [$iterm getInst] getName }] spare_*]]
puts "idle outputs: [llength $idle], $idle_ties of them revision and capability ties, under [dict get $keepout_index count] keep-outs\
    on Metal1 and Metal2"
if {$idle_ties != 8 + [llength $capability_bits]} {
    fault "$idle_ties idle revision and capability tie outputs, [expr {8 + [llength $capability_bits]}] expected"
}

# Pins: edge by interface, signal layers only
set edges {
    chan_* left
    dm_* right
    host_* top
    core_clk top
    core_rst_n top
    test_mode top
    scan_* top
}
set allowed_layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $min_route_layer} { set inside 1 }
    if {$inside && [$layer getType] eq "ROUTING"} { lappend allowed_layers [$layer getName] }
    if {[$layer getName] eq $max_route_layer} { set inside 0 }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $allowed_layers} {
                fault "pin $name is on $layer, outside $min_route_layer to $max_route_layer"
            }
            set found [expr {[$shape xMin] <= [$die xMin] ? "left" : [$shape xMax] >= [$die xMax] ? "right"
                : [$shape yMax] >= [$die yMax] ? "top" : [$shape yMin] <= [$die yMin] ? "bottom" : "inside"}]
            if {$found ne $side} {
                fault "pin $name is on the $found edge, expected the $side edge"
            }
        }
    }
}

# Pin order along each edge, as in flow/pin_order.tcl
source flow/pin_order.tcl
set placed {left {} right {} top {} bottom {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right"
        : [$box yMax] >= [$die yMax] ? "top" : "bottom"}]
    dict lappend placed $found [list [expr {$found in {left right} ? $y : $x}] [$bterm getName]]
}
foreach {side edge} {left west right east top north bottom south} {
    set order [lmap entry [lsort -integer -index 0 [dict get $placed $side]] { lindex $entry 1 }]
    set expected [set pin_order_$edge]
    set index 0
    while {$index < max([llength $order], [llength $expected])
        && [lindex $order $index] eq [lindex $expected $index]} {
        incr index
    }
    if {$index < max([llength $order], [llength $expected])} {
        fault "pins on the $edge edge leave the released order at position $index:\
            [lindex $order $index] where [lindex $expected $index] is expected"
    } else {
        puts "pins: [llength $order] on the $edge edge in the released order"
    }
}

# Supply pins on TopMetal1 only; TopMetal2 stays free for the chip
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                fault "supply net [$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fault "no supply pin $name"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ne $strap_layer} {
                fault "supply pin $name has a shape on [[$shape getTechLayer] getName]"
            }
        }
    }
}

# Scan chains: from each scan_in through SCD and Q to its scan_out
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

# Buffers and inverter pairs may stand on a chain's wires, since timing repair builds both, so
# the walk follows them and notes a link that arrives inverted.
set inverted_links {}
proc chain_stage {inst} {
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_buf_*} $master]} {
        return 0
    }
    if {[string match {sg13g2_inv_*} $master]} {
        return 1
    }
    return -1
}

proc next_on_chain {net {inverted 0} {depth 0}} {
    if {$net eq "NULL" || $depth > 256} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            if {$inverted} {
                lappend ::inverted_links [$inst getName]
            }
            return $inst
        }
        set stage [chain_stage $inst]
        if {[$iterm isInputSignal] && $stage >= 0} {
            set found [next_on_chain [[$inst findITerm [expr {$stage ? "Y" : "X"}]] getNet] \
                [expr {$inverted ^ $stage}] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc reaches_port {net port {inverted 0} {depth 0}} {
    if {$net eq "NULL" || $depth > 256} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [expr {!$inverted}]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set stage [chain_stage $inst]
        if {[$iterm isInputSignal] && $stage >= 0} {
            if {[reaches_port [[$inst findITerm [expr {$stage ? "Y" : "X"}]] getNet] $port \
                    [expr {$inverted ^ $stage}] [expr {$depth + 1}]]} {
                return 1
            }
        }
        # The AND of scan_out with test_mode, which passes the chain in test mode, at any drive
        # strength that repair gave it
        if {[[$iterm getMTerm] getName] eq "A"
                && [string match "[regsub {_[0-9]+$} $::scan_out_gate_cell {}]_*" [[$inst getMaster] getName]]
                && [clock_port [$inst findITerm B]] eq "test_mode"} {
            if {[reaches_port [[$inst findITerm X] getNet] $port $inverted [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_total
    }
}
set visited {}
set lengths {}
set host_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        fault "chain $chain has no scan_in or scan_out"
        continue
    }
    set inst [next_on_chain [$input getNet]]
    set members {}
    set domains {}
    while {$inst ne "" && ![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] $chain
        lappend members $inst
        set domain [clock_port [$inst findITerm CLK]]
        if {[lindex $domains end] ne $domain} {
            lappend domains $domain
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
        set inst [next_on_chain $net]
    }
    set last [lindex $members end]
    if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
        fault "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        fault "chain $chain ends on synchronizer first stage [$last getName]"
    }
    foreach inst $members {
        if {[string match $sync_first_stage [$inst getName]]} {
            set next [next_on_chain [[$inst findITerm Q] getNet]]
            set stage2 ""
            foreach load [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    set stage2 [$load getInst]
                }
            }
            if {$next ne "" && $stage2 ne "" && $next ne $stage2} {
                fault "chain $chain puts [$next getName] behind synchronizer stage [$inst getName]"
            }
        }
    }
    if {[llength $domains] > 1 && $domains ne {core_clk host_clk}} {
        fault "chain $chain changes clock [expr {[llength $domains] - 1}] times ([join $domains { to }])"
    }
    if {"host_clk" in $domains} {
        incr host_chains
    }
    lappend lengths [llength $members]
    puts "chain $chain: [llength $members] flops, clocks [join $domains { to }]"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chain lengths $lengths differ by more than one flop"
}
if {[llength $inverted_links] > 0} {
    fault "[llength $inverted_links] chain links arrive inverted, first at [lindex $inverted_links 0]"
}
if {$host_chains > 1} {
    fault "host_clk flops lie in $host_chains chains"
}
if {[dict size $visited] != $scan_total} {
    fault "chains hold [dict size $visited] of $scan_total scan flops"
}

# Port registers on the ungated clocks
source scripts/port_registers.tcl

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: pass"
