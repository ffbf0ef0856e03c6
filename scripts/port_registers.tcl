# Port registers: flops loaded from an input port through at most three cells, and flops that
# drive an output port through buffers alone. None may sit behind a clock gate, because a gate's
# subtree would move their clock against the port budgets.
set port_skip {core_clk host_clk core_rst_n host_rst_n scan_en test_mode scan_in scan_out}

proc is_flop {inst} {
    string match {sg13g2_*dfr*} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match {sg13g2_*lgcp*} [[$inst getMaster] getName]
}

proc clock_gated {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[is_gate $driver]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc bank_name {flop} {
    regsub {\[[0-9]+\]$} [regsub {\$_.*$} [string map {\\ {}} [$flop getName]] {}] {}
}

set port_flops [dict create]
foreach bterm [$block getBTerms] {
    set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    if {$port in $port_skip || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        # Buffers and inverters of the port's repair tree take no level.
        set frontier [list [list [$bterm getNet] 0]]
        set seen [dict create]
        while {[llength $frontier]} {
            set frontier [lassign $frontier item]
            lassign $item net depth
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set port_flops [$inst getName] $inst
                    }
                    continue
                }
                if {[is_gate $inst] || [[$inst getMaster] isBlock]} {
                    continue
                }
                set level [expr {[string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]] ? $depth : $depth + 1}]
                if {$level > 3} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend frontier [list [$out getNet] $level]
                    }
                }
            }
        }
    } else {
        set net [$bterm getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            if {[is_flop $driver]} {
                dict set port_flops [$driver getName] $driver
                break
            }
            if {![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
}
set port_banks [dict create]
set gated_port_flops 0
dict for {name flop} $port_flops {
    dict incr port_banks [bank_name $flop]
    if {[clock_gated $flop]} {
        incr gated_port_flops
        fault "port register $name sits behind a clock gate"
    }
}
puts "port registers: [dict size $port_flops] flops in [dict size $port_banks] banks, $gated_port_flops behind a clock gate"
dict for {bank count} $port_banks {
    puts "port register bank $bank: $count"
}
if {[dict size $port_flops] == 0} {
    fault "no port register found"
}
