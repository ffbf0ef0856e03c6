# Model with chan_valid's hold arc lost, dm_valid's clock-to-output 50 ps late and no pin dm_ready
# tclsh tests/cases/view_bad_model.tcl LIB COPY
lassign $argv lib copy

set file [open $lib]
set text [read $file]
close $file

# Index of the closing brace of the group that opens at or after start
proc group_end {text start} {
    set depth 0
    for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $at } }
        }
    }
    error "view_bad_model: unbalanced group at $start"
}

proc pin_range {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        puts stderr "view_bad_model: no pin $name"
        exit 1
    }
    list $start [group_end $text $start]
}

# chan_valid without its hold group
lassign [pin_range $text chan_valid] start end
set pin [string range $text $start $end]
set at [string first "timing_type : hold_rising" $pin]
if {$at < 0} {
    puts stderr "view_bad_model: chan_valid has no hold arc"
    exit 1
}
set group_start [string last "timing()" $pin $at]
set pin [string replace $pin $group_start [group_end $pin $group_start] ""]
set text [string replace $text $start $end $pin]

# dm_valid 50 ps late in every delay table
lassign [pin_range $text dm_valid] start end
set pin [string range $text $start $end]
set late ""
set position 0
while {[regexp -indices -start $position {(cell_rise|cell_fall)\([^)]*\) \{\s*values\(([^;]*)\);} $pin match - values]} {
    append late [string range $pin $position [expr {[lindex $values 0] - 1}]]
    append late [regsub -all {[-0-9.]+} [string range $pin {*}$values] {[format %.5f [expr {&+0.05}]]}]
    set position [expr {[lindex $values 1] + 1}]
}
append late [string range $pin $position end]
set text [string replace $text $start $end [subst -nobackslashes -novariables $late]]

# No pin dm_ready
lassign [pin_range $text dm_ready] start end
set text [string replace $text $start $end ""]

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "view_bad_model: $copy without chan_valid's hold arc and pin dm_ready, dm_valid 50 ps late"
