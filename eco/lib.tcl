# Shared steps of the ECO rounds at both levels

# SLVT views of one corner. The base reads none, and the ECO may swap to
# them.
proc slvt_libraries {corner} {
    global platform
    set libraries {}
    foreach group {SIMPLE_SLVT_%s_nldm_211120.lib.gz AO_SLVT_%s_nldm_211120.lib.gz
                   OA_SLVT_%s_nldm_211120.lib.gz INVBUF_SLVT_%s_nldm_220122.lib.gz
                   SEQ_SLVT_%s_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $corner]
    }
    return $libraries
}

# The SLVT masters are read after the database, whose own libraries
# replace those read before it. Until then the timer bars the SLVT cells
# as having no layout, which is lifted here.
proc read_slvt_lef {} {
    global platform
    set lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef -library $lef
    }
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

# Clock nets with their pins, and the cells that drive them with their
# masters and places. A round compares the two ends of its edits, so that
# no edit reaches the frozen tree.
proc clock_signature {} {
    set signature {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        lappend signature [list [$net getName] $pins]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            lappend signature [list [$inst getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
    }
    if {![llength $signature]} {
        error "eco: the design has no clock net"
    }
    lsort -index 0 $signature
}

# Fill is what the level's flow places as fill_cells.
proc is_fill {inst} {
    global fill_cells
    expr {[[$inst getMaster] getName] in $fill_cells}
}

# Every cell but fill, with master, place and signal nets.
proc snapshot_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] $nets]
    }
    return $cells
}

# Fill by master and place, so that fill which comes back where it stood
# gets its old name again.
proc snapshot_fill {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            dict set fill [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \
                [$inst getName]
        }
    }
    return $fill
}

# Legalization moves only new and resized cells: every other cell, fill
# that stays included, is locked around it.
proc place_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![is_fill $inst]} {
            if {![dict exists $before $name]} continue
            if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Cells that differ from the snapshot: added, resized (any other master)
# and moved, by name.
proc changed_cells {before} {
    set block [ord::get_db_block]
    set changes [dict create added {} resized {} moved {} removed {}]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            dict lappend changes resized $name
        }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            dict lappend changes moved $name
        }
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# Nets on a new, resized, moved or removed cell lose their wires, and the
# incremental global route and the detailed router draw them again.
proc drop_touched_wires {before changes} {
    set block [ord::get_db_block]
    set touched {}
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict get $changes removed] {
        foreach net [lindex [dict get $before $name] 3] {
            dict set touched $net 1
        }
    }
    set dropped 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr dropped
    }
    return $dropped
}

# New fill takes a prefix of its own; where it stands as a removed filler
# stood, with the same master, it gets that filler's name back.
proc refill {fill_cells old_fill prefix} {
    filler_placement -prefix $prefix $fill_cells
    global_connect
    set renamed 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match ${prefix}* [$inst getName]]} continue
        set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $old_fill $key]} {
            set name [dict get $old_fill $key]
            if {[$block findInst $name] eq "NULL"} {
                $inst rename $name
                incr renamed
            }
        }
    }
    return $renamed
}

proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# Worst and total slack of one side at one corner, in ps.
proc slack_figures {prefix corner} {
    dict create \
        ${prefix}_setup_wns_${corner}_ps [format %.1f [worst_slack -max -scene $corner]] \
        ${prefix}_setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -scene $corner]] \
        ${prefix}_hold_wns_${corner}_ps [format %.1f [worst_slack -min -scene $corner]] \
        ${prefix}_hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -scene $corner]]
}

proc write_figure_file {path figures} {
    set out [open $path w]
    dict for {name value} $figures {
        puts $out "$name $value"
        puts "figure $name $value"
    }
    close $out
}
