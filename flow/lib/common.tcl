# Shared steps of the layout flow

proc read_kit {} {
    global tech_lef cell_lefs macro_lefs corner_libs
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    foreach lib $corner_libs {
        read_liberty $lib
    }
}

proc apply_wire_rc {} {
    global platform dont_use_cells
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

proc open_stage {stage} {
    global build
    read_kit
    read_db $build/$stage.odb
    apply_wire_rc
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}

# One line per figure, for the run records and the checks.
proc write_figures {stage figures} {
    global build
    set out [open $build/$stage.figures w]
    dict for {name value} $figures {
        puts $out "$name $value"
    }
    close $out
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instances_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Standard cells, taps, buffers and macros over the core; fill and decap
# are left out.
proc core_utilization {} {
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    expr {$used / ([um [$core dx]] * [um [$core dy]])}
}

proc report_stage {stage} {
    global build
    set block [ord::get_db_block]
    set cells 0
    set flops 0
    set taps 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            incr taps
            continue
        }
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[regexp {^(SDF|DFF)} $name]} {
            incr flops
        }
    }
    set figures [dict create \
        cells $cells flops $flops taps $taps \
        cell_area_um2 [format %.1f $area] \
        utilization_pct [format %.2f [expr {100 * [core_utilization]}]] \
        setup_wns_ps [format %.1f [worst_slack -max]] \
        setup_tns_ps [format %.1f [total_negative_slack -max]] \
        hold_wns_ps [format %.1f [worst_slack -min]]]
    write_figures $stage $figures
    dict for {name value} $figures {
        puts "figure $stage $name $value"
    }

    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew input_pins} -digits 1 > $build/$stage.paths.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.electrical.rpt
    check_setup -verbose > $build/$stage.setup_check.rpt
}
