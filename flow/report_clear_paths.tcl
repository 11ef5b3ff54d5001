# The timer times a reset's edge to the clear and preset pins, but by default it does not follow a cleared
# register's clear-to-output arc, so what a clear changes downstream is left untimed. This session turns those
# arcs on and times the paths through them.
read_db $::env(DB)
read_liberty $::env(LIBERTY)
foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set clocks {clk axil_clk}

# clear and preset pins of the registers, and the outputs of the registers that have them
set async_pins {}
set cleared_outputs {}
foreach reg [get_cells [all_registers]] {
  set pins [get_pins -quiet -of_objects $reg -filter "name == RESET_B || name == SET_B"]
  if {![llength $pins]} continue
  lappend async_pins {*}$pins
  lappend cleared_outputs {*}[get_pins -of_objects $reg -filter "direction == output"]
}
if {![llength $async_pins]} { error "clear paths: no register has a clear or preset pin" }

# the clock pins of the registers that drive them (ports, and the spare registers' tied clears, aside)
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set sources {}
foreach pin [get_pins -quiet [get_fanin -to $async_pins -startpoints_only -flat]] {
  if {[dict exists $clock_pins [get_full_name $pin]]} { lappend sources $pin }
}
if {![llength $sources]} { error "clear paths: no register drives a clear or preset pin" }
puts "clear paths: [llength $async_pins] clear and preset pins on [llength $cleared_outputs] register outputs,\
  driven by [llength $sources] registers"

# the arcs go on only now, so that the walk back from the clear pins above stops at the registers that drive them
set arcs [expr {[info exists ::env(CLEAR_ARCS)] ? $::env(CLEAR_ARCS) : 1}]
set ::sta_preset_clear_arcs_enabled $arcs
puts "clear paths: clear and preset arcs [expr {$arcs ? "on" : "off"}]"

# Each reset stays low for at least this many cycles of its clock once synchronized (the specification,
# "Minimum reset lengths": a pin held low for L cycles gives L - 1, and rst_n is held 10 clk cycles, axil_rst_n
# 7 axil_clk cycles). A path from a reset to a register of the same clock therefore has that many cycles to
# settle before the release edge, the first at which a register cleared by that reset takes its input again;
# a register without a reset that takes an unsettled value before then holds an arbitrary value at the release,
# as after power-up, which the four-state start-up check starts from. Such paths are judged over those cycles,
# and reported at one cycle too. A path into the other clock's registers, which the reset does not hold, is
# judged at one cycle, from the timer's nearest edges.
set reset_cycles [dict create clk 9 axil_clk 6]
set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.0}]
if {$margin != 0.0} { puts "clear paths: setup slack judged against a margin of $margin ns" }

# The core reset's clears reach the front end only through gates that core_running, its registered copy of the
# warning, holds shut: the warning falls three clk cycles before the core reset, so core_running is 0 from an
# earlier axil_clk edge at every clear (the specification, "Minimum reset lengths"; make reset-clear checks it
# at every clear of the ready_reset run). Those paths are reported as timed without it, and judged with
# core_running at 0 (RUNNING_CELL names its register), where a path that is left has to meet one cycle.
proc judge_paths {source clocks label} {
  global cleared_outputs reset_cycles margin failed crossings
  set name [get_full_name [get_cells -of_objects $source]]
  set from_clock [get_full_name [get_property $source clocks]]
  if {![dict exists $reset_cycles $from_clock]} { error "clear paths: $name is clocked by '$from_clock'" }
  foreach clock $clocks {
    set endpoints [all_registers -clock $clock -data_pins]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from $source -through $cleared_outputs -to $endpoints -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $paths]} {
        puts "clear paths: $name ($from_clock) to $clock$label, $check: none"
        continue
      }
      set worst [lindex $paths 0]
      set slack [get_property $worst slack]
      set line [format "clear paths: %s (%s) to %s%s, %s: %d endpoints, worst %.3f ns at %s" $name $from_clock \
        $clock $label $check [llength $paths] $slack [get_full_name [get_property $worst endpoint]]]
      if {$label eq "" && $from_clock eq "clk" && $clock eq "axil_clk"} {
        puts "$line (other clock, not judged: gated by core_running)"
        continue
      }
      set judged $slack
      if {$check eq "setup" && $from_clock eq $clock} {
        set cycles [dict get $reset_cycles $clock]
        set judged [expr {$slack + ($cycles - 1) * [get_property [get_clocks $clock] period]}]
        append line [format ", %.3f ns over the reset's %d cycles" $judged $cycles]
      } elseif {$from_clock ne $clock} {
        append line " (other clock)"
        incr crossings
      }
      if {$check eq "setup"} { set judged [expr {$judged - $margin}] }
      if {$judged < 0} {
        append line ": NEGATIVE"
        set failed 1
      }
      puts $line
    }
  }
}

set failed 0
set crossings 0
foreach source $sources {
  judge_paths $source $clocks ""
}
if {!$crossings} { error "clear paths: no path runs through a cleared register to the other clock" }

set running [get_cells -quiet "$::env(RUNNING_CELL)\$*"]
if {[llength $running] != 1} { error "clear paths: no single register $::env(RUNNING_CELL)" }
set_case_analysis 0 [get_pins -of_objects $running -filter "direction == output"]
foreach source $sources {
  if {[get_full_name [get_property $source clocks]] eq "clk"} {
    judge_paths $source axil_clk " with core_running at 0"
  }
}
# Output ports. A port's neighbour is not held by the reset, so the fall that a clear sends to a port must meet
# that port's output budget in one cycle, max and min, like any other change at the port. The scan outputs are
# reported and not judged: in functional mode the chip takes them into no register (integration notes, Scan),
# and in the test modes the resets are held released.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.0}]
if {$hold_margin != 0.0} { puts "clear paths: hold slack judged against a margin of $hold_margin ns" }
set port_paths 0
foreach source $sources {
  set name [get_full_name [get_cells -of_objects $source]]
  set from_clock [get_full_name [get_property $source clocks]]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $source -through $cleared_outputs -to [all_outputs] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set judged_paths {}
    foreach path $paths {
      set port [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[string match "scan_out*" $port]} {
        puts [format "clear paths: %s (%s) to %s, %s: %.3f ns (not judged: scan output)" $name $from_clock $port \
          $check $slack]
        continue
      }
      lappend judged_paths $path
      set judged [expr {$check eq "setup" ? $slack - $margin : $slack - $hold_margin}]
      set line [format "clear paths: %s (%s) to %s, %s: %.3f ns" $name $from_clock $port $check $slack]
      if {$judged < 0} {
        append line ": NEGATIVE"
        set failed 1
      }
      puts $line
    }
    if {![llength $judged_paths]} {
      puts "clear paths: $name ($from_clock) to output ports, $check: none"
      continue
    }
    incr port_paths [llength $judged_paths]
    set worst [lindex $judged_paths 0]
    puts [format "clear paths: %s (%s) to output ports, %s: %d ports, worst %.3f ns at %s" $name $from_clock \
      $check [llength $judged_paths] [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
if {!$port_paths} { error "clear paths: no path runs through a cleared register to an output port" }

if {$failed} { error "clear paths: negative slack" }
puts "clear paths: every slack met"
