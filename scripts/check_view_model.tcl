# Liberty model against flat timing of the routed netlist, one corner and mode per session.
# With NETLIST and SPEF the session times the netlist and writes its figures to FIGURES. With LIB
# it times the model alone in the same constraints, reads the flat figures back and compares.
source flow/settings.tcl

proc fail {text} {
    puts "view_model: FAIL, $text"
    exit 1
}

# Allowed difference in ns, derived in doc/integration.rst
set tolerance 0.010

set flat [expr {![info exists ::env(LIB)]}]
set needed [expr {$flat ? {CORNER SDC NETLIST SPEF FIGURES} : {CORNER SDC LIB FIGURES WORK}}]
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name unset"
    }
}
set corner $::env(CORNER)
set files [expr {$flat ? [list $::env(SDC) $::env(NETLIST) $::env(SPEF)] : [list $::env(SDC) $::env(LIB) $::env(FIGURES)]}]
foreach file $files {
    if {![file readable $file]} {
        fail "no $file"
    }
}

set ram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib

if {$flat} {
    foreach ram $ram_masters { read_liberty $kit_ram_dir/lib/${ram}_$ram_corner.lib }
    if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $design} message]} {
        fail "cannot link $::env(NETLIST): $message"
    }
    if {[catch {read_spef $::env(SPEF)} message]} {
        fail "cannot read $::env(SPEF): $message"
    }
    set label "flat netlist"
} else {
    set model [file tail $::env(LIB)]
    if {[catch {read_liberty $::env(LIB)} message]} {
        fail "cannot read $::env(LIB): $message"
    }
    set cell [lindex [get_lib_cells -quiet */$design] 0]
    if {$cell eq ""} {
        fail "no cell $design in $model"
    }

    # Ports of the model, bits by name, and its arcs as pin, check and clock
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend ports [list [sta::liberty_port_direction $port] $range [$port name]]
    }
    $iterator finish

    set model_arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set from] eq "NULL"} continue
        switch -- [$arc_set role] {
            setup - hold { set role [$arc_set role] }
            "Reg Clk to Q" { set role c2q }
            default { continue }
        }
        dict set model_arcs "[[$arc_set to] name] $role [[$arc_set from] name]" 1
    }

    # The model on its own as the top's only instance
    set wrapper $::env(WORK)/[file rootname $model]_top.v
    set file [open $wrapper w]
    puts $file "module ${design}_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
        puts $file "  [lindex $port 0] [lindex $port 1][lindex $port 2];"
    }
    puts $file "  $design model ([join [lmap port $ports { string cat .[lindex $port 2] ( [lindex $port 2] ) }] {, }]);"
    puts $file "endmodule"
    close $file
    if {[catch {read_verilog $wrapper} message] || [catch {link_design ${design}_top} message]} {
        fail "cannot link $model: $message"
    }
    set label $model
}

if {[catch {read_sdc $::env(SDC)} message]} {
    fail "[file tail $::env(SDC)] does not read on the $label: $message"
}

# Setup and hold requirement of each input at its pin, for each clock and data edge: the data path
# inside less the clock path inside, with the check's own margin. In the model both paths are
# empty and the margin is the model's table.
proc inside {path} {
    expr {[$path arrival] - [[$path start_path] arrival]}
}

set figures {}
foreach port [all_inputs] {
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set data [inside [$end path]]
                set clock_path [$end target_clk_path]
                set clock_delay [expr {$clock_path eq "NULL" ? 0.0 : [inside $clock_path]}]
                set value [expr {($check eq "setup" ? $data - $clock_delay : $clock_delay - $data) + [$end margin]}]
                dict set figures "[get_full_name $port] $check [get_name $clock] $edge" [expr {$value * 1e9}]
            }
        }
    }
}

# The model leaves out exceptions to the outputs, so they go here too. Each clock in turn
# captures every output at zero delay, which keeps the launch edge at 0 on crossings as well.
unset_path_exceptions -to [all_outputs]
foreach clock [all_clocks] {
    unset_output_delay [all_outputs]
    set_output_delay -clock $clock 0.0 [all_outputs]
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            foreach delay {max min} {
                set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
                if {![llength $ends]} continue
                dict set figures "[get_full_name $port] c2q_$delay [get_name $clock] $edge" \
                    [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
            }
        }
    }
}
if {![dict size $figures]} {
    fail "no port timing on the $label"
}

if {$flat} {
    set file [open $::env(FIGURES) w]
    foreach port [get_ports *] {
        puts $file "port [get_full_name $port] [get_property $port direction]"
    }
    dict for {key value} $figures {
        puts $file [format "figure %s %.5f" $key $value]
    }
    close $file
    puts "view_model: flat figures of $corner in $::env(FIGURES), [dict size $figures] figures"
    exit 0
}

# Flat figures back, every line known
set flat_ports {}
set flat_figures {}
set file [open $::env(FIGURES) r]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^port (\S+) (input|output)$} $line -> name direction]} {
        dict set flat_ports $name $direction
    } elseif {[regexp {^figure (\S+ (setup|hold|c2q_max|c2q_min) \S+ (rise|fall)) (-?[0-9.]+)$} $line -> key - - value]} {
        dict set flat_figures $key $value
    } else {
        fail "line $number of $::env(FIGURES) is not a port or a figure: $line"
    }
}
close $file
if {![dict size $flat_figures]} {
    fail "no figures in $::env(FIGURES)"
}

set faults {}

# Ports on both sides
set model_ports {}
foreach port [get_ports *] {
    dict set model_ports [get_full_name $port] [get_property $port direction]
}
dict for {name direction} $flat_ports {
    if {![dict exists $model_ports $name]} {
        lappend faults "port $name is missing from the model"
    } elseif {[dict get $model_ports $name] ne $direction} {
        lappend faults "port $name is [dict get $model_ports $name] in the model, $direction in the netlist"
    }
}
dict for {name direction} $model_ports {
    if {![dict exists $flat_ports $name]} {
        lappend faults "port $name of the model is not in the netlist"
    }
}

# Arcs on both sides
set flat_arcs {}
dict for {key value} $flat_figures {
    lassign $key pin check clock
    dict set flat_arcs "$pin [string map {c2q_max c2q c2q_min c2q} $check] $clock" 1
}
foreach arc [lsort [dict keys $flat_arcs]] {
    if {![dict exists $model_arcs $arc]} {
        lassign $arc pin check clock
        lappend faults "$pin has a $check path from $clock in the netlist and no arc in the model"
    }
}
foreach arc [lsort [dict keys $model_arcs]] {
    lassign $arc pin check clock
    if {![dict exists $flat_arcs $arc]} {
        lappend faults "$pin has a $check arc from $clock in the model and no path in the netlist"
    }
}

# Figures
set worst {}
set compared 0
foreach key [lsort [dict keys $flat_figures]] {
    set reference [dict get $flat_figures $key]
    if {![dict exists $figures $key]} {
        if {[dict exists $model_arcs "[lindex $key 0] [string map {c2q_max c2q c2q_min c2q} [lindex $key 1]] [lindex $key 2]"]} {
            lappend faults "[lindex $key 0] [lindex $key 1] from [lindex $key 2], data [lindex $key 3]: no path through the model"
        }
        continue
    }
    set value [dict get $figures $key]
    set difference [expr {$value - $reference}]
    incr compared
    set check [lindex $key 1]
    if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference $key]
    }
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s from %s, data %s: model %.4f ns, netlist %.4f ns, %+.1f ps apart, %.0f ps allowed" \
            {*}$key $value $reference [expr {$difference * 1e3}] [expr {$tolerance * 1e3}]]
    }
}
dict for {key value} $figures {
    if {![dict exists $flat_figures $key]} {
        lappend faults "[lindex $key 0] [lindex $key 1] from [lindex $key 2], data [lindex $key 3]: the model times it, the netlist does not"
    }
}

set summary [join [lmap check {setup hold c2q_max c2q_min} {
    if {![dict exists $worst $check]} continue
    lassign [dict get $worst $check] difference key
    format "%s %+.1f ps (%s %s)" [string map {c2q_max "clock-to-output max" c2q_min "clock-to-output min"} $check] \
        [expr {$difference * 1e3}] [lindex $key 0] [lindex $key 3]
}] {, }]

foreach fault $faults { puts "view_model: $fault" }
if {[llength $faults]} {
    fail "$model against the netlist at $corner: [llength $faults] faults"
}
puts "view_model: PASS, $model against the netlist at $corner, $compared figures within [expr {round($tolerance * 1e3)}] ps,\
    worst $summary"
