# functional mode, times in ps and loads in fF

set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports axil_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# The two clocks arrive on separate ports from the chip-level divider, which
# may skew them by up to 20 ps, so that skew is added to the capture clock's
# own uncertainty on every crossing.
set_clock_uncertainty -setup 80 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# propagated once the tree is built and this file is sourced again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift is timed in the scan_shift mode. Holding scan_en low here keeps the
# scan inputs of the flops and the test enable of the clock gates out of
# functional timing.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# resets
set_input_delay {*}$core_outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$axil_outside -max 900 [get_ports axil_rst_n]
set_input_delay {*}$axil_outside -min 0 [get_ports axil_rst_n]

# quadrature stream
set quad_inputs [get_ports {s_quad_tdata[*] s_quad_tvalid s_quad_tlast}]
set_input_delay {*}$core_outside -max 450 $quad_inputs
set_input_delay {*}$core_outside -min 0 $quad_inputs
set_output_delay {*}$core_outside -max 450 [get_ports s_quad_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_quad_tready]

# syndrome stream
set synd_inputs [get_ports {s_synd_tdata[*] s_synd_tvalid s_synd_tlast}]
set_input_delay {*}$core_outside -max 400 $synd_inputs
set_input_delay {*}$core_outside -min 0 $synd_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_synd_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_synd_tready]

# key stream
set key_outputs [get_ports {m_key_tdata[*] m_key_tvalid m_key_tlast m_key_tuser}]
set_input_delay {*}$core_outside -max 400 [get_ports m_key_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_key_tready]
set_output_delay {*}$core_outside -max 400 $key_outputs
set_output_delay {*}$core_outside -min 0 $key_outputs

# pass-through
set_input_delay {*}$core_outside -max 500 [get_ports {pass_in_data[*] pass_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {pass_in_data[*] pass_in_valid}]
set_output_delay {*}$core_outside -max 500 [get_ports {pass_out_data[*] pass_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {pass_out_data[*] pass_out_valid}]

# configuration
set axil_inputs [get_ports {
    s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
}]
set axil_outputs [get_ports {
    s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
    s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]
set_input_delay {*}$axil_outside -max 900 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 900 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# scan, chains 0 to 6 on core_clk and chain 7 on axil_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 200 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axil_outside -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[7]}]
