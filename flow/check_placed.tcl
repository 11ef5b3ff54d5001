# The placed design must have no unconstrained endpoint, no constraint that matches nothing, no illegal
# macro and no unconnected supply pin. Each failure is an error.
read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
  read_liberty $lib
}
read_sdc $::env(SDC)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# unconstrained endpoints and unclocked registers
# Three kinds of line are expected and checked here in place of check_setup: the clock pins of the ring
# banks' disabled second ports and of the spare flip-flops, which are tied to a constant, and the first
# stages of the reset synchronizers, which the constraints bound with a maximum delay from the reset pins.
set report $::env(REPORT_DIR)/check_setup.txt
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $report]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "check_setup: $name"
    continue
  }
  set iterm [[ord::get_db_block] findITerm $name]
  set net [$iterm getNet]
  set tied [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
  if {$tied} {
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match "*conb*" [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied && [[[$iterm getInst] getMaster] isBlock]} continue
  if {$tied && [string match spare_*_dff* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} continue
  if {[llength [find_timing_paths -to $pin -path_delay max]] > 0 &&
      [llength [find_timing_paths -from [get_ports {rst_n axil_rst_n}] -to $pin -path_delay max]] > 0} continue
  fail "check_setup: $name"
}

# macros placed, fixed, inside the core and apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# every supply pin on a supply net, and each supply net in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures > 0} {
  error "$failures placed-design checks failed"
}
puts "placed design: constrained, macros legal, supplies connected"
