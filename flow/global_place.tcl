# Global placement, timing and routability driven
source flow/settings.tcl
set results $::env(RESULTS)

read_liberty $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty $lib }
read_db $results/3_scan_swap.odb
read_sdc $sdc_func
source flow/gate_latency.tcl
source $rc_file
set_dont_use $dont_use_cells

set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

global_placement -timing_driven -routability_driven -density $place_density
source flow/port_flops.tcl

# Supplies: the grid and the RAM pins joined, and every cell's supply pins on a supply net
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set unsupplied 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr unsupplied
        }
    }
}
if {$unsupplied > 0} {
    error "global placement: $unsupplied supply pins are not on a supply net"
}

write_db $results/4_global_place.odb
