# Worst setup slack of the SRAM reads, whose data leave after the falling edge and have half a cycle to their
# capture registers, and worst hold slack into the SRAM inputs, at the corner of LIBERTY with the final
# parasitics
read_db $::env(DB)
read_liberty $::env(LIBERTY)
foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
  read_liberty $lib
}
set ::env(LAYOUT_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

proc macro_pins {pattern direction} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set name [[$iterm getMTerm] getName]
      if {![regexp $pattern $name]} continue
      if {$direction eq "output" && ![$iterm isOutputSignal]} continue
      if {$direction eq "input" && ![$iterm isInputSignal]} continue
      lappend pins [get_pins "[$inst getName]/$name"]
    }
  }
  if {![llength $pins]} { error "sram paths: no macro pin matches $pattern" }
  return $pins
}

proc worst {kind paths} {
  if {![llength $paths]} { error "sram paths: no $kind path found" }
  set path [lindex $paths 0]
  return [format "%.3f ns, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set reads [macro_pins {^dout[01]\[} output]
set inputs [macro_pins {^(addr|din|csb|web|wmask)[01]?\[?} input]
puts "SRAM reads, setup: [llength $reads] pins, worst [worst setup [find_timing_paths -from $reads -path_delay max]]"
puts "SRAM inputs, hold: [llength $inputs] pins, worst [worst hold [find_timing_paths -to $inputs -path_delay min]]"
