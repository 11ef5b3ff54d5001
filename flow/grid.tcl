# three-by-three macro grid: ring banks around the reference table, channels between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set db [ord::get_db]
set bank_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set table_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# Outer banks stand this far inside the core, leaving rows for taps and for the ties of their port 1 pins.
set edge_gap $::env(MACRO_EDGE_GAP)

# snap to the site and row grid of the core, outer banks away from the edge
set site_width 0.46
set row_height 2.72
set snap_x [list apply {{x0 step way x} { expr {$x0 + [$way [expr {($x - $x0) / $step}]] * $step} }} $core_x0 $site_width]
set snap_y [list apply {{y0 step way y} { expr {$y0 + [$way [expr {($y - $y0) / $step}]] * $step} }} $core_y0 $row_height]
set column_x [list \
  [{*}$snap_x ::tcl::mathfunc::ceil [expr {$core_x0 + $edge_gap}]] \
  [{*}$snap_x ::tcl::mathfunc::round [expr {($core_x0 + $core_x1 - $bank_width) / 2}]] \
  [{*}$snap_x ::tcl::mathfunc::floor [expr {$core_x1 - $edge_gap - $bank_width}]]]
set row_y [list \
  [{*}$snap_y ::tcl::mathfunc::ceil [expr {$core_y0 + $edge_gap}]] \
  [{*}$snap_y ::tcl::mathfunc::round [expr {($core_y0 + $core_y1 - $bank_height) / 2}]] \
  [{*}$snap_y ::tcl::mathfunc::floor [expr {$core_y1 - $edge_gap - $bank_height}]]]
set table_x [{*}$snap_x ::tcl::mathfunc::round [expr {($core_x0 + $core_x1 - $table_width) / 2}]]
set table_y [{*}$snap_y ::tcl::mathfunc::round [expr {($core_y0 + $core_y1 - $table_height) / 2}]]

# A design that sizes its channels by the units in each gives the width of the west and the south channel;
# the middle column and row then move, and the table stays in the middle of its place.
if {[info exists ::env(WEST_CHANNEL)]} {
  lset column_x 1 [{*}$snap_x ::tcl::mathfunc::round [expr {[lindex $column_x 0] + $bank_width + $::env(WEST_CHANNEL)}]]
  set table_x [{*}$snap_x ::tcl::mathfunc::round [expr {[lindex $column_x 1] + ($bank_width - $table_width) / 2}]]
}
if {[info exists ::env(SOUTH_CHANNEL)]} {
  lset row_y 1 [{*}$snap_y ::tcl::mathfunc::round [expr {[lindex $row_y 0] + $bank_height + $::env(SOUTH_CHANNEL)}]]
  set table_y [{*}$snap_y ::tcl::mathfunc::round [expr {[lindex $row_y 1] + ($bank_height - $table_height) / 2}]]
}

# channels as {low high} in um: vertical ones west and east, horizontal ones south and north
set vertical_channels [list \
  [list [expr {[lindex $column_x 0] + $bank_width}] [lindex $column_x 1]] \
  [list [expr {[lindex $column_x 1] + $bank_width}] [lindex $column_x 2]]]
set horizontal_channels [list \
  [list [expr {[lindex $row_y 0] + $bank_height}] [lindex $row_y 1]] \
  [list [expr {[lindex $row_y 1] + $bank_height}] [lindex $row_y 2]]]
