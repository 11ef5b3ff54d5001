read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# DEF carries no dont_touch, so the start database's marks are put back by name
set block [ord::get_db_block]
set marked 0
set lines 0
set marks [open $::env(MARKS)]
while {[gets $marks line] >= 0} {
  incr lines
  set kind [lindex [split $line] 0]
  set name [string range $line [string length "$kind "] end]
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object ne "NULL"} {
    $object setDoNotTouch 1
    incr marked
  }
}
close $marks
puts "dont_touch marks: $marked of $lines"
if {$marked != $lines} {
  error "[expr {$lines - $marked}] dont_touch marks name no object of the final layout"
}

# wiring of the spliced layout, every net
set wiring_faults 0
source $::env(ECO_WIRING_CHECK_TCL)
if {$wiring_faults > 0} {
  error "final layout: $wiring_faults wiring faults"
}
write_db $::env(FINAL_ODB)

# the netlist leaves out the physical-only cells, as the flow's final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    set type [$master getType]
    if {!$signal || [string match "ENDCAP*" $type] || $type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH
        CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)
