# Fill, detailed route and the final database
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_cell_lib
foreach lib $ram_fast_libs { read_liberty -corner fast $lib }
read_db $results/8_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Plain fill before routing. Decap cells are left out because they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/detail_route_placement.rpt

detailed_route -output_drc $reports/detail_route_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
check_antennas -report_file $reports/detail_route_antennas.rpt

write_db $results/9_route.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# Gate enable timing on the extracted wiring. The platform's RC rules are nominal, so the slow
# corner's figure reads a little optimistic against the sign-off's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/9_route.spef
read_spef $results/9_route.spef
foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner] 0] slack]
    puts "route $corner inputs: setup [format %.4f $setup], hold [format %.4f $hold]"
}
set stage 9_route
set gate_enable_corner slow
source flow/gate_enable.tcl
set ram_read_corners {slow fast}
source flow/ram_reads.tcl
