# Clock figures of a stage: RAM clock lead, register latency and skew, hold buffers
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set stage $::env(STAGE)

define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_cell_lib
foreach lib $ram_fast_libs { read_liberty -corner fast $lib }
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_file
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set out [open $reports/${stage}_clocks.rpt w]

# Rising clock arrival at a pin, midway between early and late; empty where no clock arrives
proc arrival {pin corner {clock core_clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

foreach corner {slow fast} {
    set ram_times {}
    set flop_times {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp* $master]} {
            continue
        }
        if {[string match RM_IHPSG13_* $master]} {
            continue
        }
        set time [arrival $pin $corner]
        if {$time ne ""} {
            lappend flop_times $time
        }
    }
    foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
        set time [arrival $pin $corner]
        if {$time ne ""} {
            lappend ram_times [list [get_full_name $pin] $time]
        }
    }

    # Each RAM port against the registers that drive its inputs
    foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
        set ram_time [arrival $pin $corner]
        set cell [get_cells -of_objects $pin]
        set side [string index [get_property $pin lib_pin_name] 0]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set inputs [lsearch -all -inline -regexp [lmap input $inputs { get_property $input lib_pin_name }] "^${side}_(DIN|BM|ADDR|WEN|MEN|REN)"]
        set launch {}
        foreach name $inputs {
            foreach start [get_fanin -to [get_pins [get_full_name $cell]/$name] -startpoints_only -flat] {
                set time [arrival $start $corner]
                if {$time ne ""} {
                    lappend launch $time
                }
            }
        }
        if {[llength $launch] && $ram_time ne ""} {
            puts $out [format "%-5s   %-45s launch registers %.3f to %.3f ns, lead %.3f ns over the earliest" \
                $corner [get_full_name $pin] [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] \
                [expr {[tcl::mathfunc::min {*}$launch] - $ram_time}]]
        }
    }
    set flop_min [tcl::mathfunc::min {*}$flop_times]
    set flop_max [tcl::mathfunc::max {*}$flop_times]
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    puts $out [format "%-5s registers %d: latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
        $corner [llength $flop_times] $flop_min $flop_max $flop_mean [expr {$flop_max - $flop_min}]]
    set ram_late 0.0
    foreach entry $ram_times {
        lassign $entry name arrival
        set ram_late [expr {max($ram_late, $arrival)}]
        puts $out [format "%-5s   %-45s %.3f ns, %.3f before the earliest register, %.3f before the mean" \
            $corner $name $arrival [expr {$flop_min - $arrival}] [expr {$flop_mean - $arrival}]]
    }
    puts $out [format "%-5s RAM clock lead: %.3f ns against the earliest register, %.3f against the mean" \
        $corner [expr {$flop_min - $ram_late}] [expr {$flop_mean - $ram_late}]]
}

# Skew as the timer sees it
with_output_to_variable skew { report_clock_skew -digits 3 }
puts $out $skew

# Hold buffers, by the names that hold repair gives them
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts $out [format "hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $out
puts [read [open $reports/${stage}_clocks.rpt]]

set gate_enable_corner slow
source flow/gate_enable.tcl
set ram_read_corners {slow fast}
source flow/ram_reads.tcl
