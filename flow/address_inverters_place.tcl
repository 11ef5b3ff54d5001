# Each inverter is fixed just outside its macro's halo, level with its pin, with a chain of pre-drivers of
# its own and then the cell that drives the chain (the address register, or the table's address select)
# beside it, before the first global placement. The nets into and out of the inverter are then a few
# micrometres long, so that the pin's transition can stay within its 0.04 ns, and the scan chains are
# stitched with those registers where they stand.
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

# First every inverter goes to the free site nearest its pin, so that no chain takes another pin's site and
# each pin's own net is a few micrometres long.
set entries [address_inverters]
set moved 0
foreach entry $entries {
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

# Then each inverter gets its pre-drivers, an even number of inverters from the address register (or the
# table's address select) to the inverter's input, so that the logic is unchanged. The last of them drives
# the inverter's 38 fF with an edge sharp enough that the inverter's own edge into the pin stays within the
# view's limit (specification, Memories). Each stands on the free site nearest the cell that it drives, and
# the register beside the first of them.
set chain $::env(ADDRESS_DRIVER_CELLS)
if {[llength $chain] % 2 != 0} {
  error "ADDRESS_DRIVER_CELLS must list an even number of inverters: $chain"
}
set masters {}
foreach cell $chain {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || ![regexp {__(clk)?inv_[0-9]+$} $cell]} {
    error "ADDRESS_DRIVER_CELLS: $cell is not an inverter of the library"
  }
  lappend masters $master
}
set drivers 0
set index 0
foreach entry $entries {
  lassign $entry inverter net pin
  incr index
  set input [$inverter findITerm A]
  set source [$input getNet]
  $source setDoNotTouch 0
  $inverter setDoNotTouch 0
  $input disconnect
  # from the inverter back towards the register: each new cell drives the one placed before it
  set load $input
  set next $inverter
  set made {}
  for {set k [expr {[llength $masters] - 1}]} {$k >= 0} {incr k -1} {
    set cell [odb::dbInst_create $block [lindex $masters $k] address_driver_${index}_$k]
    set wire [odb::dbNet_create $block address_driver_${index}_${k}_net]
    [$cell findITerm Y] connect $wire
    $load connect $wire
    lappend made $cell $wire
    lassign [$next getLocation] next_x next_y
    legal_place $cell $next_x $next_y
    set load [$cell findITerm A]
    set next $cell
  }
  $load connect $source
  $inverter setDoNotTouch 1
  foreach object $made {
    $object setDoNotTouch 1
  }

  foreach driver [$source getITerms] {
    if {![$driver isOutputSignal]} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] in {FIRM LOCKED}} continue
    # the strongest size of the driver keeps the first inverter's input sharp
    regsub {_[0-9]+$} [[$cell getMaster] getName] {} family
    foreach size {4 2} {
      set strong [[ord::get_db] findMaster ${family}_$size]
      if {$strong ne "NULL"} {
        $cell swapMaster $strong
        break
      }
    }
    lassign [$next getLocation] next_x next_y
    legal_place $cell $next_x $next_y
    incr drivers
  }
}
# the new cells' supply pins join the supply nets like every other cell's
global_connect
puts "address inverters fixed at their pins: $moved, each with [llength $masters] pre-drivers, and $drivers of their drivers"
