# Bad case of the clock gate latency and the gate enable report: the placed block without its clock
# gates. Both must stop, the report first.
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set stage gate_latency_bad

read_liberty $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty $lib }
read_db $results/6_detail_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        odb::dbInst_destroy $inst
    }
}
read_sdc $sdc_func

if {[catch {source flow/gate_enable.tcl} message]} {
    puts $message
} else {
    puts "gate_latency_bad: the gate enable report ran without clock gates"
}
source flow/gate_latency.tcl
