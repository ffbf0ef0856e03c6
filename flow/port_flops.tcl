# Port registers beside their pins, sourced after global placement
# The channelizer and the demapper leave the block 1.2 and 3.0 ns of the 7.142 ns period, which a
# flop pulled deep into the core by its fanout cannot meet. Each flop that takes a chan_* or dm_*
# input straight from its pin, or drives such an output, is moved to the core's edge beside the pin,
# and detailed placement legalizes it there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge_gap [expr {2 * $dbu}]

proc is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc is_register {inst} {
    string match {sg13g2_*dfr*} [[$inst getMaster] getName]
}

# Flops whose D pin the net reaches through buffers alone
proc loaded_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        } elseif {[is_buffer $inst]} {
            set out [$inst findITerm X]
            if {[$out getNet] ne "NULL"} {
                lappend flops {*}[loaded_flops [$out getNet]]
            }
        }
    }
    return $flops
}

# The flop that drives the net through buffers alone, if any
proc driving_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {[is_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
            return [driving_flop [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

set moved 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match chan_* $port] && ![string match dm_* $port]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set flops [loaded_flops $net]
    } else {
        set flops [driving_flop $net]
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach flop $flops {
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin] + $edge_gap), [$core xMax] - $edge_gap - $width)}]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin] + $edge_gap), [$core yMax] - $edge_gap - $height)}]
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr moved
        puts [format "port flops: %s beside %s at (%.1f, %.1f) um" [$flop getName] $port \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
if {$moved == 0} {
    error "port flops: no register found on the chan_* and dm_* ports"
}
puts "port flops: $moved registers moved beside their pins"
