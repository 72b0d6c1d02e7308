# ldec_top, functional mode at 850 MHz (ps, fF)

# clk, 850 MHz
# The setup uncertainties of both clocks stay at the 770 MHz revision's
# 39 and 78 ps, more than 3% of these periods (35.3 and 70.6 ps).
set period 1176
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 39 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axil_clk, divided by two
# The clock is defined on the buffer behind the divider register rather than
# on the register's own output, where the tree builder crashes.
set axil_period [expr {2 * $period}]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_reset.u_clock_div.u_clock_buffer/Y]
set_clock_uncertainty -setup 78 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Scan enable and test mode stay low in functional operation, which selects
# the data inputs of the scan flops and leaves the clock gates to their
# functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the port registers, as
# the chip's tree balances every block to one root.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

proc port_budget {clock period share inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max [expr {$share * $period}] $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max [expr {$share * $period}] $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# bitstream, west
port_budget $core $period 0.50 \
    [get_ports {s_bits_tdata[*] s_bits_tvalid s_bits_tlast}] \
    [get_ports {s_bits_tready s_bits_lane_ready[*]}]

# motion vectors, west
port_budget $core $period 0.45 \
    [get_ports {s_mv_data[*] s_mv_valid}] \
    [get_ports {s_mv_ready[*]}]

# hyperprior, west
port_budget $core $period 0.40 \
    [get_ports {s_hyp_data[*] s_hyp_tag[*] s_hyp_valid}] \
    [get_ports {s_hyp_ready[*]}]

# reference fill, north
port_budget $core $period 0.55 \
    [get_ports {s_ref_data[*] s_ref_tag[*] s_ref_valid}] \
    [get_ports {s_ref_ready[*]}]

# decoded latents, east
port_budget $core $period 0.40 \
    [get_ports m_lat_ready] \
    [get_ports {m_lat_data[*] m_lat_tag[*] m_lat_valid}]

# AXI4-Lite, north
# The slave runs on axil_clk. Its phase output is sampled on clk by a master
# that launches only on the edges where the phase rises.
port_budget $axil $axil_period 0.50 \
    [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                s_axil_rready}] \
    [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
port_budget $core $period 0.50 {} [get_ports s_axil_phase]

# scan, north
# The scan ports carry nothing in functional operation, where the slices'
# chain outputs run unregistered across the die to the north edge. They get
# a tenth of the period outside and the rest for the wire, so that they stay
# constrained.
# Chain 33 is the top's chain on axil_clk, every other chain runs on clk.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
port_budget $core $period 0.10 [get_ports [concat scan_en test_mode $scan_inputs]] [get_ports $scan_outputs]
port_budget $axil $axil_period 0.10 [get_ports {scan_in[33]}] [get_ports {scan_out[33]}]

# resets, north
set resets [get_ports {rst_n axil_rst_n}]
set_input_delay {*}$core 0 $resets

# Both resets are asynchronous to the block and enter through synchronizers
# that assert at once and release on a clock edge. We bound the wire to the
# synchronizers to one clk period, taken from the port without the clock's
# latency, and drop the hold check, which a metastable first stage absorbs.
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
