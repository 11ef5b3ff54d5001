# the dedicated inverter at each SRAM address pin: found by the pin it drives, kept from resizing and
# buffering, and in the detailed placement stage moved next to its pin before legalization
proc address_inverters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
          lappend found [list [$driver getInst] $net $iterm]
        }
      }
    }
  }
  return $found
}
