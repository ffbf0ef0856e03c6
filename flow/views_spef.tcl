# Parasitics of the routed block at one corner
source flow/settings.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)

read_db $::env(VIEWS_DATABASE)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

file mkdir $results/views
set spef $results/views/${design}_$corner.spef
write_spef $spef

# The platform has one set of RC rules, at nominal. Capacitance is scaled for the corner in the
# header's unit, 12% up at slow and down at fast, which are the RC corners of the sign-off timing.
set capacitance_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} $corner]
set file [open $spef r]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
    error "views_spef: no capacitance unit of 1 PF in $spef"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
