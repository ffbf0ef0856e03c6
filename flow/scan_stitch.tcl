# Scan chains stitched by location after global placement
source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_liberty $slow_cell_lib
foreach lib $ram_slow_libs { read_liberty $lib }
read_db $results/4_spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lly [[$block getCoreArea] yMin]

# Clock domain of a register: follow its clock net back through buffers and clock gates to a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Scan flops, with the second stage of each synchronizer joined to its first stage, so that no chain
# puts anything between the two stages or ends on a first stage.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set second_stage {}
foreach inst $flops {
    if {![string match $sync_first_stage [$inst getName]]} {
        continue
    }
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
            dict set second_stage [[$load getInst] getName] [$inst getName]
        }
    }
}

# Serpentine order over horizontal bands, separately for each clock domain
set band [expr {round($scan_band_height * $dbu)}]
set core_keys {}
set host_keys {}
foreach inst $flops {
    if {[dict exists $second_stage [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {($y - $core_lly) / $band}]
    set key [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName]]
    switch [clock_port [$inst findITerm CLK]] {
        core_clk { lappend core_keys $key }
        host_clk { lappend host_keys $key }
        default { error "scan stitch: [$inst getName] is clocked by neither core_clk nor host_clk" }
    }
}
set second_of {}
dict for {second first} $second_stage {
    dict set second_of $first $second
}
set core_units [lmap key [lsort -index 0 -integer [lsort -index 1 -integer $core_keys]] {
    set first [lindex $key 2]
    expr {[dict exists $second_of $first] ? [list $first [dict get $second_of $first]] : [list $first]}
}]
set host_units [lmap key [lsort -index 0 -integer [lsort -index 1 -integer $host_keys]] {
    set first [lindex $key 2]
    expr {[dict exists $second_of $first] ? [list $first [dict get $second_of $first]] : [list $first]}
}]

# The last chain's last flop drives scan_out in functional mode too, where a FIFO word there crosses
# domains unqualified and left scan_out unknown after reset in the netlist. The last host unit with no
# FIFO word (the crossings' *_fifo.memory*) goes to the end.
for {set index [expr {[llength $host_units] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $host_units $index]
    if {[lsearch -glob $unit {*_fifo.memory*}] < 0} {
        set host_units [concat [lreplace $host_units $index $index] [list $unit]]
        break
    }
}

# Chain lengths within one flop of each other. The host flops close the last chain, so that chain
# crosses from core_clk to host_clk exactly once.
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set need [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set members {}
    if {$chain == $scan_chains - 1} {
        foreach unit [concat $core_units $host_units] {
            lappend members {*}$unit
        }
        set core_units {}
    } else {
        while {$need > 0 && [llength $core_units]} {
            set pick 0
            if {[llength [lindex $core_units 0]] > $need} {
                set pick [expr {max(0, [lsearch -exact [lmap unit $core_units { llength $unit }] 1])}]
            }
            set unit [lindex $core_units $pick]
            set core_units [lreplace $core_units $pick $pick]
            lappend members {*}$unit
            incr need -[llength $unit]
        }
    }
    lappend chains $members
}

# Stitch: scan_in to SCD, each Q to the next SCD, the last Q through its gate to scan_out
set scan_out_gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
if {$scan_out_gate_master eq "NULL"} {
    error "scan stitch: no master $scan_out_gate_cell"
}
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
    error "scan stitch: test_mode has no net"
}
set report [open $reports/scan_chains.rpt w]
set link 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_$link"]
            incr link
            $output connect $net
        }
    }

    # The RTL ties scan_out low; that driver goes once the port takes the chain's last flop through
    # an AND with test_mode. In functional mode scan_out then stays low as in the RTL, instead of
    # following a register that may hold RAM data still unknown after reset (a history read register
    # ended a chain of the 4.0 main layout and left scan_out unknown in the netlist's four-state run).
    # The gate stands at the chain's last flop, whose Q then drives a short net, and legalization
    # moves it to a free site. At the pin, its input took the long wire's slow slew, and the shift
    # model's clock-to-output missed the flat timing by up to 12.6 ps, over the views' 10 ps.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    lassign [[$block findInst [lindex $members end]] getLocation] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [lindex [$old getITerms] 0]
        set inst [$driver getInst]
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }
    set gated [$block findNet "scan_out\[$chain\]"]
    if {$gated eq "NULL"} {
        set gated [odb::dbNet_create $block "scan_out\[$chain\]"]
    } elseif {[llength [$gated getITerms]] || [llength [$gated getBTerms]]} {
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    }
    [$gate findITerm X] connect $gated
    $output connect $gated
    puts $report "chain $chain: [llength $members] flops, from [lindex $members 0] to [lindex $members end]"
}
close $report

write_db $results/5_scan_stitch.odb
write_verilog $results/5_scan_stitch.v
