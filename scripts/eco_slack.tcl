# Slack behind the thresholds packet's bad-field condition and through the threshold flops of
# release 3.1's new defaults, on a routed DEF and its extracted parasitics, one mode and corner
source flow/settings.tcl

proc fail {text} {
    puts "eco_slack: FAIL, $text"
    exit 1
}

foreach name {DEF SPEF CORNER MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow typ fast} || $mode ni {func shift}} {
    fail "CORNER is slow, typ or fast and MODE func or shift ($corner $mode)"
}
foreach file [list $::env(DEF) $::env(SPEF)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Kit views of the corner
set kit_lib_dir [file dirname $slow_cell_lib]
set cell_lib [dict get [list slow $slow_cell_lib fast $fast_cell_lib \
    typ $kit_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib] $corner]
set ram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
read_liberty $cell_lib
foreach ram $ram_masters { read_liberty $kit_ram_dir/lib/${ram}_$ram_suffix.lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco_slack: $mode $corner, [file normalize $::env(DEF)]"
puts "eco_slack: [file normalize $::env(SPEF)]"

proc ns {seconds} {
    if {$seconds eq "" || abs($seconds) > 1e-6} {
        return "-"
    }
    format %.3f [expr {$seconds * 1e9}]
}

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e6} {
        return "-"
    }
    format %.3f $value
}

proc net_capacitance {net} {
    with_output_to_variable report [list report_net -digits 4 [string map {[ \\[ ] \\]} $net]]
    if {![regexp {Total capacitance: ([0-9.]+)} $report -> capacitance]} {
        return "-"
    }
    format %.1f [expr {$capacitance * 1000}]
}

# The database keeps an escape before a bracket that belongs to a name
proc location {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

with_output_to_variable text { report_worst_slack -max -digits 3 }
puts "eco_slack: [string trim $text]"
with_output_to_variable text { report_worst_slack -min -digits 3 }
puts "eco_slack: [string trim $text]"

# Join point
# In release 3.0's netlist the data_symbols check of a thresholds packet (rx_data[3:0] 0 or above 8)
# is the net of _066321_/X, which also loads packet_last[3]. Pin C of the nand3 _068311_ takes it
# into the thresholds term of body_field_bad, and the ratio floor is joined there.
set join_pin _068311_/C
set condition_pin _066321_/X
puts ""
puts "Join point, arrival in ns (max rise, max fall, min rise, min fall)"
foreach name [list $condition_pin $join_pin] {
    set pin [get_pins $name]
    puts [format "  %-34s %7s %7s %7s %7s" $name [pin_value $pin arrival_max_rise] \
        [pin_value $pin arrival_max_fall] [pin_value $pin arrival_min_rise] [pin_value $pin arrival_min_fall]]
}

# Once the change is in, the join pin is driven by a spare cell. Its inputs, and those of the spare
# cells that drive them, show where the floor and the condition meet.
set join_cells {}
foreach iterm [[[[$block findInst _068311_] findITerm C] getNet] getITerms] {
    if {![$iterm isOutputSignal] || ![string match spare_* [[$iterm getInst] getName]]} {
        continue
    }
    lappend join_cells [$iterm getInst]
    foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        foreach other [[$input getNet] getITerms] {
            if {[$other isOutputSignal] && [string match spare_* [[$other getInst] getName]]} {
                lappend join_cells [$other getInst]
            }
        }
    }
}
foreach cell $join_cells {
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match spare_*_tie* [[$iterm getNet] getName]]} {
            continue
        }
        set name "[$cell getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $name]
        puts [format "  %-34s %7s %7s %7s %7s  %s" $name [pin_value $pin arrival_max_rise] \
            [pin_value $pin arrival_max_fall] [pin_value $pin arrival_min_rise] [pin_value $pin arrival_min_fall] \
            [string map {\\ {}} [[$iterm getNet] getName]]]
    }
}

set latest 0.0
set earliest 1e9
foreach bit {6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21} {
    set pin [get_pins "u_config.threshold_word1\\\[$bit\\\]\$_DFF_PP0_/Q"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
puts [format "  %-34s %7.3f (latest max) %7.3f (earliest min)" "threshold_word1\[21:6\] Q" $latest $earliest]

# Spare cells in use: a gate whose output drives a load, or the flop once its D leaves the tie net.
# Every spare flop is stitched into a scan chain, so its output alone tells nothing.
set used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *antenna* $name] || [string match *_tielo_* $name]} {
        continue
    }
    if {[string match *_flop $name] && [string match spare_*_tie* [[[$inst findITerm D] getNet] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend used [list $name [[$iterm getMTerm] getName] [$net getName]]
        }
    }
}
if {[llength $used]} {
    puts ""
    puts "Spare cells in use: output arrival max rise/fall in ns, net capacitance in fF and span in um"
    foreach entry [lsort -index 0 -dictionary $used] {
        lassign $entry name pin net_name
        set pin_object [get_pins $name/$pin]
        set net [$block findNet $net_name]
        set box [$net getTermBBox]
        set span [expr {double([$box dx] + [$box dy]) / $dbu}]
        puts [format "  %-28s %-26s %7s %7s %6s fF %6.1f um" $name/$pin $net_name \
            [pin_value $pin_object arrival_max_rise] [pin_value $pin_object arrival_max_fall] \
            [net_capacitance $net_name] $span]
    }
}

# Endpoints behind the condition
proc endpoint_group {pin} {
    set name [get_full_name $pin]
    foreach {pattern group} {
        {u_config.thr_*} thresholds {u_config.backoff*} thresholds {u_config.plateau_min*} thresholds
        {u_config.energy_floor*} thresholds {u_config.max_age*} thresholds {u_config.slot_shift*} thresholds
        {u_config.data_symbols*} thresholds {u_config.table_data*} table_data {u_config.rejected*} rejected
        {u_config.state*} state
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}

set through {}
foreach path_end [find_timing_paths -through [get_pins $join_pin] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1000] {
    lappend through [list [$path_end pin] [$path_end slack]]
}
array set count {}
array set through_worst {}
array set setup_worst {}
array set hold_worst {}
foreach entry $through {
    lassign $entry pin slack
    set group [endpoint_group $pin]
    if {![info exists count($group)]} {
        set count($group) 0
        set through_worst($group) 1.0
        set setup_worst($group) 1e9
        set hold_worst($group) 1e9
    }
    incr count($group)
    set through_worst($group) [expr {min($through_worst($group), $slack)}]
    set setup_worst($group) [expr {min($setup_worst($group), [get_property $pin slack_max])}]
    set hold_worst($group) [expr {min($hold_worst($group), [get_property $pin slack_min])}]
}
puts ""
puts "Endpoints behind the condition ([llength $through]), worst slack in ns"
puts [format "  %-12s %5s %16s %10s %10s" group count "setup via join" setup hold]
foreach group {thresholds table_data rejected state other} {
    if {[info exists count($group)]} {
        puts [format "  %-12s %5d %16s %10.3f %10.3f" $group $count($group) [ns $through_worst($group)] \
            $setup_worst($group) $hold_worst($group)]
    }
}

# The eight flops whose stored bit is inverted in release 3.1, their load and their consumers
set flops {
    {u_config.thr_coarse[6]$_DFFE_PP0P_} {u_config.thr_timing[5]$_DFFE_PP1P_}
    {u_config.thr_timing[2]$_DFFE_PP0P_} {u_config.thr_freq[5]$_DFFE_PP1P_}
    {u_config.thr_freq[2]$_DFFE_PP0P_} {u_config.energy_floor[4]$_DFFE_PP0P_}
    {u_config.energy_floor[3]$_DFFE_PP0P_} {u_config.energy_floor[1]$_DFFE_PP0P_}
}
puts ""
puts "Changed flops, slack in ns: own D (setup, hold), then every endpoint of a path from the flop"
foreach flop $flops {
    set d_pin [get_pins "[string map {[ \\[ ] \\]} $flop]/D"]
    puts [format "  %-38s D %7.3f %7.3f" $flop [get_property $d_pin slack_max] [get_property $d_pin slack_min]]
    set ends {}
    foreach path_delay {max min} {
        foreach path_end [find_timing_paths -from [get_cells [string map {[ \\[ ] \\]} $flop]] \
                -path_delay $path_delay -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint \
                -slack_max 1000] {
            dict set ends [get_full_name [$path_end pin]] $path_delay [$path_end slack]
        }
    }
    foreach end [lsort -dictionary [dict keys $ends]] {
        if {[string match */SCD $end]} {
            set kind scan
        } elseif {$end eq "$flop/D"} {
            set kind "hold loop"
        } else {
            set kind consumer
        }
        set setup "-"
        set hold "-"
        if {[dict exists $ends $end max]} {
            set setup [ns [dict get $ends $end max]]
        }
        if {[dict exists $ends $end min]} {
            set hold [ns [dict get $ends $end min]]
        }
        puts [format "      %-9s %-44s %7s %7s" $kind $end $setup $hold]
    }
}

# Nearest spare groups, from the placement
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_nand2_1_0$} [$inst getName] -> group]} {
        dict set groups $group [location [$inst getName]]
    }
}
set places [list _068311_ {u_config.threshold_word1[19]$_DFF_PP0_} {u_config.threshold_word1[11]$_DFF_PP0_}]
foreach flop $flops {
    lappend places $flop
}
puts ""
puts "Nearest spare groups, Manhattan distance in um from the cell's origin"
foreach place $places {
    set here [location $place]
    set near [lsort -real -index 1 [lmap group [dict keys $groups] {
        list $group [distance $here [dict get $groups $group]]
    }]]
    puts [format "  %-38s %s" $place [join [lmap entry [lrange $near 0 2] {
        format "spare_%s %.0f" {*}$entry
    }] ", "]]
}
