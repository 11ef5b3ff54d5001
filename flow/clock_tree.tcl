# The clock trees are the project's own, built level by level from the sinks up (flow/clock_tree_plan.py),
# so that every register, gate and SRAM clock pin sits the same number of cells from its pin. The tree
# builder then keeps them as they stand. Its own trees were binary, eight to ten levels of clkbuf_16 deep,
# and reached 3.46 to 4.1 ns at ss (runs r08 to r11).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Input buffers that the design's settings keep (KEEP_PORT_BUFFERS). The timing repair in global placement
# and at the tree and route stages may take out a port's input buffer to shorten a bounded path, and every
# port needs a buffer between it and the logic. A port left without one gets a buffer 10 um inside the core
# from its pin, which the legalization after the tree places.
if {[info exists ::env(KEEP_PORT_BUFFERS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach port $::env(KEEP_PORT_BUFFERS) {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
    set cells [get_cells -quiet -of_objects $loads]
    if {[llength $loads] == 1 && [string match "sky130_fd_sc_hd__*buf_*" [get_property [lindex $cells 0] ref_name]]} {
      set buffer [lindex $cells 0]
    } else {
      set box [[$block findBTerm $port] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set y [expr {$y > ([$core yMin] + [$core yMax]) / 2.0 / $dbu ? [$core yMax] / double($dbu) - 10.0 : [$core yMin] / double($dbu) + 10.0}]
      set buffer [insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
        -buffer_cell sky130_fd_sc_hd__buf_2 -location [list $x $y] -buffer_name ${port}_input -net_name ${port}_buffered]
    }
    set_dont_touch $buffer
    puts "port $port: input buffer [get_full_name $buffer] kept"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tree_dbu $dbu
set tree_cell $::env(CLOCK_TREE_CELL)
set gate_pattern {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}

proc pin_capacitance {iterm} {
  set lib_pin [get_lib_pins -quiet "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]
  if {$lib_pin eq ""} {
    error "clock tree: no timing view for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property [lindex $lib_pin 0] capacitance]
}

proc pin_line {kind clock group iterm} {
  set dbu $::tree_dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [format "%s %s %s %s %.3f %.3f %.6f" $kind $clock $group $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [pin_capacitance $iterm]]
}

# sinks of each clock, by the net that reaches them: the pin's own, or a clock gate's output
set sinks_file $::env(OBJECTS_DIR)/clock_sinks.txt
set handle [open $sinks_file w]
set core [$block getCoreArea]
puts $handle [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $handle [format "blockage %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set gate_drive [expr {$::env(CLOCK_GATE_LOAD)}]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set bterm [$block findBTerm $clock_name]
  set box [$bterm getBBox]
  puts $handle [format "pin %s %.3f %.3f" $clock_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp $gate_pattern [$master getName]]} {
      puts $handle "[pin_line gate $clock_name root $iterm] [$inst getName] $gate_drive"
      # a macro clock pin behind a gate is listed as a macro, so that the gate stands a level above it
      set output [$inst findITerm GCLK]
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        if {[[[$sink getInst] getMaster] isBlock]} {
          puts $handle [pin_line macro $clock_name [$inst getName] $sink]
        } else {
          puts $handle [pin_line sink $clock_name [$inst getName] $sink]
        }
      }
    } elseif {[$master isBlock]} {
      puts $handle [pin_line macro $clock_name root $iterm]
    } else {
      puts $handle [pin_line sink $clock_name root $iterm]
    }
  }
}
close $handle

# the plan, and its buffers put in from the leaves up
set plan_file $::env(OBJECTS_DIR)/clock_tree_plan.txt
set cell_cap [get_property [lindex [get_lib_pins */$tree_cell/A] 0] capacitance]
puts [exec python3 $::env(FLOW_DIR)/clock_tree_plan.py $sinks_file $plan_file --cell $tree_cell \
  --cell-cap $cell_cap --leaf-fanout $::env(CLOCK_LEAF_FANOUT) --leaf-cap $::env(CLOCK_LEAF_LOAD) \
  --fanout $::env(CLOCK_FANOUT) --cap $::env(CLOCK_LOAD) --min-cap $::env(CLOCK_LOAD_MIN) \
  --gate-levels $::env(CLOCK_GATE_LEVELS) --root-cap $::env(CLOCK_ROOT_LOAD)]

set made [dict create]
set handle [open $plan_file]
while {[gets $handle line] >= 0} {
  set loads [lassign $line name cell x y]
  if {$cell eq "gate"} {
    set gate [$block findInst $name]
    set master [$gate getMaster]
    $gate setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
      [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $gate setPlacementStatus PLACED
    continue
  }
  set pins {}
  foreach load $loads {
    if {[string index $load 0] eq "@"} {
      lappend pins "[dict get $made [string range $load 1 end]]/A"
    } else {
      lappend pins $load
    }
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  dict set made $name [get_full_name $buffer]
}
close $handle
puts "clock tree: [dict size $made] buffers put in"

# The builder keeps the standing trees. The trunk rule of the long-life grade is assigned once the tree
# stands (post_cts.tcl).
set ::env(CTS_ARGS) [list -keep_tree -apply_ndr none]

# port budgets and the clock trunk rule follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
