# Clock trees, early RAM clocks, then setup and hold repair at the slow and fast corners
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_cell_lib
foreach lib $ram_fast_libs { read_liberty -corner fast $lib }
read_db $results/6_detail_place.odb
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# RAM clock pins off the register tree
# The tree builder would balance the RAMs against the registers. Their clock pins are taken off the
# clock net here and hung near the root after the tree is built, so the RAMs are clocked early.
set ram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend ram_clock_pins $iterm [$net getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $ram_clock_pins] / 2}] RAM clock pins taken off the tree"

# Register trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
report_cts -out_file $reports/cts.rpt

# RAM clock taps
# One buffer for each group of RAM clock pins that face the same channel, at the middle of its pins,
# fed from a buffer at the clock port through its own chain of repeaters. The chain runs down from
# the port and then across, along the channel that the group faces. The repeaters are inverters,
# an even number of them, because a buffer stage costs twice the delay and the RAMs must lead.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {name master net_in net_out x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            INPUT { $iterm connect $net_in }
            OUTPUT { $iterm connect $net_out }
        }
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::ram_clock_buffers $name
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set root_master [$db findMaster $ram_clock_root_buffer]
set repeater_master [$db findMaster $ram_clock_repeater]
set group_master [$db findMaster $ram_clock_group_buffer]
set group_reach [expr {round($ram_clock_group_reach * $dbu)}]
set step [expr {round($ram_clock_repeater_step * $dbu)}]
set ram_clock_buffers {}
foreach {iterm net_name} $ram_clock_pins {
    dict lappend by_net $net_name $iterm
}
dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set port_box [[lindex [$net getBTerms] 0] getBBox]
    set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set root_y [expr {[$port_box yMin] - 20 * $dbu}]
    set trunk [add_net ${net_name}_ram_trunk]
    add_buffer ${net_name}_ram_root $root_master $net $trunk $root_x $root_y

    # Groups of pins within reach of the lowest pin left, at most the fanout limit each
    set left [lsort -command {apply {{a b} {
        lassign [pin_center $a] ax ay
        lassign [pin_center $b] bx by
        expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} $iterms]
    set index 0
    while {[llength $left]} {
        lassign [pin_center [lindex $left 0]] x0 y0
        set group {}
        set rest {}
        foreach iterm $left {
            lassign [pin_center $iterm] x y
            if {[llength $group] < $clock_cluster_size && abs($x - $x0) + abs($y - $y0) <= $group_reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set left $rest
        set group_x [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [pin_center $iterm] 0 }]] / [llength $group]}]
        set group_y [expr {[tcl::mathop::+ {*}[lmap iterm $group { lindex [pin_center $iterm] 1 }]] / [llength $group]}]

        # Repeaters every step along the path, down and then across
        set down [expr {abs($root_y - $group_y)}]
        set across [expr {abs($root_x - $group_x)}]
        set count [expr {int(ceil(double($down + $across) / $step)) - 1}]
        set count [expr {$count + $count % 2}]
        set feed $trunk
        for {set k 1} {$k <= $count} {incr k} {
            set way [expr {$k * ($down + $across) / ($count + 1)}]
            if {$way <= $down} {
                set x $root_x
                set y [expr {$root_y + ($group_y < $root_y ? -$way : $way)}]
            } else {
                set x [expr {$root_x + ($group_x < $root_x ? -1 : 1) * ($way - $down)}]
                set y $group_y
            }
            set next [add_net ${net_name}_ram_feed${index}_$k]
            add_buffer ${net_name}_ram_repeater${index}_$k $repeater_master $feed $next $x $y
            set feed $next
        }

        set tap [add_net ${net_name}_ram_tap$index]
        add_buffer ${net_name}_ram_group$index $group_master $feed $tap $group_x $group_y
        foreach iterm $group {
            $iterm connect $tap
        }
        puts "cts: $net_name group $index, $count repeaters, drives [join [lmap iterm $group { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]"
        incr index
    }
}

# Every new cell to a legal site, and kept as built
detailed_placement -max_displacement $max_displacement
set_dont_touch [get_cells $ram_clock_buffers]

# Host tree delayed to the core tree
# Both clock ports come from one tester clock in shift, where the paths between the domains are timed.
# With the small host tree over a nanosecond earlier than the core tree, every such path would need
# that much padding, on functional paths too, so the host root gets a chain of buffers instead.
proc mean_latency {clock corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$sum / $count}
}

estimate_parasitics -placement
set core_latency [mean_latency core_clk slow]
set host_port [get_ports host_clk]
set port_box [[[ord::get_db_block] findBTerm host_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu) - 20.0}]
set host_delay {}
while {[set host_latency [mean_latency host_clk slow]] < $core_latency - $host_delay_tolerance} {
    set net [get_nets -of_objects $host_port]
    lappend host_delay [insert_buffer -buffer_cell $host_delay_buffer -net $net \
        -location [list $port_x $port_y] -buffer_name host_clk_delay -net_name host_clk_delay]
    estimate_parasitics -placement
}
puts [format "cts: host_clk delayed by %d buffers, mean latency %.3f ns against %.3f ns for core_clk" \
    [llength $host_delay] $host_latency $core_latency]
detailed_placement -max_displacement $max_displacement
if {[llength $host_delay]} {
    set_dont_touch $host_delay
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup first, then hold with plain buffers. Hold is padded beyond zero because the RAM data and
# mask pins need about 1 ns of hold and the estimate before routing reads them optimistic.
repair_design
repair_timing -setup -setup_margin $setup_margin
set port_input_hold 0
source flow/hold_repair.tcl
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
write_db $results/7_cts_func.odb
