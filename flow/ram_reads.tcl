# The read of each RAM as a path group of its own, with the lead of its clock over its read registers
# once the tree is built. The caller sets stage and reports and, in a session of several corners,
# ram_read_corners.
if {![info exists ram_read_corners]} {
    set ram_read_corners {{}}
}

proc ram_read_arrival {pin corner} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable text { report_arrival {*}$scene -digits 4 $pin }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# A group for each RAM that drives read data
set ram_read_report [open $reports/${stage}_ram_reads.rpt w]
set ram_read_names {}
foreach ram [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] { get_full_name $cell }]] {
    set douts {}
    foreach pin [get_pins -of_objects [get_cells $ram] -filter "direction == output"] {
        if {[llength [get_nets -quiet -of_objects $pin]]} {
            lappend douts $pin
        }
    }
    if {[llength $douts] == 0} {
        continue
    }
    set group "read_[string map {.u_macro {}} $ram]"
    group_path -name $group -through $douts
    lappend ram_read_names $group

    # Registers that take the read, and the RAM's clock pin of the reading port
    set read_port [string index [get_property [lindex $douts 0] lib_pin_name] 0]
    set ram_clock [get_pins $ram/${read_port}_CLK]
    set registers [get_cells -of_objects [get_fanout -from $douts -endpoints_only -flat]]
    set register_clocks [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]

    foreach corner $ram_read_corners {
        set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1 {*}$scene]
        if {[llength $paths] == 0} {
            error "ram reads: no timed path in the group $group"
        }
        set path [lindex $paths 0]
        set line [format "read group %s%s: setup slack %.3f ns, %d registers, %s -> %s" [string range $group 5 end] \
            [expr {$corner eq "" ? "" : " $corner"}] [expr {[$path slack] * 1e9}] [llength $registers] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]

        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set ram_time [ram_read_arrival $ram_clock $corner]
            set times {}
            foreach pin $register_clocks {
                set time [ram_read_arrival $pin $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {$ram_time eq "" || [llength $times] == 0} {
                error "ram reads: no clock arrival at $ram/${read_port}_CLK or its read registers"
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            append line [format ", lead %.3f ns (RAM clock %.3f, read registers %.3f to %.3f, mean %.3f)" \
                [expr {$mean - $ram_time}] $ram_time [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] $mean]
        }
        puts $line
        puts $ram_read_report $line
    }
}
close $ram_read_report
if {[llength $ram_read_names] == 0} {
    error "ram reads: no RAM with read data in the design"
}

# Worst path of each group
foreach corner $ram_read_corners {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    with_output_to_variable paths {
        foreach group $ram_read_names {
            report_checks -path_delay max -path_group $group -fields {slew cap fanout} -digits 3 {*}$scene
        }
    }
    set file [open $reports/${stage}_ram_reads.rpt a]
    puts $file $paths
    close $file
}
