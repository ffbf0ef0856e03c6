# Hold repair in scan shift, after the functional repair of the clock tree stage
source flow/settings.tcl
set results $::env(RESULTS)

define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_cell_lib
foreach lib $ram_fast_libs { read_liberty -corner fast $lib }
read_db $results/7_cts_func.odb
set ::clock_tree_built 1
read_sdc $sdc_shift
source $rc_file

# On placement estimates the core tree reads about 0.2 ns later at the fast corner than once it is
# extracted, which hides hold misses from core_clk into host_clk. Those paths get extra uncertainty
# in this session only.
set_clock_uncertainty -hold $shift_cross_hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Shift times the paths between the two clock trees with 1 ns of hold uncertainty, which functional
# mode leaves out, so they are padded here. The new buffers are kept through the later functional
# repairs, which see no hold check on these paths and would take them out again.
estimate_parasitics -placement
report_worst_slack -min -digits 3
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set port_input_hold 0
source flow/hold_repair.tcl
set shift_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend shift_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $shift_buffers]
puts "shift hold: [llength $shift_buffers] buffers kept"
detailed_placement -max_displacement $max_displacement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $results/7_cts.odb
