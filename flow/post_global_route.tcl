set_case_analysis 0 [get_ports scan_mode]

# The AXI4-Lite outputs miss hold at sign-off by up to 0.3 ns at the fast corner, because the 0.6 ns source
# latency range of axil_clk counts early at the launch and late at the reference register. The flow's timer
# takes that range back as reconvergence pessimism, so these paths are judged here with the pessimism kept,
# and delay cells go ahead of the port buffer of each output that misses, where setup leaves room. The margin
# is the design's PORT_HOLD_MARGIN where its settings give one, else the flow's hold margin.
proc port_slack {port side} {
  set paths [find_timing_paths -to $port -path_delay $side]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

global_route -start_incremental
set ::sta_crpr_enabled 0
set padded 0
set margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
foreach port [all_outputs] {
  set slack [port_slack $port min]
  for {set stage 0} {$stage < 3 && $slack < $margin && [port_slack $port max] > 2.0} {incr stage} {
    set driver [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set buffer ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} break
    insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins [list "[$buffer getName]/A"] \
      -buffer_name port_hold -net_name port_hold
    incr padded
    set slack [port_slack $port min]
  }
}
set ::sta_crpr_enabled 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "port hold: $padded delay cells"

# The margin leaves room for what the detailed routes add to the global ones.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# Antenna repair also splits long nets with buffers, whose inputs can then miss the slew limit (r14), so
# slew is repaired once more on the routes that it leaves.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
detailed_placement

# No repair follows this route, so its new nets get one pass against congestion. The full set of passes
# reroutes nets that were repaired already: in r32 it sent five nets of about 440 um the long way round the
# reference table, and net1370 went from 0.15 pF to 0.47 pF, 2.04 ns at sign-off.
global_route -end_incremental -congestion_iterations 1

# slew on the routes that the detailed router follows, for the log; sign-off judges it on the extraction
estimate_parasitics -global_routing
report_check_types -max_slew -violators -digits 3
check_antennas
