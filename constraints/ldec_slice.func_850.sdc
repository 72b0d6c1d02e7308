# ldec_slice, functional mode at 850 MHz (ps, fF)

# clk, 850 MHz
set period 1176
create_clock -name clk -period $period [get_ports clk]
# The setup uncertainty stays at the 770 MHz revision's 39 ps, which is
# more than 3% of this period (35.3 ps).
set_clock_uncertainty -setup 39 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their
# delays take 10% each way instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# test controls
# Scan enable and test mode stay low in functional operation, which
# selects the data inputs of the scan flops and leaves the clock gates
# to their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every slice port has a register on both sides: a spine register in the
# top and a port register in the slice. We split the period evenly, which
# leaves the spine its wire of up to 100 um and gives the slice the same.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_share [expr {0.5 * $period}]

proc spine_input {ports} {
    global outside spine_share
    set_input_delay {*}$outside -max $spine_share $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc spine_output {ports} {
    global outside spine_share
    set_output_delay {*}$outside -max $spine_share $ports
    set_output_delay {*}$outside -min 0 $ports
}

# reset and configuration
spine_input [get_ports {rst_n cfg_valid cfg_select cfg_op[*] cfg_table[*] cfg_row[*] cfg_word[*] cfg_data[*]}]

# bitstream beats
spine_input [get_ports {bs_valid[*] bs_last bs_data[*]}]
spine_output [get_ports {bs_free[*]}]

# motion vectors
spine_input [get_ports {mv_valid mv_data[*]}]
spine_output [get_ports mv_free]

# hyperprior beats
spine_input [get_ports {hyp_valid hyp_data[*]}]
spine_output [get_ports hyp_free]

# reference fill
spine_input [get_ports {ref_valid ref_tag[*] ref_data[*]}]
spine_output [get_ports ref_free]

# latent beats
spine_input [get_ports lat_ready]
spine_output [get_ports {lat_valid lat_tag[*] lat_data[*]}]

# status
spine_output [get_ports {sts_busy sts_error[*]}]

# scan ports
spine_input [get_ports {scan_en test_mode scan_in[*]}]
spine_output [get_ports {scan_out[*]}]
