# Each inverter is fixed just outside its macro's halo, level with its pin, with a buffer of its own and then
# the cell that drives the buffer (the address register, or the table's address select) beside it, before the
# first global placement. The nets into and out of the inverter are then a few micrometres long, so that the
# pin's transition can stay within its 0.04 ns, and the scan chains are stitched with those registers where
# they stand.
source $::env(FLOW_DIR)/address_inverters.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(ADDRESS_INVERTER_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# rows, and the boxes already taken by fixed cells and macros with their halos
set ::inverter_rows [$block getRows]
set ::inverter_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend ::inverter_taken [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    lappend ::inverter_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free {x0 y0 x1 y1} {
  foreach box $::inverter_taken {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
  }
  return 1
}

# nearest free site in the nearest rows, searching outwards
proc legal_place {inverter x y} {
  set width [[$inverter getMaster] getWidth]
  set height [[$inverter getMaster] getHeight]
  set best {}
  set best_cost {}
  foreach row $::inverter_rows {
    set row_y [lindex [$row getOrigin] 1]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 10 * $height} continue
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set end [expr {$origin + [$row getSiteCount] * $site}]
    set column [expr {$origin + round(double($x - $origin) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$column + $step * $site}] [expr {$column - $step * $site}]] {
        if {$candidate < $origin || $candidate + $width > $end} continue
        if {![free $candidate $row_y [expr {$candidate + $width}] [expr {$row_y + $height}]]} continue
        set cost [expr {abs($candidate - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $candidate $row_y [$row getOrient]]
          set best_cost $cost
        }
        break
      }
      if {$best_cost ne "" && $step * $site > $best_cost} break
    }
  }
  if {$best eq ""} {
    error "no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inverter getName]"
  }
  lassign $best bx by orient
  $inverter setOrient $orient
  $inverter setLocation $bx $by
  $inverter setPlacementStatus FIRM
  lappend ::inverter_taken [list $bx $by [expr {$bx + $width}] [expr {$by + $height}]]
}

set moved 0
set drivers 0
foreach entry [address_inverters] {
  lassign $entry inverter net pin
  set macro [[$pin getInst] getBBox]
  set shape [$pin getBBox]
  set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set width [[$inverter getMaster] getWidth]
  set height [[$inverter getMaster] getHeight]
  if {$pin_x - [$macro xMin] < $halo_x} {
    set x [expr {[$macro xMin] - $halo_x - $width}]
    set y [expr {$pin_y - $height / 2}]
  } elseif {[$macro xMax] - $pin_x < $halo_x} {
    set x [expr {[$macro xMax] + $halo_x}]
    set y [expr {$pin_y - $height / 2}]
  } elseif {$pin_y - [$macro yMin] < $halo_y} {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$macro yMin] - $halo_y - $height}]
  } else {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$macro yMax] + $halo_y}]
  }
  legal_place $inverter $x $y
  incr moved

  # The inverter's input is driven by a buffer of its own beside it, because the inverter's edge into the
  # pin follows its input's.
  $inverter setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $::env(ADDRESS_DRIVER_CELL) \
    -load_pins [get_pins "[$inverter getName]/A"] -buffer_name address_driver -net_name address_driver]
  $inverter setDoNotTouch 1
  set buffer [$block findInst [get_full_name $buffer]]
  lassign [$inverter getLocation] inverter_x inverter_y
  legal_place $buffer $inverter_x $inverter_y
  $buffer setDoNotTouch 1
  [[$inverter findITerm A] getNet] setDoNotTouch 1

  set input [[$buffer findITerm A] getNet]
  foreach driver [$input getITerms] {
    if {![$driver isOutputSignal]} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] in {FIRM LOCKED}} continue
    # The strongest size of the driver keeps the inverter's input, and so its output, sharp.
    regsub {_[0-9]+$} [[$cell getMaster] getName] {} family
    foreach size {4 2} {
      set strong [[ord::get_db] findMaster ${family}_$size]
      if {$strong ne "NULL"} {
        $cell swapMaster $strong
        break
      }
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    legal_place $cell $buffer_x $buffer_y
    incr drivers
  }
}
puts "address inverters fixed at their pins: $moved, with $drivers of their drivers"
