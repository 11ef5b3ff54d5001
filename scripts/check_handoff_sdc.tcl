# One timing session of the hand-off SDC check: the netlist, one corner's parasitics and one mode's SDC, with the
# findings of check_setup, the worst setup and hold slack at every port, and the worst internal setup and hold,
# written to REPORT as tab-separated lines.

proc field {args} {
  puts $::report [join $args \t]
}

proc ns {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  format %.6f [expr {$seconds * 1e9}]
}

proc pin_named {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [lmap port [get_ports -quiet $name] { sta::get_port_pin $port }]
  }
  if {[llength $found] != 1} {
    error "check_setup names '$name', which is not one pin or port"
  }
  return [lindex $found 0]
}

proc held {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return $value
  }
  return ""
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value in {INF -INF}} {
    return none
  }
  if {![string is double -strict $value]} {
    error "slack of [get_full_name $pin] reads '$value'"
  }
  format %.6f $value
}

set report [open $::env(REPORT) w]
if {[catch {
  foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_spef $::env(SPEF)

  # Sign-off writes its constraints as read in femtofarads and times them with the settings below.
  if {[info exists ::env(SIGNOFF_CONSTRAINTS)]} {
    set_cmd_units -capacitance fF
  }
  read_sdc $::env(SDC)
  set_cmd_units -capacitance pF
  if {[info exists ::env(SIGNOFF_CONSTRAINTS)]} {
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
  }

  # check_setup, each finding with what holds its pin or port
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set heading ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      field check_setup $heading
    } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
      if {$heading eq ""} {
        error "check_setup line without heading: $line"
      }
      set pin [pin_named $name]
      set state open
      if {[held $pin] ne ""} {
        set state constant
      } elseif {[slack $pin max] ne "none"} {
        set state bounded
      }
      field check_setup_item $heading $name $state
    } elseif {[string trim $line] ne ""} {
      error "check_setup line not understood: $line"
    }
  }

  # every port
  foreach port [concat [all_inputs] [all_outputs]] {
    set pin [sta::get_port_pin $port]
    set value [held $pin]
    if {$value ne ""} {
      field port [get_full_name $port] [get_property $port direction] held_$value held_$value
    } else {
      field port [get_full_name $port] [get_property $port direction] [slack $pin max] [slack $pin min]
    }
  }

  # internal paths: from no input port, to no output port, setup and hold checks only
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
  sta::set_recovery_removal_checks_enabled 0
  field internal setup [ns [sta::worst_slack_cmd max]]
  field internal hold [ns [sta::worst_slack_cmd min]]
  field end
} message]} {
  puts "session failed: $message"
  close $report
  exit 1
}
close $report
