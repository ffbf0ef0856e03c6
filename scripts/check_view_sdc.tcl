# Hand-off SDC in a session of the views alone: the netlist, its SPEF and the kit's libraries
source flow/settings.tcl

proc fail {text} {
    puts "view_sdc: FAIL, $text"
    exit 1
}

foreach name {SDC CORNER NETLIST SPEF WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name unset"
    }
}
set sdc $::env(SDC)
set corner $::env(CORNER)
set name [file tail $sdc]
foreach file [list $sdc $::env(NETLIST) $::env(SPEF)] {
    if {![file readable $file]} {
        fail "no $file"
    }
}

# The constraints of constraints/ source the sign-off SDC script, and only the self-test reads them.
set original [expr {[info exists ::env(ORIGINAL)] && $::env(ORIGINAL)}]

set faults {}

# Lines that need files or procedures a chip team does not have
set file [open $sdc r]
set lines [split [read $file] \n]
close $file
set kept {}
set number 0
foreach line $lines {
    incr number
    if {!$original} {
        if {[regexp {^\s*source\s} $line]} {
            lappend faults "$name line $number sources a file: [string trim $line]"
            lappend kept ""
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
            lappend faults "$name line $number needs the sign-off SDC script: [string trim $line]"
        }
    }
    lappend kept $line
}

# A file with source lines is read with those lines blank, so that the rest is checked too and
# the timer's warnings keep their line numbers
set read_sdc_file $sdc
if {$kept ne $lines} {
    file mkdir $::env(WORK)
    set read_sdc_file $::env(WORK)/[file rootname $name]_unsourced.sdc
    set file [open $read_sdc_file w]
    puts $file [join $kept \n]
    close $file
}

# Views and kit libraries of the corner
set ram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach ram $ram_masters { read_liberty $kit_ram_dir/lib/${ram}_$ram_corner.lib }
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $design} message]} {
    fail "cannot link $::env(NETLIST): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
}

# Every object query of the SDC must match something. The sign-off SDC script of the original constraints
# makes queries of its own, so those are read as they are.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs}
set empty {}
if {$original} {
    set ::clock_tree_built 1
    set queries {}
}
foreach command $queries {
    rename ::$command ::view_sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set result [uplevel 1 ::view_sdc_COMMAND $args]
        if {![llength $result]} {
            lappend ::empty "COMMAND $args"
        }
        return $result
    }]
}

# The timer's own warnings count as well, since a list of patterns can match in part
sta::redirect_string_begin
set read_fault [catch {read_sdc $read_sdc_file} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$read_fault} {
    lappend faults "$name does not read: $message"
}
foreach line [split $report \n] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend faults "$name: [string trim $line]"
    }
}
foreach query [lsort -unique $empty] {
    lappend faults "$name: $query matches nothing"
}
foreach command $queries {
    rename ::$command {}
    rename ::view_sdc_$command ::$command
}
if {$read_sdc_file ne $sdc} {
    file delete $read_sdc_file
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
    lappend faults "$name defines no clock"
}

# Worst slack of every port, setup and hold, for the self-test of the port delays
if {[info exists ::env(SLACKS)] && ![llength $faults]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set rows {}
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name in $clock_ports} continue
        set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths $end $port -path_delay $delay]
            set slack [expr {[llength $paths] ? [format %.6f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
            lappend rows "$port_name $check $slack"
        }
    }
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -sort_by_slack]
        set slack [expr {[llength $paths] ? [format %.6f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
        lappend rows "worst $check $slack"
    }
    set file [open $::env(SLACKS) w]
    puts $file [join $rows \n]
    close $file
}

foreach fault $faults { puts "view_sdc: $fault" }
if {[llength $faults]} {
    fail "$name has [llength $faults] faults"
}
if {$original} {
    puts "view_sdc: reference slacks of $name at $corner in $::env(SLACKS)"
} else {
    puts "view_sdc: PASS, $name at $corner reads on the views alone, clocks [join $clocks {, }], no source line,\
        every query matches"
}
