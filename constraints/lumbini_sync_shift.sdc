# test clock
# In test the chip drives the 25 MHz test clock to both clock ports, and axil_clk takes it through the path of
# the chip's divider, which puts its edge 0 to 0.6 ns after that of clk, as in functional mode. The two keep
# their functional names and are timed as related clocks of one period, as in capture mode.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]
set_clock_latency -source -early 0.0 [get_clocks axil_clk]
set_clock_latency -source -late 0.6 [get_clocks axil_clk]
set_clock_uncertainty -setup 0.4 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# shift mode: scan_en selects the chains
set_case_analysis 1 [get_ports scan_en]
# shift mode: scan_mode bypasses the reset synchronizers and blocks the SRAM selects
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released through shift, and scan_mode takes them straight to the registers.
set_case_analysis 1 [get_ports {rst_n axil_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready}]
set_load 0.040 [get_ports {s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]

source constraints/long_life_grade.tcl

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival axil_clk]

# ports of the clk registers
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
lappend core_inputs {*}[get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
lappend core_inputs {*}[get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
lappend core_outputs {*}[get_ports {scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
lappend core_outputs {*}[get_ports {scan_out[13] scan_out[14] s_axis_tready}]
lappend core_outputs {*}[get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser[*] m_axis_tlast}]
lappend core_outputs {*}[get_ports {est_valid est_timing[*] est_cfo[*] est_metric[*] est_tag[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ports of the axil_clk registers
set host_inputs [get_ports {scan_in[15] s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid}]
lappend host_inputs {*}[get_ports {s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set host_outputs [get_ports {scan_out[15] s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready}]
lappend host_outputs {*}[get_ports {s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$host -max 10.0 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 10.0 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs
