# Port slacks of a hand-off SDC against those of the sign-off constraints, from check_view_sdc.tcl
# tclsh scripts/check_view_sdc_slacks.tcl REFERENCE SLACKS NAME
lassign $argv reference_file slacks_file name

proc fail {text} {
    puts "view_sdc: FAIL, $text"
    exit 1
}

# Both sessions time the same netlist and SPEF, so only the rounding of the written delays is left
set tolerance 0.001

proc read_table {file} {
    if {$file eq "" || ![file readable $file]} {
        fail "no slack table '$file'"
    }
    set table {}
    set handle [open $file r]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {![regexp {^(\S+) (setup|hold) (none|-?[0-9.]+)$} $line -> port check slack]} {
            fail "line $number of $file is not a slack: $line"
        }
        dict set table "$port $check" $slack
    }
    close $handle
    if {![dict size $table]} {
        fail "$file holds no slacks"
    }
    return $table
}

set reference [read_table $reference_file]
set slacks [read_table $slacks_file]

set faults {}
set compared 0
set worst 0.0
set worst_key ""
dict for {key expected} $reference {
    if {![dict exists $slacks $key]} {
        lappend faults "$key is not timed with $name"
        continue
    }
    set slack [dict get $slacks $key]
    if {$expected eq "none" || $slack eq "none"} {
        if {$expected ne $slack} {
            lappend faults "$key slack $slack, the sign-off constraints give $expected"
        }
        continue
    }
    incr compared
    set difference [expr {$slack - $expected}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_key $key
    }
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s slack %.4f ns, the sign-off constraints give %.4f ns" $key $slack $expected]
    }
}
dict for {key slack} $slacks {
    if {![dict exists $reference $key]} {
        lappend faults "$key is timed only with $name"
    }
}

foreach fault $faults { puts "view_sdc: $name: $fault" }
if {[llength $faults]} {
    fail "$name: [llength $faults] slacks differ from the sign-off constraints"
}
puts [format "view_sdc: PASS, %s: %d slacks equal to those of the sign-off constraints, largest difference %.2f ps%s" \
    $name $compared [expr {$worst * 1e3}] [expr {$worst_key eq "" ? "" : " ($worst_key)"}]]
