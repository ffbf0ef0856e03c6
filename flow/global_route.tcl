# Global route with timing and antenna repair on the routed estimates
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_cell_lib
foreach lib $ram_fast_libs { read_liberty -corner fast $lib }
read_db $results/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]

# Signals and clocks on Metal2 to Metal5. Metal2 and Metal3 keep spare tracks for pin access,
# which shortens detailed routing.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Port diodes beside the input pins, with the cells that they displace legalized round them
source flow/port_diodes.tcl
detailed_placement -max_displacement $max_displacement
global_connect

# Keep-outs of the idle outputs are lifted for global routing and put back before the database is
# written. The global router takes a whole track out of a gcell edge for a keep-out of a few um,
# about 20 of the 36 Metal2 tracks of an edge over a spare group, where detailed routing only goes
# round them.
set keepouts {}
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {Metal1 Metal2}} {
        lappend keepouts [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

# Total overflow of a route, from its congestion table; the table is printed as well
proc route_overflow {{critical_percent 10}} {
    with_output_to_variable text {
        global_route -congestion_report_file $::reports/global_route_congestion.rpt \
            -critical_nets_percentage $critical_percent -verbose
    }
    puts $text
    if {![regexp {\nTotal +\d+ +\d+ +[0-9.]+% +\d+ / +\d+ / +(\d+)} $text -> overflow]} {
        error "global route: no congestion table in the router's report"
    }
    return $overflow
}

route_overflow

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Timing repair and antennas, rerouting only what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set port_input_hold none
source flow/hold_repair.tcl
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $reports/global_route_placement.rpt
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
global_connect

# The incremental update can leave overflow where repair crowded the output stage. A full route
# after the repairs takes seconds, and a route that still overflows stops the stage.
set overflow [route_overflow]
if {$overflow > 0} {
    # The last track or two that the timing-weighted route leaves, in a different gcell each run,
    # are given to a route by congestion alone.
    puts "global route: $overflow tracks of overflow after repair, routed again by congestion alone"
    set overflow [route_overflow 0]
}
if {$overflow > 0} {
    write_def $results/8_global_route_overflow.def
    error "global route: $overflow tracks of overflow after repair (the block is in 8_global_route_overflow.def)"
}

estimate_parasitics -global_routing
check_antennas -report_file $reports/global_route_antennas.rpt
foreach corner {slow fast} {
    puts "global route $corner: setup [format %.3f [worst_slack -max -corner $corner]],\
        hold [format %.3f [worst_slack -min -corner $corner]],\
        tns [format %.3f [total_negative_slack -max -corner $corner]]"
}

# Input paths, which the port diodes load
foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner] 0] slack]
    puts "global route $corner inputs: setup [format %.4f $setup], hold [format %.4f $hold]"
}
report_design_area
foreach keepout $keepouts {
    odb::dbObstruction_create [ord::get_db_block] {*}$keepout
}
puts "global route: [llength $keepouts] keep-outs of idle outputs put back"

set stage 8_global_route
set gate_enable_corner slow
source flow/gate_enable.tcl
set ram_read_corners {slow fast}
source flow/ram_reads.tcl

write_db $results/8_global_route_func.odb
