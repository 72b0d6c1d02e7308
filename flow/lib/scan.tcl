# Scan insertion on the database: flop swap, then chains by location

# The kit's flops and scan flops share D, CLK and QN, so each flop is
# rebuilt in place under its own name with the scan master.
proc swap_scan_flops {master_map {keep {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![dict exists $master_map $old]} continue
        set name [$inst getName]
        if {[lsearch -glob $keep $name] >= 0} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set master [$db findMaster [dict get $master_map $old]]
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {SDF[HL]x*} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The net that clocks a flop, traced back through clock gates to its root,
# with the active edge of the flop.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} break
        set net [[$gate findITerm CLK] getNet]
    }
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    list [expr {$net eq "NULL" ? "none" : [$net getName]}] $edge
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output port from the last flop of its chain. Whatever drove
# the port before (the RTL ties it low) goes if nothing else reads it.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set sinks 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$sinks == 0} {
            foreach driver $drivers {
                if {[llength [[$driver getMaster] getMTerms]] <= 3} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old
        }
    }
}

# Flops are ordered along a serpentine of horizontal strips, so that each
# chain covers one compact part of the core, and no chain mixes clocks or
# edges. Chains of one clock get equal lengths.
proc stitch_scan_chains {chain_count strip_height {first_chain 0}} {
    set groups {}
    foreach inst [scan_flops] {
        dict lappend groups [clock_root $inst] $inst
    }
    if {[dict size $groups] > $chain_count} {
        error "scan: [dict size $groups] clock groups need more than $chain_count chains"
    }
    set total [llength [scan_flops]]
    set chains {}
    set left $chain_count
    dict for {root flops} $groups {
        set share [expr {[dict size $groups] == 1 ? $left :
            max(1, min($left - 1, round(double($chain_count) * [llength $flops] / $total)))}]
        set left [expr {$left - $share}]
        set keyed {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set strip [expr {int([um $y] / $strip_height)}]
            set along [expr {$strip % 2 ? -$x : $x}]
            lappend keyed [list $strip $along $inst]
        }
        # lsort is stable, so this orders by strip, then along the strip
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        set ordered [lmap item $sorted { lindex $item 2 }]
        set length [expr {int(ceil(double([llength $ordered]) / $share))}]
        for {set i 0} {$i < $share} {incr i} {
            lappend chains [lrange $ordered [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
        }
    }

    set enable [port_net scan_en]
    set index $first_chain
    foreach chain $chains {
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        drive_port "scan_out\[$index\]" $previous
        puts "scan: chain $index has [llength $chain] flops, clock [clock_root [lindex $chain 0]]"
        incr index
    }
    return $chains
}
