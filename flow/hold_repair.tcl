# Hold repair with plain buffers, sourced by the clock tree and global route stages in both modes
# The channelizer and demapper inputs go straight into their flops beside the pins, where each hold
# buffer costs setup inside the port budget. Every other path keeps the margin. The clock tree
# stage repairs these inputs to zero on its estimate, and global route leaves them as they are
# ($port_input_hold none): on the routed estimate they read about 0.2 ns short at the fast corner
# against the sign-off's extraction, where they kept +0.22 ns after global route had added two more
# buffers each and missed setup at the slow corner by 0.03 ns.
# The chain runs on through buffers, and through any other gate whose output has one load, because
# chan_valid meets chan_ready in a gate ahead of its flop. Cut at that gate, the chain left the nets
# behind it to the global route stage, whose hold buffer there cost the path its setup slack.
proc input_chain_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
            continue
        }
        set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
        if {[llength $outputs] != 1 || [set out [[lindex $outputs 0] getNet]] eq "NULL"} {
            continue
        }
        if {[string match {sg13g2_buf_*} [$master getName]]
            || ([llength [$out getITerms]] == 2 && [llength [$out getBTerms]] == 0)} {
            lappend nets {*}[input_chain_nets $out]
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
