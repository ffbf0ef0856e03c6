# Synthesis of muskie_sync and its derivatives with gatesyn, called from tools.mk
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set netlist $::env(NETLIST)
set_thread_count $::env(THREADS)

# Libraries: cells first for the units, RAMs last
read_liberty $slow_cell_lib
read_liberty {*}$ram_slow_libs
set_dont_use $dont_use_cells

# LEF gives the wires of the process, so no wire-load model is taken
read_lef $tech_lef $cell_lef {*}$ram_lefs

# Registers keep their names and polarity for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Defines from the make call, NAME=VALUE words; a metal-only change gives its new revision here
set define_args {}
if {[info exists ::env(DEFINES)]} {
    foreach define [string trim $::env(DEFINES)] {
        lappend define_args -define $define
    }
}
read_rtl -top $design {*}$define_args {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_func

# The RTL's clock gates stay, even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]

# Both tie cells of every revision bit stay, the unused one too, so that a new revision is a
# change of metal only and the value never folds into the status logic
set revision_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *revision*]
if {[llength $revision_ties] != 16} {
    error "synthesis: [llength $revision_ties] revision tie cells found, 16 expected"
}
set_dont_touch $revision_ties

# The same for the two ties of each capability bit
foreach bit $capability_bits {
    set capability_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *[lindex [split $bit .] end]*]
    if {[llength $capability_ties] != 2} {
        error "synthesis: [llength $capability_ties] tie cells of capability bit $bit found, 2 expected"
    }
    set_dont_touch $capability_ties
}

# The layout estimate counts the 5% late derate of the constraints' on-chip variation, which it
# leaves out by default, so that no path is built to a time the sign-off does not give it
set_layout_estimate -figures {derate 0.05}
synthesize -stages $::env(STAGES)
report_results
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_design_area > $::env(REPORTS)/synth_area.rpt
report_estimate -path_count 4 > $::env(REPORTS)/synth_estimate.txt
write_hints $::env(STAGES)
write_netlist $netlist
