# Hold repair in scan shift on the routed estimates, after the functional repair of global route
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_cell_lib
foreach lib $ram_fast_libs { read_liberty -corner fast $lib }
read_db $results/8_global_route_func.odb
set ::clock_tree_built 1
read_sdc $sdc_shift
source $rc_file
set_dont_use $dont_use_cells

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Keep-outs of the idle outputs are lifted for global routing, as in the functional session
set keepouts {}
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {Metal1 Metal2}} {
        lappend keepouts [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

proc route_overflow {{critical_percent 10}} {
    with_output_to_variable text {
        global_route -congestion_report_file $::reports/global_route_shift_congestion.rpt \
            -critical_nets_percentage $critical_percent -verbose
    }
    puts $text
    if {![regexp {\nTotal +\d+ +\d+ +[0-9.]+% +\d+ / +\d+ / +(\d+)} $text -> overflow]} {
        error "global route shift: no congestion table in the router's report"
    }
    return $overflow
}

route_overflow
estimate_parasitics -global_routing
puts "global route shift: hold before repair, slow [format %.3f [worst_slack -min -corner slow]],\
    fast [format %.3f [worst_slack -min -corner fast]]"

# The clock tree stage repaired shift hold on placement estimates, on which the core tree reads
# about 0.2 ns later at the fast corner than once routed. What that left is repaired here, with
# the shift constraints' own uncertainties, and the new buffers are kept like the first ones.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
set port_input_hold none
source flow/hold_repair.tcl
set shift_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend shift_buffers [$inst getName]
    }
}
if {[llength $shift_buffers]} {
    set_dont_touch [get_cells $shift_buffers]
}
puts "global route shift: [llength $shift_buffers] buffers kept"
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $reports/global_route_shift_placement.rpt
global_route -end_incremental -congestion_report_file $reports/global_route_shift_congestion.rpt
global_connect

set overflow [route_overflow]
if {$overflow > 0} {
    puts "global route shift: $overflow tracks of overflow after repair, routed again by congestion alone"
    set overflow [route_overflow 0]
}
if {$overflow > 0} {
    error "global route shift: $overflow tracks of overflow after repair"
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "global route shift $corner: setup [format %.3f [worst_slack -max -corner $corner]],\
        hold [format %.3f [worst_slack -min -corner $corner]]"
}

foreach keepout $keepouts {
    odb::dbObstruction_create [ord::get_db_block] {*}$keepout
}
write_db $results/8_global_route.odb
write_def $results/8_global_route.def
