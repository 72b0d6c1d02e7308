# ldec_top final database, DEF and netlist, and static IR drop at the bumps

source [file join [file dirname [info script]] setup.tcl]

open_stage repair

# A net named like an instance makes the nodes of the parasitics
# ambiguous, and the timer then leaves the net without its wire.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "final: net [$net getName] has the name of an instance"
    }
}

set final $build/final
file mkdir $final
write_db $final/ldec_top.odb
write_def $final/ldec_top.def
write_verilog $final/ldec_top.v

# power at SS
# The kit gives M8 and M9 no resistance, so they take the extraction
# rules' values, or the drop analysis stops.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.14
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.14
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set_power_activity -global -activity $switching_activity
report_power > $build/final.power.rpt

# Each slice draws its macros' power from the specification and its logic
# at the power density of the top's own logic, since its view carries no
# power.
set file [open $build/final.power.rpt]
set text [read $file]
close $file
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "final: no total in the power report"
}
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set slice_watts [expr {$slice_macro_mw * 1e-3 + $total / $logic_area * $slice_logic_area}]
foreach slice [instances_of ldec_slice] {
    set_pdnsim_inst_power -inst [$slice getName] -power $slice_watts
}

# bumps
# One bump per rail every bump_pitch um in x and y, the ground bumps' first
# column at bump_offset and the supply's half a bump pitch east. A bump is
# fed as a pad of bump_size um. Sign-off feeds a point as a square of its
# strap's width, so it gets the bump as points 2 um apart along each of the
# rail's straps that the pad covers (three ground straps or two supply
# straps), which are found in the grid. A bump over no strap of its rail
# stops the stage.
set die_width [um [[[ord::get_db_block] getDieArea] dx]]
set die_height [um [[[ord::get_db_block] getDieArea] dy]]
set sources {}
foreach {net first} [list VSS $bump_offset VDD [expr {$bump_offset + $bump_pitch / 2}]] {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    set out [open $build/final.bumps.$net w]
    set bumps {}
    for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        set under {}
        foreach strap $straps {
            if {abs($strap - $x) <= $bump_size / 2.0} {
                lappend under $strap
            }
        }
        if {![llength $under]} {
            error "final: no M9 strap of $net under the bumps at x = $x"
        }
        for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            puts $out "[format %.3f $x], [format %.3f $y], $bump_size, $supply_volts"
            foreach strap $under {
                set points {}
                for {set step -4} {$step <= 4} {incr step} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step * $bump_size / 8.0}]]
                }
                lappend bumps [join $points {, }]
            }
        }
    }
    close $out
    lappend sources "sources.$net = \[\n    [join $bumps ",\n    "],\n\]"
}
set out [open $build/final.power_sources.toml w]
puts $out [join $sources \n]
close $out

set figures [dict create top_power_mw [format %.2f [expr {$total * 1e3}]] \
    slice_power_mw [format %.2f [expr {$slice_watts * 1e3}]]]
foreach net {VDD VSS} {
    with_output_to_variable text [list analyze_power_grid -net $net -vsrc $build/final.bumps.$net \
        -voltage_file $build/final.ir.$net.csv]
    set file [open $build/final.ir.$net.rpt w]
    puts $file $text
    close $file
    if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $text -> drop]} {
        error "final: no drop for $net"
    }
    dict set figures ir_drop_${net}_pct [format %.3f [expr {100 * $drop / $supply_volts}]]
}
write_figures final $figures
dict for {name value} $figures {
    puts "figure final $name $value"
}
