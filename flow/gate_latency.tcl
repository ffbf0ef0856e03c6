# Early clock at the clock gates while the clocks are ideal, sourced after the SDC
set clock_gates [get_cells -hierarchical -filter "ref_name == $clock_gate_master" *]
if {[llength $clock_gates] == 0} {
    error "gate latency: no $clock_gate_master in the design"
}
set_clock_latency -$clock_gate_lead [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]

# A latency set on a pin carries on to everything that pin clocks. The gated registers are timed
# with the ideal clock, so the gate outputs get their latency back.
set_clock_latency 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == GCLK"]
puts "gate latency: [llength $clock_gates] clock gates timed $clock_gate_lead ns early"

# RAM clock pins, tapped near the root once the tree is built, are timed early by the lead that the
# taps must give
set ram_clock_pins {}
foreach ram $ram_masters {
    foreach inst [get_cells -hierarchical -filter "ref_name == $ram" *] {
        foreach port {A_CLK B_CLK} {
            lappend ram_clock_pins {*}[get_pins -quiet -of_objects $inst -filter "lib_pin_name == $port"]
        }
    }
}
if {[llength $ram_clock_pins] == 0} {
    error "gate latency: no RAM clock pin in the design"
}
set_clock_latency -$ram_clock_lead $ram_clock_pins
puts "gate latency: [llength $ram_clock_pins] RAM clock pins timed $ram_clock_lead ns early"
