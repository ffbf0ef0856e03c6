# Routed database of a changed layout, read from its spliced DEF
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
puts "eco database: [llength [$block getInsts]] instances and [llength [$block getNets]] nets from $::env(ECO_DEF)"
write_db $::env(ECO_DATABASE)
