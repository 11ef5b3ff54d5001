read_db $::env(DB)
read_liberty $::env(LIBERTY)
foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set resets {rst_n axil_rst_n}
if {[info exists ::env(RESETS)]} {
  set resets $::env(RESETS)
}

# clear and preset pins of the registers
set async_pins {}
foreach reg [get_cells [all_registers]] {
  lappend async_pins {*}[get_pins -quiet -of_objects $reg -filter "name == RESET_B || name == SET_B"]
}
if {![llength $async_pins]} { error "reset trees: no register has a clear or preset pin" }

# The capture constraints hold both resets released. Here one reset at a time is free, from 0 ns at its port
# behind the constraints' driving cell, while the other stays released and scan_mode stays at 1. Late delays
# take the grade's late derates and early delays its early ones, as in sign-off.
unset_case_analysis [get_ports $resets]
foreach reset $resets {
  set port [get_ports $reset]
  foreach other $resets {
    if {$other ne $reset} { set_case_analysis 1 [get_ports $other] }
  }
  set_input_delay 0.0 -clock clk $port

  # the release is the rising edge at the pins and the assertion the falling one
  foreach {edge transition} {release rise assertion fall} {
    set reached 0
    set longest -1e9
    set shortest 1e9
    foreach pin $async_pins {
      set vertex [lindex [$pin vertices] 0]
      set late [sta::vertex_worst_arrival_path_rf $vertex $transition max]
      set early [sta::vertex_worst_arrival_path_rf $vertex $transition min]
      if {$late eq "NULL" || $early eq "NULL"} continue
      incr reached
      set late [sta::time_sta_ui [$late arrival]]
      set early [sta::time_sta_ui [$early arrival]]
      if {$late > $longest} { set longest $late; set longest_pin [get_full_name $pin] }
      if {$early < $shortest} { set shortest $early; set shortest_pin [get_full_name $pin] }
    }
    if {!$reached} { error "reset trees: the $edge of $reset reaches no clear or preset pin" }
    puts [format "reset trees: %s %s, %d pins, longest %.3f ns at %s, shortest %.3f ns at %s" $reset $edge \
      $reached $longest $longest_pin $shortest $shortest_pin]
  }

  unset_input_delay -clock clk $port
  foreach other $resets {
    if {$other ne $reset} { unset_case_analysis [get_ports $other] }
  }
}
