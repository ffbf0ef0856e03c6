# muskie_sync layout settings, by stage

# Design: the main product, or the product whose design file make passes on (DESIGN_TOP)
set design muskie_sync
if {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne ""} {
    set design $::env(DESIGN_TOP)
}
set sdc_func constraints/muskie_sync_func.sdc
set sdc_shift constraints/muskie_sync_shift.sdc

# Kit views: the flow platform's copy of the cell library, as sign-off reads it, and the kit's RAM
# views. The platform's copies of the 1P RAM Liberty give max_capacitance in farads under a unit of
# picofarads, which bars every load on the read data.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_file $platform_dir/setRC.tcl
set cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# RAMs: sample history, FFT working memory, slot map, output queue
set history_ram RM_IHPSG13_2P_512x32_c2_bm_bist
set fft_ram RM_IHPSG13_1P_64x64_c2_bm_bist
set slot_ram RM_IHPSG13_1P_256x64_c2_bm_bist
set queue_ram RM_IHPSG13_1P_256x48_c2_bm_bist
# A product's slot map is the one RAM of its design file (DESIGN_MACROS) that is none of the other three
if {[info exists ::env(DESIGN_MACROS)] && $::env(DESIGN_MACROS) ne ""} {
    set slot_ram [lsearch -all -inline -not -regexp $::env(DESIGN_MACROS) \
        "^([join [list $history_ram $fft_ram $queue_ram] |])\$"]
    if {[llength $slot_ram] != 1} {
        error "settings: the design's RAMs $::env(DESIGN_MACROS) leave [llength $slot_ram] for the slot map, 1 expected"
    }
}
set ram_masters [list $history_ram $fft_ram $slot_ram $queue_ram]
set ram_lefs [lmap ram $ram_masters { string cat $kit_ram_dir/lef/$ram.lef }]
set ram_slow_libs [lmap ram $ram_masters { string cat $kit_ram_dir/lib/${ram}_slow_1p08V_125C.lib }]
set ram_fast_libs [lmap ram $ram_masters { string cat $kit_ram_dir/lib/${ram}_fast_1p32V_m55C.lib }]
set ram_gds [lmap ram $ram_masters { string cat $kit_ram_dir/gds/$ram.gds }]

# Approved cell list, applied as don't-use in synthesis and every layout step
set dont_use_cells {
    sg13g2_and4_* sg13g2_or4_* sg13g2_nand4_* sg13g2_nor4_* sg13g2_mux4_*
    sg13g2_buf_1 sg13g2_inv_1
    sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlh* sg13g2_dll*
}

# Floorplan
set site CoreSite
set aspect_ratio 1.5
# Releases 1.0 to 1.2 stood on an outline frozen at RTL freeze from 53% starting utilization of the
# synthesized area (core 2,466.24 x 1,644.30 um, die 4,144,779 um2). Release 2.0 stands on a compact
# outline fixed by the die goal: 4,642 sites by 393 rows give a core of 2,228.16 x 1,485.54 um and a
# die of 2,248.32 x 1,508.22 um (3,390,960 um2), about 70% utilization of release 1.2's cells and
# RAMs; one more row at 1.5:1 (394 rows, 2,254.08 um wide) gives 3,408,169 um2, over the goal
# (plan, Compact outline).
set frozen_core {2228.16 1485.54}
set die_area_goal 3400000
set target_utilization 0.70
set start_utilization 0.53
set core_margin 10.0
set macro_halo 10.0

# West stack, from the south edge up, set back from the west edge. F0 and F1 face the FFT channel;
# the history banks pair off across the two read channels and stand back to back in between.
# fft_place is "stack" (the FFT pair at the foot of the west stack) or "south" (the pair on the
# south edge east of the history column). fft_channel is the FFT channel's whole height; the read
# channels share what the stack leaves of the core height.
set history_setback 60.0
set fft_place stack
set fft_channel 253.5
set fft_west_gap 20.0
set read_channel_min 60.0
# Soft placement blockage in the west strip at history bank 1's south-west corner, where the first
# read channel opens west, as tall as given (none on the derivative, which routes clean without it)
set west_mouth_height [dict get {muskie_sync 100.0 muskie_sync_512 0.0} $design]
# Soft placement blockage at the east mouth of the FFT channel, below F1's corner
set fft_mouth_width 60.0
set fft_mouth_height 60.0
set back_gap 8.0

# North edge: host pins, then the slot map, then clock, reset, test and scan pins
set host_pin_zone 150.0
set queue_east_gap 80.0

# Pins: release 3.0's positions, or by region on the layers below where no file is given
set pin_positions_file flow/pin_positions.tcl
set pin_hor_layer Metal3
set pin_ver_layer Metal4

# Routing layers
set min_route_layer Metal2
set max_route_layer Metal5

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set ram_strap_layer Metal5
set ram_strap_width 1.6
set ram_strap_pitch 12.0
set ram_strap_offset 3.0

# Static drop allowed to the block on each rail, as a share of the supply. The chip keeps the rest
# of the 3% for its own grid down to the feed points.
set ir_share_pct 0.25

# Scan
set scan_chains 6
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set sync_first_stage {*stage1*}
set scan_band_height 60.0
# Gate of each scan_out with test_mode, so that the port stays low in functional mode
set scan_out_gate_cell sg13g2_and2_1

# Revision ties beside the status register bits that take them
set revision_register {u_config.cfg_rep_words\[8[0-7]\]*}
# Capability bits of the status word from release 4.0 (bit 24 of word 1, set on the 32-slot
# derivative). Each is a revision_bit wrapper of its own, whose two ties are kept like the revision
# ties and stand after them in their row.
set capability_bits {u_config.u_capability_bit}
# A release before 4.0 judged from the tree has none (CAPABILITY_BITS, set from its design file's RTL)
if {[info exists ::env(CAPABILITY_BITS)]} {
    set capability_bits $::env(CAPABILITY_BITS)
}
set capability_ties [concat {*}[lmap bit $capability_bits { list $bit.u_high $bit.u_low }]]

# Spare groups on a grid of about 200 um, each two rows of gates with a tie cell, and a scan flop
set spare_pitch 200.0
# Liberty's fanout limit of 8 holds for tie cells too, so the 27 inputs of a group take four ties.
set spare_row_first {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_tielo sg13g2_tielo
}
set spare_row_second {
    sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_antennanp sg13g2_antennanp
    sg13g2_tielo sg13g2_tielo
}
set spare_tie_fanout 8
set spare_flop sg13g2_sdfrbpq_1
set spare_groups_min 60

# Clock gates
# A gate's clock pin sits near the root of its subtree, so once the tree is built it sees the clock
# earlier than its registers by the subtree's insertion delay (plan, Budgets). While the clocks
# are ideal, the gates' clock pins are timed that much early.
set clock_gate_master sg13g2_slgcp_1
set clock_gate_lead 0.8
# RAM clock pins, likewise, by the lead of their taps at the slow corner (plan, Budgets)
set ram_clock_lead 0.85

# Idle outputs
# Outputs of the revision ties and spare gates that drive nothing are kept free of other wiring,
# so that a metal-only change reaches them without rerouting a net that it does not list (plan,
# Late changes). Margins stop at the clearance round the cell's other signal pins, whose vias need
# it, and on Metal2 also at the reach of a landing drawn out along the layer to its minimum area.
set idle_metal1_margin 0.2
set idle_metal2_margin 0.1
set idle_pin_clearance 0.3
set idle_metal2_reach 0.45

# Global placement, by product
# The derivative's taller slot map takes 56,900 um2 of the free area. At the main product's density
# of 0.75 its global route overflowed by 1 to 7 tracks in the first read channel, the capture
# column or over the stream counters, and at 0.78 with Metal4 keeping 10% of its tracks it routed
# with no overflow on both netlists tried (run record of muskie_sync_512).
set place_density [dict get {muskie_sync 0.75 muskie_sync_512 0.78} $design]
set route_adjustment 0.30

# Repair and detailed placement
set repair_max_slew 0.8
set max_displacement {500 100}

# Clock trees
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 registers.
# With most leaves behind clock gates, buf_2 serves many leaf clusters and draws less than buf_4.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.15

# RAM clock taps near the root: one buffer at the clock port, one for each group of RAM clock pins
# that face a channel, and an inverter every step on the way
set ram_clock_root_buffer sg13g2_buf_16
set ram_clock_repeater sg13g2_inv_16
set ram_clock_group_buffer sg13g2_buf_8
set ram_clock_group_reach 350.0
set ram_clock_repeater_step 400.0

# Host tree delay: buffers at the host_clk port until its mean latency is within the tolerance of
# the core tree's, at the slow corner
set host_delay_buffer sg13g2_buf_4
set host_delay_tolerance 0.1

# Timing repair after the tree, at both corners
set setup_margin 0.05
set hold_margin 0.1
# Hold uncertainty from core_clk to host_clk in the clock tree stage's shift repair: the shift
# constraints' 1 ns. What the placement estimate of the core tree hides at the fast corner (about
# 0.2 ns) is repaired after global route, on the routed estimate.
set shift_cross_hold 1.0

# Global and detailed routing
# Metal2 and Metal3 keep spare tracks for pin access, which shortens detailed routing. Metal3 keeps
# 25% from release 3.0 (30% before), because the repairs of the 7.142 ns period left one Metal3 track
# of overflow in the read channel between history banks 0 and 1.
# From release 4.0 Metal2 keeps 35% and Metal4 10% on both products: the west strip beside history
# bank 1, at the first read channel's mouth, holds about 340 cells, and with 40% and 15% its vertical
# Metal2 and Metal4 edges ran one track over on two gcells each, with free tracks left in all of them.
set route_adjustments [dict get {
    muskie_sync {Metal2 0.35 Metal3 0.25 Metal4 0.10 Metal5 0.15}
    muskie_sync_512 {Metal2 0.35 Metal3 0.25 Metal4 0.10 Metal5 0.15}
} $design]
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# Input port diodes, for the chip's wire to the pin. The clock ports get none, because a diode
# there would load the tree roots and change the clock pins of the models. The port antenna check
# holds their ratio instead.
set port_diode_skip {core_clk host_clk}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Pictures, in um per pixel; the routed one is about 1,200 pixels wide
set picture_resolution 3.0
set routed_picture_resolution 3.2
