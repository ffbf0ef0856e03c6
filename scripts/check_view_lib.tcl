# Liberty models: every port's arcs to its clock, and clock-to-output ordered by corner
set design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "muskie_sync"}]

proc fail {text} {
    puts "view_lib: FAIL, $text"
    exit 1
}

# Clock of each port, as in the interface specification. The resets are asynchronous and keep only
# their bound to their own clock (a setup arc). scan_en and test_mode are held in the functional mode.
set port_clocks {
    chan_data core_clk chan_tag core_clk chan_valid core_clk chan_ready core_clk
    dm_data core_clk dm_valid core_clk dm_ready core_clk
    host_rx_tdata host_clk host_rx_tvalid host_clk host_rx_tlast host_clk host_rx_tready host_clk
    host_tx_tdata host_clk host_tx_tvalid host_clk host_tx_tlast host_clk host_tx_tready host_clk
    scan_in core_clk scan_out {core_clk host_clk}
    core_rst_n core_clk host_rst_n host_clk
}
set clock_ports {core_clk host_clk}
set static_ports {scan_en test_mode}
# Outputs that the functional mode holds constant: each scan_out leaves through an AND with
# test_mode, which that mode's case analysis holds at 0, so a functional model has no arc on them
# and a shift model (a library named *_shift_*) has its clock-to-output arcs.
set held_outputs {scan_out}
set reset_ports {core_rst_n host_rst_n}

if {![info exists ::env(LIBS)] || ![llength $::env(LIBS)]} {
    fail "no Liberty files named (LIBS unset)"
}

set faults {}
set delays {}
foreach file $::env(LIBS) {
    if {![file readable $file]} {
        fail "no $file"
    }
    if {[catch {read_liberty $file} message]} {
        fail "cannot read $file: $message"
    }
    set library [file rootname [file tail $file]]
    set cell [lindex [get_lib_cells -quiet $library/$design] 0]
    if {$cell eq ""} {
        fail "no cell $design in library $library of $file"
    }

    # Arcs by port: {port {role clock ...}}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set from] eq "NULL"} continue
        set from [[$arc_set from] name]
        set to [[$arc_set to] name]
        switch -- [$arc_set role] {
            setup - hold { dict lappend arcs $to [$arc_set role] $from }
            "Reg Clk to Q" { dict lappend arcs $to output $from }
        }
    }

    # Bit ports of the cell
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [sta::liberty_port_direction $port]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} { dict set ports [[$members next] name] [list [$port name] $direction] }
            $members finish
        } elseif {![$port is_pwr_gnd]} {
            dict set ports [$port name] [list [$port name] $direction]
        }
    }
    $iterator finish

    set checked 0
    dict for {name entry} $ports {
        lassign $entry base direction
        if {$base in $clock_ports || $base in $static_ports} continue
        if {![dict exists $port_clocks $base]} {
            lappend faults "$library: port $name is not in the interface"
            continue
        }
        set clocks [dict get $port_clocks $base]
        set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        if {$base in $held_outputs && ![string match *_shift_* $library]} {
            if {[llength $found]} {
                lappend faults "$library: $name is held at 0 in functional mode but has arcs from [join [lsort -unique [lmap {kind clock} $found { set clock }]] {, }]"
            }
            incr checked
            continue
        }
        if {$direction eq "output"} {
            set roles output
        } elseif {$base in $reset_ports} {
            set roles setup
        } else {
            set roles {setup hold}
        }
        foreach role $roles {
            set sources [lmap {kind clock} $found { if {$kind ne $role} continue; set clock }]
            if {![llength $sources]} {
                lappend faults "$library: $name has no $role arc"
            } elseif {![llength [lmap clock $sources { if {$clock ni $clocks} continue; set clock }]]} {
                lappend faults "$library: $name has its $role arc from [join [lsort -unique $sources] {, }], not from [join $clocks { or }]"
            }
        }
        incr checked
    }
    foreach name [dict keys $port_clocks] {
        if {![llength [lmap {bit entry} $ports { if {[lindex $entry 0] ne $name} continue; set bit }]]} {
            lappend faults "$library: no port $name"
        }
    }
    puts "view_lib: $library, $checked ports checked"

    # First clock-to-output value of dm_valid, at the least clock slew and load
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set at [string first {pin("dm_valid")} $text]
    if {$at >= 0} { set at [string first "cell_rise(" $text $at] }
    if {$at >= 0} { set at [string first {values("} $text $at] }
    if {$at >= 0 && [scan [string range $text [expr {$at + 8}] [expr {$at + 40}]] %f delay] == 1} {
        dict set delays $library $delay
    } else {
        lappend faults "$library: no clock-to-output table on dm_valid"
    }
}

# A faster corner must give a shorter clock-to-output. A view written with the slow corner loaded
# beside its own carries the slow figure.
set ordered {}
foreach corner {slow typ fast} {
    dict for {library delay} $delays {
        if {[string match "${design}_${corner}_*" $library]} { lappend ordered $library $delay }
    }
}
set previous ""
foreach {library delay} $ordered {
    if {$previous ne "" && $delay >= [lindex $previous 1]} {
        lappend faults "$library: dm_valid clock-to-output $delay ns is not below [lindex $previous 1] ns of [lindex $previous 0]"
    }
    set previous [list $library $delay]
}

foreach fault $faults { puts "view_lib: $fault" }
if {[llength $faults]} {
    fail "[llength $faults] faults in [llength $::env(LIBS)] models"
}
puts "view_lib: PASS, [llength $::env(LIBS)] models, dm_valid clock-to-output\
    [join [lmap {library delay} $ordered { string cat $delay " ns " [lindex [split $library _] 2] }] {, }]"
