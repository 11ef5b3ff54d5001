# test clock
# The tester drives the 25 MHz shift clock on both clock ports, so both trees carry one clock.
create_clock -name test_clk -period 40.0 [get_ports {clk axil_clk}]
set_clock_uncertainty -setup 0.4 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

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
set tester [at_mean_arrival test_clk]

# every other port
set inputs [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tvalid m_axis_tready}]
lappend inputs {*}[get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid}]
lappend inputs {*}[get_ports {s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$tester -max 10.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
