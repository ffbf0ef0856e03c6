# Bad case of the RAM clock lead while the clocks are ideal: the placed block without its RAMs must stop
source flow/settings.tcl
set results $::env(RESULTS)

read_liberty $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty $lib }
read_db $results/6_detail_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
read_sdc $sdc_func
source flow/gate_latency.tcl
