# ldec_top floorplan: slices, spine, pins and power grid

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/lib/scan.tcl

read_kit
read_verilog $::env(TOP_NETLIST)
link_design $design
read_sdc $func_sdc
apply_wire_rc

# outline from the slice's abstract
set slice_master [[ord::get_db] findMaster ldec_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set column_pitch [expr {floor(($slice_width + $channel_limit) / $x_step) * $x_step}]
set channel [expr {$column_pitch - $slice_width}]
set south_top [expr {ceil($slice_height / $row_height - 1e-6) * $row_height}]
set spine_bottom $south_top
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set die_width [expr {ceil((($slice_columns - 1) * $column_pitch + $slice_width) / $x_step - 1e-6) * $x_step}]
set die_height [expr {$spine_top + $south_top + $north_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/openRoad/make_tracks.tcl

# slices
# Each slice is named by its column, from the west end, and its row, 0 in
# the north. The north row is R0 and the south row MX, so every pin edge
# faces the spine.
foreach slice [instances_of ldec_slice] {
    set name [$slice getName]
    lassign [regexp -all -inline {\d+} $name] column row
    set x [expr {$column * $column_pitch}]
    if {$row == 0} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x [expr {$spine_bottom - $slice_height}]] \
            -orientation MX -exact
    }
    $slice setPlacementStatus FIRM
}

# channels
# The channels between slices carry only wires and the supply.
for {set column 1} {$column < $slice_columns} {incr column} {
    set left [expr {$column * $column_pitch - $channel}]
    set right [expr {$column * $column_pitch}]
    create_blockage -region [list $left 0 $right $spine_bottom]
    create_blockage -region [list $left $spine_top $right $die_height]
}

# taps
# The row halo in x is over half a channel, so no row piece is left in one.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $channel_halo -halo_width_y $pin_escape

# pins
# clk enters at the middle of the north edge, over the centre channel, and
# the rest of the north pins sit around it. The west and east pins share
# the spine's height on M4 and M6.
set centre [expr {$die_width / 2}]
# The AXI4-Lite, reset, scan and test pins lie within this of the centre,
# above the registers that they serve; the fill port's within 240 um.
set control_reach 100
set clock_x [expr {0.016 + 0.064 * round(($centre - 0.016) / 0.064)}]
# The pin is as wide as the trunk's M7 wire (0.16 um, see the clock tree),
# so that the trunk meets it in one rectangle: with a pin of the least
# width the router left a non-rectangular joint at the pin (Rect Only) once
# the north ports' nets took their spacing rule.
place_pin -pin_name clk -layer M7 -location [list $clock_x [expr {$die_height - 0.2}]] \
    -pin_size {0.16 0.4} -force_to_die_boundary
set spine_pins "[expr {$spine_bottom + $pin_escape}]-[expr {$spine_top - $pin_escape}]"
set_io_pin_constraint -pin_names [get_ports {s_bits_* s_mv_* s_hyp_*}] -region left:$spine_pins
set_io_pin_constraint -pin_names [get_ports m_lat_*] -region right:$spine_pins
set_io_pin_constraint -pin_names [get_ports {s_axil_* rst_n axil_rst_n scan_* test_mode}] \
    -region top:[expr {$centre - $control_reach}]-[expr {$centre + $control_reach}]
set_io_pin_constraint -pin_names [get_ports s_ref_*] \
    -region top:[expr {$centre - 240}]-[expr {$centre + 240}]
# The spine's M6 supply straps run out to the west and east edges, so no
# pin stands within a micron of one.
set strap_exclusions {}
for {set y [expr {$spine_bottom + 4.0}]} {$y < $spine_top} {set y [expr {$y + $m6_pitch}]} {
    foreach edge {left right} {
        lappend strap_exclusions -exclude $edge:[expr {$y - 1.0}]-[expr {$y + 1.0}]
    }
}
# The M7 supply straps cross the slices up to the north edge in pairs (VDD,
# then VSS 1.024 um further east). A north pin over a pair's columns sent
# its wire a track or more sideways at the edge, beside its neighbours for
# the 183 um down to the spine: in the first sign-off run, 43 of the 456
# north pins stood there, and the wire of s_ref_data[8] ran between two
# others with 50 fF against 26 fF, which gave 0.369 ns of slew at SS
# (0.32 allowed). No north pin stands within 0.3 um of a strap's edge.
set m7_pitch [expr {$column_pitch / $m7_straps_per_column}]
set m7_offset [expr {fmod($slice_width / 2, $m7_pitch) - (0.544 + 0.48) / 2}]
# The exclusions bound the pins' centres, so they take half a pin's width
# (0.016 um) beyond the clearance.
set m7_pin_clearance 0.3
for {set x $m7_offset} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
    set west [expr {max(0, $x - 0.272 - $m7_pin_clearance - 0.016)}]
    set east [expr {min($die_width, $x + 1.024 + 0.272 + $m7_pin_clearance + 0.016)}]
    lappend strap_exclusions -exclude top:$west-$east
}
# Over a channel the router takes M3 or M5 down to the spine, whose wires
# have several times M7's resistance: in one run the pins over the centre
# channel gave up to 0.472 ns of slew at SS. No north pin but clk stands
# over a channel, so every north wire runs on M7 over a slice.
for {set column 1} {$column < $slice_columns} {incr column} {
    set west [expr {$column * $column_pitch - $channel - $m7_pin_clearance - 0.016}]
    set east [expr {$column * $column_pitch + $m7_pin_clearance + 0.016}]
    lappend strap_exclusions -exclude top:$west-$east
}
place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers \
    -exclude top:[expr {$centre - 1}]-[expr {$centre + 1}] {*}$strap_exclusions

# north pins spread
# The pin placer sets the north pins two M7 tracks apart, so a free track
# lies between two wires. Where the router stepped a wire into such a
# track, it ran beside two others down to the spine: with the pins clear of
# the straps, s_axil_araddr[7] still reached 0.363 ns of slew at SS. The
# north pins are spread to six tracks (0.384 um), in the placer's order,
# each as near its place as the pitch, the straps, the channels and the
# clk keep-out allow, and their nets keep a free track on each side
# (routing stage). At four tracks, with that rule, the global router still
# found the M7 tracks over the densest pins full and sent nine nets
# sideways to the channels.
set north_pitch 0.384
set keep_outs [list [list [expr {$centre - 1}] [expr {$centre + 1}]]]
foreach {option range} $strap_exclusions {
    if {[string match top:* $range]} {
        lappend keep_outs [split [string range $range 4 end] -]
    }
}
proc north_slot_free {x keep_outs} {
    foreach range $keep_outs {
        if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
            return 0
        }
    }
    return 1
}
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == $die_top} {
                lappend north [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [$bterm getName] \
                    [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]] \
                    [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
            }
        }
    }
}
# Each group is spread in the placer's order, each pin as near its place as
# the pitch allows: pool adjacent violators on x - i * step for the least
# squared shift, held within the group's region, then walk east to the next
# free slot. The step is the pitch over the share of the edge that the
# straps' keep-outs leave (about four fifths), so that the walk seldom has
# to push a pin past its target. The ports of the control region (within
# 100 um of the centre) go first, then the fill port's (within 240 um),
# clear of them.
proc spread_north {pins pitch keep_outs taken west east} {
    set step [expr {$pitch * 1.3}]
    set pins [lsort -real -index 0 $pins]
    set count_all [llength $pins]
    set low $west
    # the walk may still push the last pin past one keep-out (2.2 um)
    set high [expr {$east - 2.5 - ($count_all - 1) * $step}]
    set blocks {}
    foreach pin $pins index [lsearch -all $pins *] {
        lappend blocks [list [expr {[lindex $pin 0] - $index * $step}] 1]
        while {[llength $blocks] > 1 && [lindex $blocks end-1 0] > [lindex $blocks end 0]} {
            lassign [lindex $blocks end-1] mean_a count_a
            lassign [lindex $blocks end] mean_b count_b
            set count [expr {$count_a + $count_b}]
            set blocks [lreplace $blocks end-1 end \
                [list [expr {($mean_a * $count_a + $mean_b * $count_b) / $count}] $count]]
        }
    }
    set targets {}
    foreach entry $blocks {
        lassign $entry mean count
        set mean [expr {min(max($mean, $low), $high)}]
        for {set k 0} {$k < $count} {incr k} {
            lappend targets [expr {$mean + [llength $targets] * $step}]
        }
    }
    set last -1e9
    set slots {}
    foreach pin $pins target $targets {
        set want [expr {max($target, $last + $pitch)}]
        set slot [expr {0.016 + 0.064 * ceil(($want - 0.016) / 0.064 - 1e-6)}]
        while {![north_slot_free $slot $keep_outs] || ![north_slot_apart $slot $taken $pitch]} {
            set slot [expr {$slot + 0.064}]
        }
        lappend slots $slot
        set last $slot
    }
    return [list $pins $slots]
}
proc north_slot_apart {x taken pitch} {
    foreach other $taken {
        if {abs($x - $other) < $pitch - 1e-6} {
            return 0
        }
    }
    return 1
}
set control {}
set fill {}
foreach pin $north {
    if {[string match s_ref_* [lindex $pin 1]]} {
        lappend fill $pin
    } else {
        lappend control $pin
    }
}
set taken {}
set moved 0.0
foreach group [list $control $fill] reach [list $control_reach 240] {
    lassign [spread_north $group $north_pitch $keep_outs $taken [expr {$centre - $reach}] \
        [expr {$centre + $reach}]] pins slots
    foreach pin $pins slot $slots {
        lassign $pin x name width height y layer
        if {abs($slot - $centre) > $reach} {
            error "floorplan: north pin $name spread to $slot um, beyond its region"
        }
        place_pin -pin_name $name -layer $layer -location [list $slot $y] \
            -pin_size [list $width $height]
        set moved [expr {max($moved, abs($slot - $x))}]
        lappend taken $slot
    }
}
puts "floorplan: [llength $north] north pins spread to $north_pitch um, largest shift [format %.3f $moved] um"

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset [expr {$spine_bottom + 4.0}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's V6 and V8 arrays break the kit's cut spacing, so their pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -macro -cells ldec_slice -name slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
pdngen

# scan flops
# The flops left plain are named to the swap exactly, as it takes each
# instance name as the pattern.
set scan_keep_names {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $scan_keep {
        if {[string match $pattern [$inst getName]]} {
            lappend scan_keep_names [$inst getName]
        }
    }
}
puts "scan: kept plain [lsort $scan_keep_names]"
swap_scan_flops $scan_master_map $scan_keep_names

# The generated clock axil_clk is defined on the divider's buffer, so no
# step may resize, move it off its net or remove it.
set_dont_touch [get_cells $divider_buffer]

# figures
set figures {}
foreach {name value} [list die_width_um $die_width die_height_um $die_height \
        slice_width_um $slice_width slice_height_um $slice_height \
        spine_bottom_um $spine_bottom spine_top_um $spine_top \
        spine_height_um [expr {$spine_top - $spine_bottom}] channel_um $channel] {
    dict set figures $name [format %.3f $value]
}
write_figures floorplan $figures
save_stage floorplan
