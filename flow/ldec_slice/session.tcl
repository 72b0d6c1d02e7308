# Sessions of the later slice stages: both corners and the flow's constraints

proc read_kit_corners {} {
    global tech_lef cell_lefs macro_lefs repair_corners
    define_corners {*}$repair_corners
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    foreach corner $repair_corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_corners {stage} {
    global build
    read_kit_corners
    read_db $build/$stage.odb
    apply_wire_rc
}

proc read_flow_constraints {} {
    global func_sdc min_layer max_layer min_clock_layer route_adjustment
    read_sdc $func_sdc

    # Scan enable and test mode stay free in the flow, so that the shift
    # paths from flop to flop get hold repair with the functional ones; the
    # sign-off modes hold them by case analysis.
    unset_case_analysis [get_ports {scan_en test_mode}]

    set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
}

# Slack and clock latency at each corner, beside the stage's own figures:
# earliest and latest latency and skew as the timer reports them (SRAM
# clock pins included), and the mean at the flops that port budgets count
# from.
proc report_corners {stage} {
    global build repair_corners
    set out [open $build/$stage.clock.rpt w]
    set figures {}
    foreach corner $repair_corners {
        with_output_to_variable latency {
            report_clock_latency -clock clk -scenes $corner -digits 1
        }
        with_output_to_variable skew {
            report_clock_skew -clock clk -scenes $corner -digits 1
        }
        puts $out "corner $corner\n$latency\n$skew"
        regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $latency -> earliest latest
        dict set figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]
        dict set figures setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -scene $corner]]
        dict set figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]
        dict set figures latency_min_${corner}_ps $earliest
        dict set figures latency_max_${corner}_ps $latest
        dict set figures latency_mean_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]
    }
    close $out
    set figure_file [open $build/$stage.figures a]
    dict for {name value} $figures {
        puts $figure_file "$name $value"
        puts "figure $stage $name $value"
    }
    close $figure_file
}
