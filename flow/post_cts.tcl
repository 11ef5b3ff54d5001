# port budgets and the clock trunk rule follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# mean insertion delay of a clock at the slow corner, over its rising-edge registers
proc slow_mean {clock} {
  if {[catch {mean_clock_arrival $clock slow} mean]} {
    set mean [mean_clock_arrival $clock]
  }
  return $mean
}

# Delay stages between the pin and the tree bring a clock's mean up to its target without passing it: long
# stages while a whole one fits, then short ones. Each count follows from the delay that a trial stage of its
# kind adds; a trial stage that does not fit is taken out again. The stages stand in a column in from the pin,
# inside the core.
proc add_stage {clock cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $clock]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inward [expr {$y > ([$core yMin] + [$core yMax]) / 2.0 / $dbu ? -1 : 1}]
  set edge [expr {$inward < 0 ? [$core yMax] / double($dbu) - 6.0 : [$core yMin] / double($dbu) + 6.0}]
  incr ::clock_stages($clock)
  set stage [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell \
    -location [list $x [expr {$edge + $inward * 20.0 * $::clock_stages($clock)}]] \
    -buffer_name ${clock}_delay -net_name ${clock}_delay]
  estimate_parasitics -placement
  return [get_full_name $stage]
}

# takes the stage next to the pin out again: its loads go back on the pin's net
proc remove_stage {clock name} {
  set block [ord::get_db_block]
  set stage [$block findInst $name]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  if {$input ne [[$block findBTerm $clock] getNet]} {
    error "clock $clock: $name is not the stage next to the pin"
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $stage
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr ::clock_stages($clock) -1
  estimate_parasitics -placement
}

# way: floor never passes the target, round goes to the nearest count of short stages
proc pad_clock {clock target cells way} {
  set ::clock_stages($clock) 0
  set start [slow_mean $clock]
  set mean $start
  foreach cell $cells {
    if {$target - $mean < 0.05} break
    set trial [add_stage $clock $cell]
    set step [expr {max([slow_mean $clock] - $mean, 0.01)}]
    set count [expr {int(floor(($target - $mean) / $step))}]
    if {$way eq "round" && $cell eq [lindex $cells end]} {
      set count [expr {int(round(($target - $mean) / $step))}]
    }
    if {$count < 1} {
      remove_stage $clock $trial
      continue
    }
    for {set stage 1} {$stage < $count} {incr stage} {
      add_stage $clock $cell
    }
    set mean [slow_mean $clock]
  }
  puts [format "clock %s: %d delay stages, mean insertion delay %.3f ns to %.3f ns, target %.3f ns" \
    $clock $::clock_stages($clock) $start $mean $target]
}

# clk up to its target, never past it, since its latest registers must stay under the cap; then axil_clk to
# the nearest of the mean of clk, so that paths between them need little hold repair
estimate_parasitics -placement
set core_mean [slow_mean clk]
if {$core_mean < $::env(CLOCK_LATENCY_TARGET) - $::env(CLOCK_LATENCY_STEP)} {
  pad_clock clk $::env(CLOCK_LATENCY_TARGET) $::env(CLOCK_DELAY_CELLS) floor
  set core_mean [slow_mean clk]
}
puts [format "clock clk: mean insertion delay %.3f ns at the slow corner" $core_mean]
if {[slow_mean axil_clk] < $core_mean - $::env(CLOCK_LATENCY_STEP)} {
  pad_clock axil_clk $core_mean $::env(CLOCK_DELAY_CELLS) round
}

# budgets again from the final tree, which also rules the new trunk nets
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
