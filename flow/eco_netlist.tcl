# Metal-only change: checks of the spliced DEF, and its netlist
source flow/settings.tcl
source $::env(PNR_PROCS)
set def $::env(ECO_DEF)
set reports $::env(REPORTS)
set file [open $::env(ECO_NETS_FILE)]
set names [split [string trim [read $file]] "\n"]
close $file

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
read_def $def
set block [ord::get_db_block]

# Antennas of the new wiring. A fault is mended by a bridge on upper metal or by a spare diode
# that the change list connects, never by a new cell.
set faults {}
set antenna_faults {}
foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
        error "eco netlist: net $name is not in $def"
    }
    set count [check_antennas -net $name -verbose -report_file $reports/eco_antennas_[regsub -all {[^A-Za-z0-9_]} $name _].rpt]
    if {$count > 0} {
        lappend antenna_faults "$name ($count)"
    }
}
if {[llength $antenna_faults] > 0} {
    lappend faults "antenna faults on the new wiring of [join $antenna_faults {, }]; mend them with a layer\
        jump or a spare diode in the change list"
}
puts "eco netlist: [llength $antenna_faults] of [llength $names] rerouted nets with antenna faults"

# Routing rules and opens over the whole block
set violations [count_routing_violations $reports/eco_drc.rpt]
if {$violations > 0} {
    lappend faults "$violations routing violations (see $reports/eco_drc.rpt)"
}
set opens [count_wiring_opens]
if {$opens > 0} {
    lappend faults "$opens opens or dead ends in the wiring"
}
puts "eco netlist: $violations routing violations, $opens opens or dead ends in the block"

if {[llength $faults] > 0} {
    error "eco netlist: [join $faults {; }]"
}
write_verilog -remove_cells $fill_cells $::env(ECO_NETLIST)
