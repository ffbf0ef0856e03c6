# Extracted SPEF against the routed DEF: design, capacitance unit and one net for each routed net
set design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "muskie_sync"}]

proc fail {text} {
    puts "view_spef: FAIL, $text"
    exit 1
}

lassign $argv spef def
foreach file [list $spef $def] {
    if {$file eq "" || ![file readable $file]} {
        fail "no file to read ('$file'); give the SPEF and the DEF"
    }
}

# Routed nets of the DEF. Nets with a single pin have no wire and no parasitics.
set routed {}
set handle [open $def r]
set in_nets 0
set net ""
while {[gets $handle line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[string match "    - *" $line]} {
        set net [string map {\\ {}} [lindex [split [string trim $line]] 1]]
    } elseif {$net ne "" && [string match "*+ ROUTED *" $line]} {
        dict set routed $net 1
        set net ""
    }
}
close $handle
if {![dict size $routed]} {
    fail "no routed nets in $def"
}

# Nets of the SPEF, through its name map
set names {}
set nets {}
set faults {}
set unit ""
set handle [open $spef r]
while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[string match {\*D_NET *} $line]} {
        set name [lindex [split $line] 1]
        if {[dict exists $names $name]} { set name [dict get $names $name] }
        dict set nets [string map {\\ {}} $name] [lindex [split $line] 2]
    } elseif {[regexp {^\*([0-9]+) (\S+)$} $line -> number name]} {
        dict set names *$number $name
    } elseif {[regexp {^\*DESIGN "(.*)"} $line -> name] && $name ne $design} {
        lappend faults "design $name, not $design"
    } elseif {[regexp {^\*C_UNIT (\S+) PF} $line -> unit]} {
        if {![string is double -strict $unit] || $unit <= 0} {
            lappend faults "capacitance unit $unit"
        }
    }
}
close $handle
if {$unit eq ""} {
    lappend faults "no capacitance unit in picofarads"
}

set missing [lmap net [dict keys $routed] { if {[dict exists $nets $net]} continue; set net }]
set extra [lmap net [dict keys $nets] { if {[dict exists $routed $net]} continue; set net }]
if {[llength $missing]} {
    lappend faults "[llength $missing] routed nets without parasitics, such as [join [lrange $missing 0 4] {, }]"
}
if {[llength $extra]} {
    lappend faults "[llength $extra] nets that the DEF doesn't route, such as [join [lrange $extra 0 4] {, }]"
}
set empty [lmap {net total} $nets { if {$total > 0} continue; set net }]
if {[llength $empty]} {
    lappend faults "[llength $empty] nets without capacitance, such as [join [lrange $empty 0 4] {, }]"
}

foreach fault $faults { puts "view_spef: $fault" }
if {[llength $faults]} {
    fail "[file tail $spef] has [dict size $nets] nets, the DEF routes [dict size $routed]"
}
puts "view_spef: PASS, [file tail $spef] has [dict size $nets] nets, as many as the DEF routes, capacitance unit $unit pF"
