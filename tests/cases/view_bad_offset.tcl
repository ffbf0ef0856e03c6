# Hand-off SDC whose channelizer inputs keep the bare budget, as if the offset had not been added
# tclsh tests/cases/view_bad_offset.tcl SDC COPY
lassign $argv sdc copy

set file [open $sdc]
set text [read $file]
close $file

set pattern {(set_input_delay -clock core_clk -max )[0-9.]+( \$chan_inputs)}
if {[regsub -all $pattern $text {\15.65\2} text] != 1} {
    puts stderr "view_bad_offset: no single -max delay of the channelizer inputs in $sdc"
    exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "view_bad_offset: $copy has the channelizer inputs at 5.65 ns"
