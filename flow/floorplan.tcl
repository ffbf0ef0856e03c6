# Floorplan: outline from the synthesized area, RAMs by query, pins by edge
source flow/settings.tcl
set results $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
read_liberty $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_func
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Measured area
# Flops are counted at the size of the scan cells that replace them after this step.
set scan_area {}
foreach {plain scan} $scan_flops {
    set master [$db findMaster $scan]
    dict set scan_area $plain [expr {[$master getWidth] * [$master getHeight]}]
}
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
    } elseif {[dict exists $scan_area [$master getName]]} {
        set cell_area [expr {$cell_area + [dict get $scan_area [$master getName]]}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set ram_area [expr {$ram_area / $dbu / $dbu}]

# Outline: the most rows whose 1.5:1 core, on the site grid and with the margins, keeps the die
# within the goal. The result must be the frozen core of the settings.
set site_width 0.48
set row_height 3.78
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set rows [expr {int(sqrt($die_area_goal / $aspect_ratio) / $row_height)}]
while {$rows > 0} {
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
    if {($core_width + 2 * $margin_x) * ($core_height + 2 * $margin_y) <= $die_area_goal} {
        break
    }
    incr rows -1
}
if {abs($core_width - [lindex $frozen_core 0]) > 0.001 || abs($core_height - [lindex $frozen_core 1]) > 0.001} {
    error [format "floorplan: the die goal gives a core of %.2f x %.2f um, the settings freeze %s" \
        $core_width $core_height [join $frozen_core " x "]]
}
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
puts [format "floorplan: cells %.0f um2, RAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $ram_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $ram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# RAMs by master, in the order of their instance names
proc rams_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set history [rams_of $history_ram]
set fft [rams_of $fft_ram]
set slot_map [rams_of $slot_ram]
set queue [rams_of $queue_ram]
if {[llength $history] != 4 || [llength $fft] != 2 || [llength $slot_map] != 1 || [llength $queue] != 1} {
    error "floorplan: expected 4 history, 2 FFT, 1 slot-map and 1 queue RAM, found $history / $fft / $slot_map / $queue"
}

proc snap {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

set history_master [$db findMaster $history_ram]
set history_width [expr {double([$history_master getWidth]) / $dbu}]
set history_height [expr {double([$history_master getHeight]) / $dbu}]
set fft_master [$db findMaster $fft_ram]
set fft_height [expr {double([$fft_master getHeight]) / $dbu}]
set slot_master [$db findMaster $slot_ram]
set slot_width [expr {double([$slot_master getWidth]) / $dbu}]
set slot_height [expr {double([$slot_master getHeight]) / $dbu}]
set queue_master [$db findMaster $queue_ram]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]

# West stack
# Every RAM of the stack stands back from the west edge, so the capture column runs the full height
# and logic on both sides of F1 is joined without routing round its end. With fft_place "stack" the
# FFT pair stands at the foot of the stack with the FFT channel between them, and the two read
# channels share the height that is left. With "south" the pair stands on the south edge east of
# the history column, F0 on the edge and F1 above it across the FFT channel, and the history banks
# take the whole height of the west edge.
set history_x [snap [expr {$core_llx + $history_setback}] $core_llx $site_width]
if {$fft_place eq "stack"} {
    set floors [expr {2 * $fft_height + 4 * $history_height + $fft_channel + 2 * $back_gap}]
} elseif {$fft_place eq "south"} {
    set floors [expr {4 * $history_height + $back_gap}]
} else {
    error "floorplan: fft_place is \"$fft_place\", not stack or south"
}
set read_height [expr {($core_height - $floors) / 2.0}]
if {$read_height < $read_channel_min} {
    error [format "floorplan: the west stack leaves %.1f um to each read channel, under the %.1f um minimum" \
        $read_height $read_channel_min]
}
set y $core_lly
set stack {}
if {$fft_place eq "stack"} {
    lappend stack [lindex $fft 0] $history_x MX $fft_height $fft_channel
    lappend stack [lindex $fft 1] $history_x R0 $fft_height $back_gap
} else {
    set fft_x [snap [expr {$history_x + $history_width + $fft_west_gap}] $core_llx $site_width]
    place_macro -macro_name [lindex $fft 0] -location [list $fft_x $core_lly] -orientation MX -exact
    set f1_y [snap [expr {$core_lly + $fft_height + $fft_channel}] $core_lly $row_height]
    place_macro -macro_name [lindex $fft 1] -location [list $fft_x $f1_y] -orientation R0 -exact
}
lappend stack [lindex $history 0] $history_x MX $history_height $read_height
lappend stack [lindex $history 1] $history_x R0 $history_height $back_gap
lappend stack [lindex $history 2] $history_x MX $history_height $read_height
lappend stack [lindex $history 3] $history_x R0 $history_height 0
foreach {name x orient height gap} $stack {
    set y [snap $y $core_lly $row_height]
    if {$y + $height > $core_ury} {
        set y [expr {$core_ury - $height}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set y [expr {$y + $height + $gap}]
}
puts [format "floorplan: FFT pair in the %s, FFT channel %.1f um, read channels %.1f um" $fft_place $fft_channel $read_height]

# Slot map on the north edge, pins facing south into the control logic
set slot_x [snap [expr {$history_x + $history_width + $host_pin_zone}] $core_llx $site_width]
place_macro -macro_name [lindex $slot_map 0] -location [list $slot_x [expr {$core_ury - $slot_height}]] \
    -orientation R0 -exact

# Output queue on the south edge near the east corner, pins facing north into the output stage
set queue_x [snap [expr {$core_urx - $queue_width - $queue_east_gap}] $core_llx $site_width]
place_macro -macro_name [lindex $queue 0] -location [list $queue_x $core_lly] -orientation MX -exact

# Every RAM inside the core, on the manufacturing grid, clear of the others and upright
set grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend rams $inst
    }
}
foreach inst $rams {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "floorplan: $name is [$inst getOrient], which turns its supply bars"
    }
    foreach other $rams {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: $name overlaps [$other getName]"
        }
    }
}

# Keep-outs around the RAMs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockage at the east mouth of the FFT channel
# F1's read data leave the channel eastward round F1's corner, and with the clock gates global
# routing overflowed there by one to three tracks in every run. Global placement keeps its cells
# out of the corner, so its tracks are left to those wires; repairs may still place buffers there.
set f1_box [[$block findInst [lindex $fft 1]] getBBox]
set mouth_x0 [expr {[$f1_box xMax] - round($fft_mouth_width / 2.0 * $dbu)}]
set mouth_y1 [expr {[$f1_box yMin] - round($macro_halo * $dbu)}]
set mouth [odb::dbBlockage_create $block $mouth_x0 [expr {$mouth_y1 - round($fft_mouth_height * $dbu)}] \
    [expr {$mouth_x0 + round($fft_mouth_width * $dbu)}] $mouth_y1]
$mouth setSoft

# Soft blockage in the west strip at bank 1's south-west corner
# At a density of 0.75 global placement put about 340 cells of the read channel's logic in the strip
# between the west edge and bank 1, and the vertical Metal2 and Metal4 edges there ran one track over.
if {$west_mouth_height > 0} {
    set bank1_box [[$block findInst [lindex $history 1]] getBBox]
    set strip_x1 [expr {[$bank1_box xMin] - round($macro_halo * $dbu)}]
    set strip_y0 [expr {[$bank1_box yMin] - round($west_mouth_height / 2.0 * $dbu)}]
    set west_mouth [odb::dbBlockage_create $block [[$block getCoreArea] xMin] $strip_y0 $strip_x1 \
        [expr {$strip_y0 + round($west_mouth_height * $dbu)}]]
    $west_mouth setSoft
}

# Pins stand where release 3.0 has them (pin_positions_file), so that every product takes the same
# place in a chip. Placed anew from their regions, an interface group can move a track or two along
# its region with the netlist. With no file they are placed by region, keeping the order along each
# edge of the released floorplan (flow/pin_order.tcl) with each interface group together.
if {$pin_positions_file ne ""} {
    source $pin_positions_file
    set unplaced [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]
    foreach pin $pin_positions {
        lassign $pin name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: pin $name of $pin_positions_file is not a port of $design"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        set unplaced [lsearch -all -inline -not -exact $unplaced $name]
    }
    if {[llength $unplaced]} {
        error "floorplan: $pin_positions_file places no [join $unplaced {, }]"
    }
    puts "floorplan: [llength $pin_positions] pins placed from $pin_positions_file"
} else {
    source flow/pin_order.tcl
    proc ordered_pins {order pattern} {
        get_ports [lsearch -all -inline -glob $order $pattern]
    }

    # West pins: the channelizer, at mid-height of the history stack
    set history_bottom [[[$block findInst [lindex $history 0]] getBBox] yMin]
    set history_top [[[$block findInst [lindex $history 3]] getBBox] yMax]
    set chan_y [expr {($history_bottom + $history_top) / 2.0 / $dbu}]
    set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$chan_y - 60}] [expr {$chan_y + 60}]] \
        -pin_names [ordered_pins $pin_order_west chan_*] -group -order

    # East pins: the demapper, just above the output queue
    set queue_top [expr {double([[[$block findInst [lindex $queue 0]] getBBox] yMax]) / $dbu}]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$queue_top + 20}] [expr {$queue_top + 220}]] \
        -pin_names [ordered_pins $pin_order_east dm_*] -group -order

    # North pins: the host link between the history stack and the slot map
    set host_x0 [expr {$history_x + $history_width + 20}]
    set host_x1 [expr {$slot_x - 20}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" $host_x0 $host_x1] \
        -pin_names [ordered_pins $pin_order_north host_*] -group -order

    # North pins: clocks, resets and test, east of the slot map
    set control_x0 [expr {$slot_x + $slot_width + 20}]
    set control_pins [lsearch -all -inline -not -glob $pin_order_north host_*]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" $control_x0 [expr {$control_x0 + 120}]] \
        -pin_names [get_ports $control_pins] -group -order

    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks
}

write_db $results/1_floorplan.odb
