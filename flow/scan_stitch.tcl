# Stitching goes by location, so a first placement is made here when the pins were fixed in the floorplan.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# clock port that a clock pin hangs from, through buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$driver findITerm Q] ne "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]
set dbu [$block getDbUnitsPerMicron]
set core_flops {}
set host_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  # spare flip-flops stay out of the chains, tied low
  if {[string match spare_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $falling]
  switch [clock_root [$clock_pin getNet]] {
    clk { lappend core_flops $entry }
    axil_clk { lappend host_flops $entry }
    default { error "scan: [$inst getName] is clocked from neither clk nor axil_clk" }
  }
}

# The clk registers are cut into vertical strips of equal count, and each chain runs down the west half of its
# strip and back up the east half, so that it starts and ends near the north edge.
proc u_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set up [lsort -real -index 2 [lrange $flops $half end]]
  return [concat $down $up]
}

set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [u_order [lrange $core_flops $first $last]]
}
lappend chains [u_order $host_flops]

# A synchronizer's first stage drives only the data pin of its second stage, so a chain ends on a register
# that drives anything else, and never on one whose name matches the synchronizer pattern.
proc may_end_chain {inst pattern} {
  if {[regexp $pattern [$inst getName]]} { return 0 }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 1 }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { return 1 }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"}]
}

# falling-edge registers lead their chain
set tail_pattern $::env(SCAN_NO_TAIL_PATTERN)
set ordered {}
foreach flops $chains {
  set falling [lsearch -all -inline -index 3 $flops 1]
  set rising [lsearch -all -inline -index 3 $flops 0]
  set flops [lmap entry [concat $falling $rising] { lindex $entry 0 }]
  for {set at [expr {[llength $flops] - 1}]} {$at >= 0} {incr at -1} {
    if {[may_end_chain [lindex $flops $at] $tail_pattern]} break
  }
  if {$at < 0} { error "scan: no register of a chain may end it" }
  set tail [lindex $flops $at]
  set flops [concat [lreplace $flops $at $at] [list $tail]]
  lappend ordered $flops
}

# output net of a pin, made if it has none
proc pin_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set chain 0
foreach flops $ordered {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net [$inst findITerm Q]]
  }

  # the port was tied low until now
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {![llength $loads]} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $scan_out connect $previous
  puts "scan: chain $chain holds [llength $flops] flip-flops, ending on [[lindex $flops end] getName]"
  incr chain
}
