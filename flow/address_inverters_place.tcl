# Each inverter is fixed just outside its macro's halo, level with its pin, before the main global
# placement, so that the net from the inverter to the pin is a few micrometres long and its transition stays
# within the pin's 0.04 ns, and so that repair sees the real length of the net that feeds the inverter.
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
}
puts "address inverters fixed at their pins: $moved"
