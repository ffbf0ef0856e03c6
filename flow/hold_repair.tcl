# Hold repair with plain buffers, sourced by the clock tree and global route stages in both modes
# The channelizer and demapper inputs go straight into their flops beside the pins, where each hold
# buffer costs setup inside the port budget. Every other path keeps the margin. The clock tree
# stage repairs these inputs to zero on its estimate, and global route leaves them as they are
# ($port_input_hold none): on the routed estimate they read about 0.2 ns short at the fast corner
# against the sign-off's extraction, where they kept +0.22 ns after global route had added two more
# buffers each and missed setup at the slow corner by 0.03 ns.
proc input_chain_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend nets {*}[input_chain_nets $out]
            }
        }
    }
    return $nets
}

set port_input_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(chan_|dm_ready)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend port_input_nets {*}[lmap net [input_chain_nets [$bterm getNet]] { $net getName }]
    }
}
if {[llength $port_input_nets] == 0} {
    error "hold repair: no chan_* or dm_ready input net found"
}
set_dont_touch [get_nets $port_input_nets]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
unset_dont_touch [get_nets $port_input_nets]
if {$port_input_hold ne "none"} {
    repair_timing -hold -hold_margin $port_input_hold -allow_setup_violations
    puts "hold repair: [llength $port_input_nets] nets of the channelizer and demapper inputs repaired to $port_input_hold ns"
} else {
    puts "hold repair: [llength $port_input_nets] nets of the channelizer and demapper inputs left as they are"
}
