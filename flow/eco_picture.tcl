# Picture of a changed layout with the nets of the change highlighted
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set file [open $::env(ECO_NETS_FILE) r]
set names [split [string trim [read $file]] \n]
close $file
set shown 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco picture: no net $name in $::env(DEF)"
    }
    gui::highlight_net [$net getName] 0
    incr shown
}
puts "eco picture: $shown nets highlighted"

# Released wiring hidden, so that the change's nets stand out over the cells
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -resolution $resolution -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(PICTURE)
exit
