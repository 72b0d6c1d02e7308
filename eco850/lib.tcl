# Vt swaps for setup, shared by the 850 MHz rounds

# The next faster Vt of a master with the same footprint and pins, or ""
# for SLVT, sequential cells, clock gates, delay cells and macros.
proc faster_master {master} {
    if {[regexp {^(DFF|SDF|ICG|HB|TAP|FILL|DECAP)} $master]} {
        return ""
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> function vt]} {
        return ""
    }
    return [expr {$vt eq "R" ? "${function}_ASAP7_75t_L" : "${function}_ASAP7_75t_SL"}]
}

# Expected share of a stage's delay that a swap gives back at SS
proc swap_gain {master delay} {
    expr {[string match *_ASAP7_75t_R $master] ? 0.20 * $delay : 0.15 * $delay}
}

# Cells of a path with the delay of their own stages, clock cells left out
proc path_cells {end} {
    set cells [dict create]
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set inst [get_cells -of_objects $pin]
            set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                set name [get_full_name $inst]
                set delay [expr {$arrival - $previous}]
                if {[dict exists $cells $name]} {
                    set delay [expr {$delay + [dict get $cells $name]}]
                }
                dict set cells $name $delay
            }
        }
        set previous $arrival
    }
    return $cells
}

# Each end under target at the scene gets swaps of its slowest cells until
# their expected gain covers its deficit; the ends are timed again after
# every pass. Returns the swap counts by kind.
proc swap_for_setup {scene target passes log} {
    set block [ord::get_db_block]
    set counts [dict create rvt_to_lvt 0 lvt_to_slvt 0]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $target]
        puts $log "pass $pass: [llength $ends] ends under $target ps, worst [format %.1f [worst_slack -max -scene $scene]]"
        if {![llength $ends]} break
        set chosen [dict create]
        foreach end $ends {
            set deficit [expr {$target - [get_property $end slack]}]
            set covered 0.0
            set candidates {}
            dict for {name delay} [path_cells $end] {
                set master [[[$block findInst $name] getMaster] getName]
                if {[dict exists $chosen $name]} {
                    set covered [expr {$covered + [swap_gain $master $delay]}]
                } elseif {[faster_master $master] ne ""} {
                    lappend candidates [list $name $master [swap_gain $master $delay]]
                }
            }
            foreach candidate [lsort -real -decreasing -index 2 $candidates] {
                if {$covered >= $deficit} break
                lassign $candidate name master gain
                dict set chosen $name $master
                set covered [expr {$covered + $gain}]
            }
        }
        if {![dict size $chosen]} {
            puts $log "pass $pass: no cell left to swap"
            break
        }
        puts $log "pass $pass: [dict size $chosen] swaps"
        dict for {name master} $chosen {
            set faster [faster_master $master]
            replace_cell $name $faster
            dict incr counts [expr {[string match *_R $master] ? "rvt_to_lvt" : "lvt_to_slvt"}]
            puts $log "swap $name $master $faster"
        }
    }
    foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $target] {
        puts $log "left [get_full_name [get_property $end endpoint]] [format %.1f [get_property $end slack]]"
    }
    return $counts
}
