# Spare clusters for metal-only fixes (specification, Spare cells). Each cluster is fixed around its planned
# centre before the first global placement, with one tie cell that holds every spare input low. The flip-flops
# sit in reset with their clock low, so they hold 0 and are no clock sinks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cluster content, as name suffix and cell; the tie and its two neighbours go first, then the rest from the
# largest, so that the cluster packs round its centre
set ::spare_content {
  dff0 sky130_fd_sc_hd__sdfrtp_1
  dff1 sky130_fd_sc_hd__sdfrtp_1
  xor2 sky130_fd_sc_hd__xor2_2
  mux2 sky130_fd_sc_hd__mux2_2
  aoi21 sky130_fd_sc_hd__a21oi_2
  oai21 sky130_fd_sc_hd__o21ai_2
  and2 sky130_fd_sc_hd__and2_2
  or2 sky130_fd_sc_hd__or2_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  buf4 sky130_fd_sc_hd__buf_4
  buf2 sky130_fd_sc_hd__buf_2
  inv4 sky130_fd_sc_hd__inv_4
  inv2 sky130_fd_sc_hd__inv_2
  tie sky130_fd_sc_hd__conb_1
}
foreach {suffix cell} $::spare_content {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spare cells: $cell is not in the library"
  }
}

# rows, and the spans that fixed cells and the macros with their halos already take in each row
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set ::spare_rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  lappend ::spare_rows [list [lindex $origin 1] [lindex $origin 0] [[$row getSite] getWidth] \
    [$row getSiteCount] [$row getOrient] [[$row getSite] getHeight]]
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
set ::spare_taken [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach row $::spare_rows {
  lassign $row row_y
  set row_top [expr {$row_y + [lindex $row 5]}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$row_y < $y1 && $y0 < $row_top} {
      dict lappend ::spare_taken $row_y [list $x0 $x1]
    }
  }
}

proc spare_free {row_y x0 x1} {
  if {![dict exists $::spare_taken $row_y]} { return 1 }
  foreach span [dict get $::spare_taken $row_y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
  }
  return 1
}

# free span nearest (x, y) for a row of cells, each after the gap in sites that precedes it
proc spare_place {cells gaps x y} {
  set width 0
  foreach inst $cells gap $gaps {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set best {}
  set best_cost {}
  foreach row $::spare_rows {
    lassign $row row_y origin site count orient height
    set span [expr {$width + [tcl::mathop::+ 0 {*}$gaps] * $site}]
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > 10 * $height || ($best_cost ne "" && $dy > $best_cost)} continue
    set end [expr {$origin + $count * $site}]
    set column [expr {$origin + round(double($x - $span / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$column + $step * $site}] [expr {$column - $step * $site}]] {
        set right [expr {$candidate + $span}]
        if {$candidate < $origin || $right > $end || ![spare_free $row_y $candidate $right]} continue
        set cost [expr {abs($candidate + $span / 2 - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $candidate $row_y $orient $site]
          set best_cost $cost
        }
      }
      if {$best_cost ne "" && $step * $site + $dy > $best_cost} break
    }
  }
  if {$best eq ""} {
    error "spare cells: no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [[lindex $cells 0] getName]"
  }
  lassign $best bx by orient site
  foreach inst $cells gap $gaps {
    set bx [expr {$bx + $gap * $site}]
    $inst setOrient $orient
    $inst setLocation $bx $by
    $inst setPlacementStatus FIRM
    set right [expr {$bx + [[$inst getMaster] getWidth]}]
    dict lappend ::spare_taken $by [list $bx $right]
    set bx $right
  }
}

# plan: the free core area, and the macros with their halos, for the cluster centres
set areas_file $::env(OBJECTS_DIR)/spare_areas.txt
set plan_file $::env(OBJECTS_DIR)/spare_plan.txt
set handle [open $areas_file w]
set core [$block getCoreArea]
puts $handle [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach box $macro_boxes {
  puts $handle [format "blockage %.3f %.3f %.3f %.3f" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
close $handle
puts [exec python3 $::env(FLOW_DIR)/spare_plan.py $areas_file $plan_file \
  --radius $::env(SPARE_PLAN_RADIUS) --step $::env(SPARE_PLAN_STEP)]

# clusters, each with its tie cell's low output on every spare input
set handle [open $plan_file]
set plan [split [string trim [read $handle]] "\n"]
close $handle
set made 0
foreach line $plan {
  if {![regexp {^cluster (\d+) ([-0-9.]+) ([-0-9.]+)$} $line -> index x y]} {
    error "spare cells: unreadable plan line: $line"
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set prefix [format "spare_%02d" $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells [dict create]
  foreach {suffix cell} $::spare_content {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$suffix]
    dict set cells $suffix $inst
    if {$suffix eq "tie"} {
      [$inst findITerm LO] connect $low
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    # the tree builder stops on a flip-flop that it may not touch, so only the gates and the tie are kept
    if {![string match dff* $suffix]} {
      $inst setDoNotTouch 1
    }
  }

  # The tie cell's poly contact breaks the implant spacing (npc.2) beside some cells, so it stands one
  # site apart from the two small spares that flank it, and no other cell can reach it.
  spare_place [list [dict get $cells inv2] [dict get $cells tie] [dict get $cells buf2]] {0 1 1} $x $y
  foreach {suffix cell} $::spare_content {
    if {$suffix in {inv2 tie buf2}} continue
    spare_place [list [dict get $cells $suffix]] {0} $x $y
  }
  incr made [dict size $cells]
  $low setDoNotTouch 1
}
global_connect
puts "spare cells: [llength $plan] clusters, $made cells with their ties, fixed"
