# Worst setup and hold of the routed netlist on a given SPEF, one mode and corner per session
source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

set cell_lib [dict get [list slow $slow_cell_lib fast $fast_cell_lib] $corner]
set ram_libs [dict get [list slow $ram_slow_libs fast $ram_fast_libs] $corner]
read_liberty $cell_lib
foreach lib $ram_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
set_propagated_clock [all_clocks]

puts "fill_margin: $mode $corner capacitance x$::env(FACTOR)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
