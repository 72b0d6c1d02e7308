# ldec_slice floorplan: outline, macros, taps, grid, pins and scan flops

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/scan.tcl

read_kit
read_verilog $::env(LDEC_NETLIST)
link_design $design
read_sdc $func_sdc
apply_wire_rc

# outline
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_master_map [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_master_map [$master getName]]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1 + $cell_growth) + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_area) / 2.16) * 2.16}]
set core_width [expr {round($core_area / $core_height / 0.216) * 0.216}]
puts [format "outline: %.1f um2 of scan cells, %.1f um2 of macros, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros sit on a 2.16 um grid in y, the common multiple of the row height
# and the M4 track pitch, so that their M4 pins land on tracks. In x they
# keep to 0.108 um, a common multiple of the site and the M3 pitch.
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc put_macro {inst x y orientation} {
    global core_margin
    set x [snap [expr {$core_margin + $x}] 0.108]
    set y [snap [expr {$core_margin + $y}] 2.16]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [um [$cell getWidth]] [um [$cell getHeight]]
}

# reference cache banks
# Two facing pairs of two-high columns fill the half away from the pins.
# Bank index is {row[0], col[0], group[0]}, so the left pair holds the
# even group parity (banks 0, 2, 4, 6) and the right pair the odd one.
# The columns of a pair face each other across the channel where the
# crossbar and the interpolation for that parity are placed.
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 8} {
    error "expected 8 fakeram_256x64 banks, found [llength $banks]"
}
lassign [macro_size fakeram_256x64] bank_width bank_height
set bank_high [snap [expr {$core_height - $bank_height}] 2.16]
set bank_low [snap [expr {$bank_high - $bank_height}] 2.16]
set channel [expr {($core_width - 4 * $bank_width - 2 * $macro_halo) / 2}]
set column_x [list \
    0 \
    [expr {$bank_width + $channel}] \
    [expr {2 * $bank_width + $channel + 2 * $macro_halo}] \
    [expr {$core_width - $bank_width}]]
set column_orientation {MY R0 MY R0}
set column_banks {{0 2} {4 6} {1 3} {5 7}}
foreach x $column_x orientation $column_orientation pair $column_banks {
    put_macro [lindex $banks [lindex $pair 0]] $x $bank_low $orientation
    put_macro [lindex $banks [lindex $pair 1]] $x $bank_high $orientation
}

# CDF tables
# One per lane, in the corners by the pin edge, above a strip for the
# port registers, with their pins towards the lane logic in the middle.
set tables [instances_of fakeram7_64x256]
if {[llength $tables] != 2} {
    error "expected 2 fakeram7_64x256 tables, found [llength $tables]"
}
lassign [macro_size fakeram7_64x256] table_width table_height
set port_strip 17.28
put_macro [lindex $tables 0] 0 $port_strip MY
put_macro [lindex $tables 1] [expr {$core_width - $table_width}] $port_strip R0

# coefficient memory
# Under the middle of the bank field, where the fusion logic sits between
# the crossbar channels and the lanes, with its pins to the left.
set coefficients [instances_of fakeram7_128x64]
if {[llength $coefficients] != 1} {
    error "expected 1 fakeram7_128x64, found [llength $coefficients]"
}
lassign [macro_size fakeram7_128x64] coefficient_width coefficient_height
put_macro [lindex $coefficients 0] \
    [expr {($core_width - $coefficient_width) / 2}] \
    [expr {$bank_low - $coefficient_height - 4 * $macro_halo}] R0

# pin escape
# Rows are cut round every macro by the halo, and the endcaps stand at its
# edge. In front of the pin edge a soft keep-out reaches further, so that
# the placer leaves the mouth of the SRAM pins thin for their M4 escape
# while the legalizer may still use it.
set block [ord::get_db_block]
foreach inst [instances_of $macro_masters] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [$box xMax]
        set x1 [expr {$x0 + [dbu $pin_escape]}]
    } else {
        set x1 [$box xMin]
        set x0 [expr {$x1 - [dbu $pin_escape]}]
    }
    set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $keepout setSoft
}

# taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# power grid
# M1 rails under the rows, doubled on M2, M5 and M6 straps, and the supply
# pins on M6, where the top joins the slice from M7. Without the M2 rails
# the V1 cuts of the strap vias have no M2 end-cap and break the deck's
# corner spacing to the router's V1 cuts beside them (V1.S.3).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# pins
# All pins are on the bottom edge, which faces the spine. Each interface
# takes a stretch of the edge near the logic that it feeds: the bitstream
# at lane 0's corner, the fill and motion vectors under the bank field,
# configuration and test round the clock in the middle, the hyperprior by
# the fusion logic and the latents at lane 1's corner.
set pin_groups {
    bitstream  {bs_*}
    motion     {mv_*}
    fill       {ref_*}
    control    {cfg_* rst_n sts_* scan_* test_mode}
    hyperprior {hyp_*}
    latent     {lat_*}
}
set edge_used 0.9
set pin_names {}
foreach bterm [$block getBTerms] {
    lappend pin_names [$bterm getName]
}
set total 0
dict for {group patterns} $pin_groups {
    set members {}
    foreach pattern $patterns {
        lappend members {*}[lsearch -all -inline -glob $pin_names $pattern]
    }
    dict set group_members $group $members
    incr total [llength $members]
}
set x [expr {$core_margin + (1 - $edge_used) / 2 * $core_width}]
dict for {group members} $group_members {
    set span [expr {$edge_used * $core_width * [llength $members] / $total}]
    set_io_pin_constraint -pin_names $members \
        -region [format "bottom:%.3f-%.3f" $x [expr {$x + $span}]]
    set x [expr {$x + $span}]
}
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layers \
    -exclude left:* -exclude right:* -exclude top:*

# scan flops
swap_scan_flops $scan_master_map

save_stage floorplan
report_design_area
