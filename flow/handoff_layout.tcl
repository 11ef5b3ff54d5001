set_thread_count 1
read_db $::env(DB)
set block [ord::get_db_block]

# netlists
# Cells without a signal pin (fill and taps) carry no logic, so the netlist without supplies leaves them out.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {[llength $signals] == 0} { lappend physical $name }
}
puts "left out of the netlist without supplies: [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(NETLIST_PG)

# supply pins on met5
# The abstract blocks every layer that holds a shape, met5 included, and that obstruction would cover the
# supply pins. The met5 straps and their vias from met4 are therefore taken out of this session's copy of the
# database. Each must lie on a pin shape of its own net, so that the pins still give all of it.
proc on_pin {pins x1 y1 x2 y2} {
  foreach pin $pins {
    lassign $pin left bottom right top
    if {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top} { return 1 }
  }
  return 0
}

set top_layer [[ord::get_db_tech] findLayer met5]
set straps 0
set vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top_layer} { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[$via getTopLayer] ne $top_layer} continue
        incr vias
      } else {
        if {[$box getTechLayer] ne $top_layer} continue
        incr straps
      }
      if {![on_pin $pins [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        error "[$net getName] has met5 metal at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) outside its pins"
      }
      odb::dbSBox_destroy $box
    }
  }
  puts "[$net getName]: [llength $pins] pin shapes on met5"
}
puts "met5 taken out of the abstract's obstructions: $straps straps, $vias vias"

# abstract
write_abstract_lef -bloat_occupied_layers $::env(LEF)
