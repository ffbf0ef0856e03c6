# Procedures of the layout scripts for what the router does with options or commands of its own,
# sourced through PNR_PROCS from pnr_run

# Detailed routing that adds no cell: antenna faults are cured by laypnr's metal bridges alone
# (-bridge_antennas), and without timing, since a scratch session has no libraries
proc route_without_cells {args} {
    detailed_route {*}$args -bridge_antennas -no_timing
}

# Violations of the routing rules in the whole design, by laypnr's checker; the report is empty
# when there are none
proc count_routing_violations {report} {
    detailed_route -check_only -output_drc $report -no_timing -verbose 1
    if {![file exists $report]} {
        error "count_routing_violations: the router wrote no report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$count == 0 && [file size $report] > 0} {
        error "count_routing_violations: $report is not empty but lists no violation"
    }
    return $count
}

# Opens, dead ends and rings of the wiring, by laypnr's check_wiring
proc count_wiring_opens {} {
    return [check_wiring]
}
