# Enable paths of the clock gates as a path group of their own, at the slow corner. The caller sets
# stage and reports and, in a session of several corners, gate_enable_corner.
set gate_enable_gates [get_cells -hierarchical -filter "ref_name == $clock_gate_master" *]
set gate_enable_pins [get_pins -of_objects $gate_enable_gates -filter "lib_pin_name == GATE"]
if {[llength $gate_enable_pins] == 0} {
    error "gate enable: no $clock_gate_master in the design"
}
group_path -name gate_enable -to $gate_enable_pins

set corner_args {}
if {[info exists gate_enable_corner]} {
    set corner_args [list -corner $gate_enable_corner]
}
set gate_enable_report $reports/${stage}_gate_enable.rpt
report_checks -path_group gate_enable -path_delay max {*}$corner_args -group_path_count 20 \
    -fields {slew cap fanout} -digits 3 > $gate_enable_report
report_checks -path_group gate_enable -path_delay max {*}$corner_args \
    -group_path_count [llength $gate_enable_pins] -format end -digits 3 >> $gate_enable_report

set worst [find_timing_paths -path_group gate_enable -path_delay max {*}$corner_args -group_path_count 1]
if {[llength $worst] == 0} {
    error "gate enable: no timed path ends at the GATE pins of the $clock_gate_master cells"
}
puts [format "gate enable worst slack: %.3f ns, %d gates (%s)" [get_property [lindex $worst 0] slack] \
    [llength $gate_enable_pins] $gate_enable_report]
