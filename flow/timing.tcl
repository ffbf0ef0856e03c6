# Timing at the slow corner on placement estimates, one mode per run
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set stage $::env(STAGE)
set mode $::env(MODE)

read_liberty $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty $lib }
read_db $results/$stage.odb
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
source flow/gate_latency.tcl
source $rc_file
estimate_parasitics -placement

set prefix $reports/${stage}_$mode

# Every endpoint under a constraint
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.rpt
if {[file size $prefix.unconstrained.rpt] > 0} {
    error "timing: unconstrained endpoints in $mode, see $prefix.unconstrained.rpt"
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$mode eq "func"} {
    source flow/gate_enable.tcl
    source flow/ram_reads.tcl
}
