# Repair of fanout, slew and load, then legal placement
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_liberty $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty $lib }
read_db $results/5_scan_stitch.odb
read_sdc $sdc_func
source flow/gate_latency.tcl
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# Repairs must also see the scan paths and the raw reset paths of shift, so the mode pins stay free here.
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers, then buffer trees on scan_en, the resets and every net over the fanout limit.
# The Liberty slew limit of 2.5 ns leaves long nets so slow that they cost whole nanoseconds of setup,
# so repairs work to a tighter limit of the flow's own.
buffer_ports
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -placement
repair_design

detailed_placement -max_displacement $max_displacement
improve_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/placement.rpt

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db $results/6_detail_place.odb
write_def $results/6_detail_place.def
write_verilog $results/6_detail_place.v
