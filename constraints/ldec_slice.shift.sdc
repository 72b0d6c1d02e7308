# ldec_slice, scan shift mode (ps, fF)

# clk, 100 MHz shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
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
# Scan enable and test mode stay high through the shift, which selects the
# scan inputs of the flops and forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The tester drives the ports through the top's spine registers, as in
# functional mode, so the period is split evenly here too.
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
