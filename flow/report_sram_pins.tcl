# slew at every SRAM address and mask pin at the slow corner, on the routed layout with the sign-off
# extraction (design review B1)
#
# The timer holds a tie cell's cone at its constant and gives the pins in it no transition, so an address pin
# that a tie drives through inverters would read near 0 where the sign-off times the inverters all the same
# (the reference table's port-1 address bit 7). The session therefore opens the output of every tie cell but
# the spares' before timing: the cone behind it is then timed from a transition at the first input. A pin
# whose net a tie drove directly is reported as tied, with no slew. The database is not written.
#
# WEAKEN_CELL names a cell whose master the session changes to WEAKEN_MASTER before timing: the target runs
# the check so once more, on a weakened driver of a tied pin, and must see it fail.
read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
  read_liberty $lib
}

set block [ord::get_db_block]
if {[info exists ::env(WEAKEN_CELL)]} {
  set inst [$block findInst $::env(WEAKEN_CELL)]
  set master [[ord::get_db] findMaster $::env(WEAKEN_MASTER)]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no cell $::env(WEAKEN_CELL) or no master $::env(WEAKEN_MASTER)"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  puts "weakened: $::env(WEAKEN_CELL) is a $::env(WEAKEN_MASTER)"
}

set tied_nets {}
set opened 0
foreach inst [$block getInsts] {
  if {![string match "sky130_fd_sc_hd__conb_*" [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    dict set tied_nets [$net getName] 1
    $iterm disconnect
    incr opened
  }
}
if {$opened == 0} {
  error "no tie cell output opened"
}
puts "tie outputs opened: $opened"

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set limit 0.04
set worst 0.0
set worst_pin ""
set over 0
set count 0
set tied 0
set handle [open $::env(REPORT) w]
foreach inst [get_cells -hierarchical *] {
  if {![string match "sky130_sram_*" [get_property $inst ref_name]]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![regexp {^(addr[01]|wmask0)} $name]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    incr count
    if {[dict exists $tied_nets [get_full_name $net]]} {
      incr tied
      puts $handle [format "%-60s tied" [get_full_name $pin]]
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { incr over }
    puts $handle [format "%-60s %.4f" [get_full_name $pin] $slew]
  }
}
close $handle
if {$count == 0 || $count == $tied} {
  error "no SRAM address or mask pin with a driver found"
}
puts [format "SRAM address and mask pins: %d (%d tied), worst slew %.4f ns at %s, over %.2f ns: %d" \
  $count $tied $worst $worst_pin $limit $over]
