# Hand-off constraints of one mode at one corner, with the port delays resolved to numbers
source flow/settings.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set mode $::env(MODE)
set views $results/views

set ram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach ram $ram_masters { read_liberty $kit_ram_dir/lib/${ram}_$ram_corner.lib }

read_db $::env(VIEWS_DATABASE)
read_spef $views/${design}_$corner.spef

set ::clock_tree_built 1
set source_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
read_sdc $source_sdc

# Mean clock arrival at the registers, late and early
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    if {!$count} {
        error "views_sdc: no registers on $clock"
    }
    set late [expr {$late / $count}]
    set early [expr {$early / $count}]

    # The sign-off's mean is the midpoint of the two, so a gap means another register set
    set mean [mean_clock_arrival $clock]
    if {abs(($late + $early) / 2 - $mean) > 0.0005} {
        error "views_sdc: $clock mean arrival [format %.4f $mean] ns, the registers give\
            [format %.4f [expr {($late + $early) / 2}]] ns"
    }
    dict set arrivals $clock [list $late $early $count]
    puts "views_sdc: $clock at $count registers, late [format %.4f $late] ns, early [format %.4f $early] ns"
}

# Rewrite of the source constraints
set file [open $source_sdc r]
set lines [split [string trimright [read $file] \n] \n]
close $file

set sides {}
set output {}
set number 0
foreach line $lines {
    incr number
    if {$number == 1} {
        lappend output "$line at $corner, for the routed block"
        lappend output "# Written by flow/views_sdc.tcl from $source_sdc"
        continue
    }

    if {[regexp {^\s*source\s} $line]} {
        if {![string match */signoff/sdc.tcl [lindex $line 1]]} {
            error "views_sdc: $source_sdc line $number sources [lindex $line 1]"
        }
        lappend output "# Clock trees of the routed block" "set_propagated_clock \[all_clocks\]" ""
        lappend output "# Mean clock arrival at the registers, late and early, in ns"
        dict for {clock figures} $arrivals {
            lappend output [format "#   %-10s %.4f  %.4f" $clock [lindex $figures 0] [lindex $figures 1]]
        }
        lappend output "# Input delays add the arrival to the budget and output delays take it off, the late" \
            "# arrival for -max and the early one for -min."
        continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        if {![dict exists $arrivals $clock]} {
            error "views_sdc: $source_sdc line $number names clock $clock, which has no registers"
        }
        dict set sides $name $clock
        continue
    }

    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(\S.*)$} \
            $line -> indent command name bound value objects]} {
        if {![dict exists $sides $name] || ![string is double -strict $value]} {
            error "views_sdc: $source_sdc line $number is not a port delay on a known clock: $line"
        }
        # The sign-off's timer takes the sign-off script's reference at its late arrival for -max and at its
        # early arrival for -min, on outputs too, so the numbers follow it.
        set clock [dict get $sides $name]
        lassign [dict get $arrivals $clock] late early
        set offset [dict get [list set_input_delay,max $late set_input_delay,min $early \
            set_output_delay,max [expr {-$late}] set_output_delay,min [expr {-$early}]] $command,$bound]
        lappend output [format "%s%s -clock %s -%s %.4f %s" $indent $command $clock $bound \
            [expr {$value + $offset}] $objects]
        continue
    }

    # Anything else that still leans on the sign-off script is a line this script does not know
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]
            || [llength [lmap name [dict keys $sides] { if {![string match "*\$$name*" $line]} continue; set name }]]} {
        error "views_sdc: $source_sdc line $number is not resolved: $line"
    }
    lappend output $line
}
if {![dict size $sides]} {
    error "views_sdc: $source_sdc has no port delays from the mean clock arrival"
}

set sdc $views/${design}_${mode}_$corner.sdc
set file [open $sdc w]
puts $file [join $output \n]
close $file
puts "views_sdc: $sdc, port delays on [join [lsort -unique [dict values $sides]] {, }]"
