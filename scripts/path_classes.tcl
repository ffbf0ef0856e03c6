# Setup paths of the func mode by class, at one corner: each class's failing endpoint count and
# worst slack, the port groups (chan_*, dm_*, host_*), the history read group per history RAM and the
# slot map read.
# Env: RESULTS (build), STAGE (odb name without .odb), CORNER (slow, typ or fast), REPORTS,
# SPEF (optional: routed parasitics; otherwise placement estimates), CLOCKS (ideal or propagated).
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set stage $::env(STAGE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)

set kit_lib_dir [file dirname $slow_cell_lib]
set cell_lib [dict get [list slow $slow_cell_lib fast $fast_cell_lib \
    typ $kit_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib] $corner]
set ram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $cell_lib
foreach ram $ram_masters { read_liberty $kit_ram_dir/lib/${ram}_$ram_suffix.lib }
read_db $results/$stage.odb
# The port budgets stand at the registers' mean clock arrival once the tree is built
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
read_sdc $sdc_func
if {$clocks ne "propagated"} {
    source flow/gate_latency.tcl
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    source $rc_file
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# Class of a path from its start and end: ports first, then the history read, then the unit
# hierarchy of the endpoint (two levels)
proc path_class {start end} {
    if {[regexp {^(chan_[a-z]+)} $start]} { return "port chan_* in" }
    if {[regexp {^chan_ready} $end]} { return "port chan_ready out" }
    if {[regexp {^dm_} $start]} { return "port dm_* in" }
    if {[regexp {^dm_} $end]} { return "port dm_* out" }
    if {[regexp {^host_} $start] || [regexp {^host_} $end]} { return "port host_*" }
    if {[regexp {^scan_} $start] || [regexp {^scan_} $end]} { return "port scan_*" }
    if {[regexp {^(u_history\.u_bank[0-3])\.u_macro/} $start -> bank]} { return "history read $bank" }
    if {[regexp {u_macro/} $start]} {
        regexp {^(.*)\.u_macro/} $start -> ram
        return "RAM read $ram"
    }
    set parts [split [lindex [split $end /] 0] .]
    set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    if {$unit eq ""} { set unit "top" }
    return "unit $unit"
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 1.0]
array set count {}
array set worst {}
array set example {}
foreach path_end $ends {
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e9}]
    set class [path_class $start $end]
    if {![info exists count($class)]} {
        set count($class) 0
        set near($class) 0
        set worst($class) $slack
        set example($class) "$start -> $end"
        set worst_end($class) [$path_end endpoint]
    }
    if {$slack < 0} { incr count($class) }
    incr near($class)
    if {$slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "$start -> $end"
        set worst_end($class) [$path_end endpoint]
    }
}

set out [open $reports/path_classes_${stage}_$corner.rpt w]
puts $out "# func setup by class, corner $corner, $stage, $parasitics, clocks $clocks"
puts $out "# class | failing endpoints | endpoints within 1 ns | worst slack ns | worst path"
foreach class [lsort [array names count]] {
    puts $out [format "%-44s %6d %6d %8.3f  %s" $class $count($class) $near($class) $worst($class) \
        $example($class)]
}

# Port groups and the history read, worst of each whatever its slack
proc worst_of {args} {
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return "none" }
    set path_end [lindex $paths 0]
    return [format "%.3f  %s -> %s" [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end startpoint]] \
        [get_full_name [$path_end endpoint]]]
}
puts $out "# worst setup slack of each group, whatever its slack"
puts $out "group chan_* in      [worst_of -from [get_ports {chan_data[*] chan_tag[*] chan_valid}]]"
puts $out "group chan_ready out [worst_of -to [get_ports chan_ready]]"
puts $out "group dm_ready in    [worst_of -from [get_ports dm_ready]]"
puts $out "group dm_* out       [worst_of -to [get_ports {dm_data[*] dm_valid}]]"
foreach bank {0 1 2 3} {
    set macro [get_cells u_history.u_bank$bank.u_macro]
    set douts [get_pins -of_objects $macro -filter "direction == output"]
    puts $out "group history read u_bank$bank [worst_of -through $douts]"
}
set slot_douts [get_pins -of_objects [get_cells u_tracker.u_ram.u_macro] -filter "direction == output"]
puts $out "group slot map read    [worst_of -through $slot_douts]"

# Clock lead of each history RAM against its own read registers, midway between early and late
# arrival, once the tree is built
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "path classes: no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
if {$clocks eq "propagated"} {
    foreach bank {0 1 2 3} {
        set ram_clock [clock_arrival [get_pins u_history.u_bank$bank.u_macro/B_CLK]]
        set registers [get_cells u_history.g_bank\[$bank\].read_data*]
        if {[llength $registers] == 0} {
            error "path classes: no read registers of history RAM $bank"
        }
        set sum 0.0
        foreach register $registers {
            set sum [expr {$sum + [clock_arrival [get_pins -of_objects $register -filter "lib_pin_name == CLK"]]}]
        }
        set mean [expr {$sum / [llength $registers]}]
        puts $out [format "lead history RAM u_bank%d: %.3f ns (RAM clock %.3f ns, its %d read registers %.3f ns)" \
            $bank [expr {$mean - $ram_clock}] $ram_clock [llength $registers] $mean]
    }
    set ram_clock [clock_arrival [get_pins u_tracker.u_ram.u_macro/A_CLK]]
    set registers [get_cells u_tracker.ram_read_data*]
    if {[llength $registers] == 0} {
        error "path classes: no read registers of the slot map"
    }
    set sum 0.0
    foreach register $registers {
        set sum [expr {$sum + [clock_arrival [get_pins -of_objects $register -filter "lib_pin_name == CLK"]]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    puts $out [format "lead slot map RAM: %.3f ns (RAM clock %.3f ns, its %d read registers %.3f ns)" \
        [expr {$mean - $ram_clock}] $ram_clock [llength $registers] $mean]
}
close $out

# The worst path of each class in full
set paths_file $reports/path_classes_${stage}_${corner}_paths.rpt
set out [open $paths_file w]
close $out
foreach class [lsort [array names worst_end]] {
    set out [open $paths_file a]
    puts $out "\n# class $class"
    close $out
    report_checks -path_delay max -to $worst_end($class) -fields {fanout cap slew} -digits 3 >> $paths_file
}
puts "path classes: $reports/path_classes_${stage}_$corner.rpt"
