# Liberty timing model of the routed block at one corner, in the functional or the shift mode
source flow/settings.tcl
set results $::env(RESULTS)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set views $results/views

# Only this corner is loaded. With several corners in one session the faster views get the slow
# corner's clock-to-output, which hides hold misses at the chip.
set ram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach ram $ram_masters { read_liberty $kit_ram_dir/lib/${ram}_$ram_corner.lib }

read_db $::env(VIEWS_DATABASE)
read_spef $views/${design}_$corner.spef

# Constraints without the input drivers. The model would count the driver of the clock ports
# into every arc, and the chip brings its own drivers anyway.
set file [open [dict get [list func $sdc_func shift $sdc_shift] $mode] r]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
set model_sdc $results/model_${mode}_$corner.sdc
set file [open $model_sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $model_sdc

set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $name $views/$name.lib
