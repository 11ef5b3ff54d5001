# Insertion delay and slew of both clock trees on the final layout, at the corner of LIBERTY, with the final
# parasitics. Latency is midway between early and late, as the port budgets take it.
read_db $::env(DB)
read_liberty $::env(LIBERTY)
foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
  read_liberty $lib
}
set ::env(LAYOUT_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# pins of the trees: buffers, delay cells, gates, registers and macros
set tree_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clkbuf|clkdlybuf4s50|sdlclkp)_} $master] || [[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [sta::is_clock $pin]} { lappend tree_pins $pin }
    }
  }
}
lappend tree_pins {*}[all_registers -clock_pins]

set worst 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock slew: %d pins, worst %.3f ns at %s" [llength $tree_pins] $worst $worst_pin]

# insertion delay at every register and macro clock pin, from the rising edge's arrival, early and late
# averaged; the timer's reports go to a file and are read back
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {$pin ne "" && [sta::is_clock $pin]} { lappend sinks $pin }
  }
}
set arrival_file $::env(REPORT_DIR)/clock_arrivals.txt
sta::redirect_file_begin $arrival_file
foreach pin $sinks {
  sta::report_line "pin [get_full_name $pin]"
  report_arrival -digits 3 $pin
}
sta::redirect_file_end

set clocks [lmap clock [all_clocks] {get_name $clock}]
set arrivals [dict create]
foreach clock $clocks {
  dict set arrivals $clock {}
}
set macro_late 0.0
set pin ""
set handle [open $arrival_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^pin (.*)$} $line -> pin]} continue
  foreach clock $clocks {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      dict lappend arrivals $clock [expr {($early + $late) / 2.0}]
      if {[regexp {/clk[01]$} $pin] && $late > $macro_late} {
        set macro_late $late
      }
    }
  }
}
close $handle
foreach clock $clocks {
  set values [dict get $arrivals $clock]
  if {[llength $values] == 0} {
    error "no clock pin of $clock in $arrival_file"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "insertion delay %s: %d pins, mean %.3f ns, least %.3f ns, most %.3f ns" $clock \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "macro clock pins: latest arrival %.3f ns" $macro_late]

# targets of the specification; the slew holds at every corner and mode, the insertion delay at ss
set misses {}
if {$worst > 0.5} {
  lappend misses [format "clock slew %.3f ns over 0.5 ns" $worst]
}
if {[info exists ::env(INSERTION_TARGET)]} {
  set values [dict get $arrivals clk]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {abs($mean - $::env(INSERTION_TARGET)) > 0.25} {
    lappend misses [format "clk mean insertion delay %.3f ns, target %.1f within 0.25 ns" $mean $::env(INSERTION_TARGET)]
  }
  foreach clock $clocks {
    set most [tcl::mathfunc::max {*}[dict get $arrivals $clock]]
    if {$most > 3.5} {
      lappend misses [format "%s insertion delay %.3f ns over 3.5 ns" $clock $most]
    }
  }
  if {$macro_late > 3.5} {
    lappend misses [format "macro clock pin arrival %.3f ns over 3.5 ns" $macro_late]
  }
}
if {[llength $misses] > 0} {
  error "clock tree: [join $misses {; }]"
}
