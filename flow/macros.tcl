source $::env(FLOW_DIR)/grid.tcl

# banks in ring order from the north-west corner, each as {column row orientation}
# Every bank turns its port 0 corner (data edge and address edge) to a crossing of channels, and its port 1
# pins to the core edge.
set bank_places {
  {0 2 MY} {1 2 R0} {2 2 R0} {2 1 R0}
  {2 0 MX} {1 0 R180} {0 0 R180} {0 1 R180}
}

set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [$bank_master getName]} { lappend banks $inst }
  if {$master eq [$table_master getName]} { lappend tables $inst }
}
if {[llength $banks] != 8 || [llength $tables] != 1} {
  error "expected 8 ring banks and 1 reference table, found [llength $banks] and [llength $tables]"
}
set banks [lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $banks]

foreach inst $banks place $bank_places {
  lassign $place column row orientation
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The reference table faces its port 1 data edge north and its port 0 data edge south.
set table [lindex $tables 0]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0 -exact
$table setPlacementStatus FIRM

# The rows between the outer banks and the core edge are kept for taps and the ties of the port 1 pins.
# Logic placed there routes along a strip that the banks close above it, so the global placer is kept out.
set strips 0
foreach inst $banks {
  set box [$inst getBBox]
  set pieces {}
  if {[$box yMin] - [$core yMin] < [$bank_master getHeight] / 4} {
    lappend pieces [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  }
  if {[$core yMax] - [$box yMax] < [$bank_master getHeight] / 4} {
    lappend pieces [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  }
  if {[$box xMin] - [$core xMin] < [$bank_master getWidth] / 4} {
    lappend pieces [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$core xMax] - [$box xMax] < [$bank_master getWidth] / 4} {
    lappend pieces [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  }
  foreach piece $pieces {
    set blockage [odb::dbBlockage_create $block {*}$piece]
    $blockage setSoft
    incr strips
  }
}
puts "edge strips kept from the global placer: $strips"
