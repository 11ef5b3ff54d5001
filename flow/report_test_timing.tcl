read_db $::env(DB)
read_liberty $::env(LIBERTY)
foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
  read_liberty $lib
}
read_spef $::env(SPEF)

# a sign-off session writes its constraints in these units
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SDC)

# worst slack of the paths that the arguments select, or "none"
proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} { return none }
  return [format "%.3f ns, %s to %s" {*}$worst]
}

proc report {label args} {
  foreach {check side} {setup max hold min} {
    puts "test timing: $label, $check: [worst {*}$args -path_delay $side]"
  }
}

report "all paths"

# scan enable
# Every test enable that is not tied, as the spare flops' are, must be reached from scan_en where it is free.
set gate_enables {}
set flop_enables {}
set tied 0
foreach pin [get_pins -of_objects [get_cells *] -filter "name == SCE"] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
  } elseif {[string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_enables $pin
  } else {
    lappend flop_enables $pin
  }
}
set scan_enable [get_ports scan_en]
set held [sta::pin_sim_logic_value [lindex [get_pins -of_objects [get_nets -of_objects $scan_enable]] 0]]
if {$held in {0 1}} {
  puts "test timing: scan_en held at $held, $tied test enables at a constant"
} else {
  puts "test timing: [llength $flop_enables] scan flop and [llength $gate_enables] clock gate test enables, $tied tied"
  set reached [dict create]
  foreach pin [get_fanout -from $scan_enable -flat -endpoints_only] {
    dict set reached [get_full_name $pin] 1
  }
  foreach pin [concat $flop_enables $gate_enables] {
    if {![dict exists $reached [get_full_name $pin]]} { error "test timing: scan_en does not reach [get_full_name $pin]" }
  }

  # the fall takes the chains into capture, the rise takes them back to shift for the unload
  foreach {edge option} {"fall to capture" -fall_from "rise to unload" -rise_from} {
    foreach {label pins} [list "scan flops" $flop_enables "clock gates" $gate_enables] {
      foreach {check side} {setup max hold min} {
        set line [worst $option $scan_enable -to $pins -path_delay $side]
        if {$line eq "none"} { error "test timing: scan_en is free, but no path reaches the $label" }
        puts "test timing: scan_en $edge at the $label, $check: $line"
      }
    }
  }
}

# between the trees
report "clk to axil_clk" -from [all_registers -clock clk -clock_pins] -to [get_clocks axil_clk]
report "axil_clk to clk" -from [all_registers -clock axil_clk -clock_pins] -to [get_clocks clk]

# inputs
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en rst_n axil_rst_n scan_mode}} { lappend inputs $port }
}
report "inputs" -from $inputs
