source $::env(FLOW_DIR)/address_inverters.tcl
set kept 0
foreach entry [address_inverters] {
  lassign $entry inverter net pin
  $inverter swapMaster [[ord::get_db] findMaster $::env(ADDRESS_INVERTER_CELL)]
  $inverter setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept
}
puts "address inverters kept: $kept"
if {$kept != 88} {
  error "expected 88 address inverters, found $kept"
}
