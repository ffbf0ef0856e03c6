# Area of hold buffers as a share of standard-cell area, on the routed DEF
source flow/settings.tcl
set hold_share_limit 0.08

proc fail {text} {
    puts "hold_buffers: FAIL, $text"
    exit 1
}

if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    fail "no routed DEF to read ([expr {[info exists ::env(DEF)] ? $::env(DEF) : {DEF unset}}])"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
if {[catch {read_def $::env(DEF)} message]} {
    fail "cannot read $::env(DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(DEF)"
}
set dbu [$block getDbUnitsPerMicron]

# Hold is repaired after the clock tree and again after routing, so an unrouted DEF can't answer.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    fail "$::env(DEF) has no routed signal net, so it is not the routed block"
}

# The hold repair names its buffers hold<N>. An instance counts as a hold buffer when it has such a
# name and a buffer or delay cell as master, since a later resize keeps the name but may change the
# master. Fill, decap and antenna cells and the RAMs are not standard-cell area. Spare cells are
# not the function's area either, but a spare buffer whose input has left its group's tie cells
# has been put to use by a change and counts as a hold buffer, as it may stand on a hold path.
set hold_name {^hold[0-9]+$}
set hold_masters {sg13g2_buf_* sg13g2_dlygate4sd*}
set cell_area 0.0
set hold_area 0.0
set hold_count {}
set odd_names {}
set spare_area 0.0
set spare_cells 0
set spares_used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
        if {[string match sg13g2_buf_* [$master getName]]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && ([$input getNet] eq "NULL" || ![string match spare_*_tie* [[$input getNet] getName]])} {
                lappend spares_used [$inst getName]
                set hold_area [expr {$hold_area + $area}]
                set cell_area [expr {$cell_area + $area}]
                dict incr hold_count "[$master getName] (spare)"
            }
        }
        continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp $hold_name [$inst getName]]} {
        continue
    }
    set buffer 0
    foreach pattern $hold_masters {
        if {[string match $pattern [$master getName]]} {
            set buffer 1
        }
    }
    if {$buffer} {
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_count [$master getName]
    } else {
        lappend odd_names "[$inst getName] ([$master getName])"
    }
}
puts [format "hold_buffers: spares %d cells, %.0f um2, apart from the function's area; %d spare buffers in use counted as hold buffers%s" \
    $spare_cells $spare_area [llength $spares_used] [expr {[llength $spares_used] ? " ([join $spares_used {, }])" : ""}]]
if {$cell_area == 0.0} {
    fail "no standard cells in $::env(DEF)"
}

puts "hold_buffers: hold buffers are instances named hold<N> with a master of $hold_masters"
dict for {master count} $hold_count {
    puts "hold_buffers: $count $master"
}
if {[llength $odd_names]} {
    puts "hold_buffers: [llength $odd_names] instances named hold<N> are no buffer and not counted, such as [lindex $odd_names 0]"
}
set share [expr {$hold_area / $cell_area}]
set figure [format "%.2f%% of standard-cell area (%.0f of %.0f um2, %d buffers) in %s, limit %.0f%%" \
    [expr {100 * $share}] $hold_area $cell_area [tcl::mathop::+ 0 {*}[dict values $hold_count]] \
    [file tail $::env(DEF)] [expr {100 * $hold_share_limit}]]
if {$share >= $hold_share_limit} {
    fail $figure
}
puts "hold_buffers: PASS, $figure"
