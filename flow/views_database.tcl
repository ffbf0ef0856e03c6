# Routed database of the views, read from the block's DEF
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs { read_lef $lef }
read_def $::env(VIEWS_DEF)

set block [ord::get_db_block]
puts "views database: [llength [$block getInsts]] instances and [llength [$block getNets]] nets from $::env(VIEWS_DEF)"
write_db $::env(VIEWS_DATABASE)
