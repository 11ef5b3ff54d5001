# core clock
# The speed grade sets the period (13.333 ns at 75 MHz, 11.111 ns at 90 MHz) in CORE_CLOCK_PERIOD, which the
# flow and each sign-off mode give, so that both grades read this one file.
if {![info exists ::env(CORE_CLOCK_PERIOD)]} {
  error "CORE_CLOCK_PERIOD is not set: 13.333 for the 75 MHz grade, 11.111 for the 90 MHz grade"
}
set core_period $::env(CORE_CLOCK_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI4-Lite clock
# axil_clk is divided from clk outside the block and reaches its port up to 0.6 ns after clk, so the two are
# timed as related clocks with that source latency range. Its period is exactly twice that of clk, so that
# the timer finds their common period and times each crossing from the nearest edge.
create_clock -name axil_clk -period [expr {2 * $core_period}] [get_ports axil_clk]
set_clock_latency -source -early 0.0 [get_clocks axil_clk]
set_clock_latency -source -late 0.6 [get_clocks axil_clk]
set_clock_uncertainty -setup 0.4 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# scan controls
# functional mode: reset synchronizers and SRAM selects in use
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(LAYOUT_SCAN_FREE)]} {
  # The layout flow leaves scan_en free, so that repair also sees the shift paths through the scan inputs of
  # the flip-flops. Its delay is a placeholder for layout only: shift is timed at 40 ns in its own mode.
  set_input_delay -clock clk -max 2.0 [get_ports scan_en]
  set_input_delay -clock clk -min 0.0 [get_ports scan_en]
} else {
  # functional mode: shift off; the shift paths are timed in the shift mode at 40 ns
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set host_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid}]
lappend host_inputs {*}[get_ports {s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set host_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready}]
lappend host_outputs {*}[get_ports {s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 $host_outputs

source constraints/long_life_grade.tcl

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival axil_clk]

# sample input (west)
set samples [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core -max 5.8 $samples
set_input_delay {*}$core -min -0.5 $samples
set_output_delay {*}$core -max 6.5 [get_ports s_axis_tready]
set_output_delay {*}$core -min -0.5 [get_ports s_axis_tready]

# replay stream (east)
set replay [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$core -max 6.5 $replay
set_output_delay {*}$core -min -0.5 $replay
set_input_delay {*}$core -max 5.8 [get_ports m_axis_tready]
set_input_delay {*}$core -min -0.5 [get_ports m_axis_tready]

# estimates (east)
set estimates [get_ports {est_valid est_timing[*] est_cfo[*] est_metric[*] est_tag[*]}]
set_output_delay {*}$core -max 6.5 $estimates
set_output_delay {*}$core -min -0.5 $estimates

# AXI4-Lite (south)
set_input_delay {*}$host -max 13.3 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 13.3 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# scan ports (north)
# In functional mode the chip holds every scan_in steady from a register of its test controller and takes
# scan_out into none of its registers (integration notes, Scan), so no transfer crosses these ports. They keep
# a budget of 2.0 ns outside, which covers such a holding register at the north edge and its wire, and the
# hold check at 0 ns; the 10 ns of the tester's shift budget would leave a chain's last register 0.7 ns at
# 90 MHz. Chain 15 holds the axil_clk registers and the other chains the clk registers. Shift is timed in its
# own mode, at 40 ns with 10 ns outside.
# The derivative's flow keeps the 10 ns budget, the stricter at 75 MHz, under which its outline and placement
# settings were closed; LAYOUT_SCAN_PORT_DELAY gives that budget to its flow alone.
set scan_delay 2.0
if {[info exists ::env(LAYOUT_SCAN_PORT_DELAY)]} {
  set scan_delay $::env(LAYOUT_SCAN_PORT_DELAY)
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
lappend core_scan_in {*}[get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
lappend core_scan_out {*}[get_ports {scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
lappend core_scan_out {*}[get_ports {scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$host -max $scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$host -max $scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[15]}]

# resets
# rst_n and axil_rst_n are asynchronous at the pins and reach only the first registers of their two-stage
# synchronizers, which time their release. The bound keeps the wire from each pin short, and hold is not
# checked because the second stage resolves either outcome.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
