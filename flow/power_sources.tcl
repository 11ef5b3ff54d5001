# Feed points of the chip's grid, at both ends of every met5 strap of each supply, as the [power] sources of
# the sign-off configuration. Each point lies one strap width inside the strap's end.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set ends {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set width [expr {[$box yMax] - [$box yMin]}]
      if {[$box xMax] - [$box xMin] <= $width} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set west [expr {[$box xMin] + $width}]
      set east [expr {[$box xMax] - $width}]
      if {[dict exists $ends $y]} {
        lassign [dict get $ends $y] old_west old_east
        set west [expr {min($west, $old_west)}]
        set east [expr {max($east, $old_east)}]
      }
      dict set ends $y [list $west $east]
    }
  }
  set points {}
  foreach y [lsort -integer [dict keys $ends]] {
    foreach x [dict get $ends $y] {
      lappend points [format {["met5", %.2f, %.2f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  puts "# $name: [dict size $ends] straps"
  puts "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
