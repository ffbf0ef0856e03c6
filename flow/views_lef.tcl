# Abstract LEF of the routed block
source flow/settings.tcl
set results $::env(RESULTS)

read_db $::env(VIEWS_DATABASE)

# Every routing layer in use is closed over the whole block, TopMetal1 included, and the supply
# straps stay pins on it, so the chip reaches them from TopMetal2 with vias only. The antenna areas
# of a pin count only the cell pins that its routed wire reaches, so an open leaves a gate out. The
# LEF check compares them with the netlist.
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
