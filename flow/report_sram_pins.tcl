# slew at every SRAM address and mask pin at the slow corner, on the routed layout with the sign-off
# extraction (design review B1)
read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set limit 0.04
set worst 0.0
set over 0
set count 0
set handle [open $::env(REPORT) w]
foreach inst [get_cells -hierarchical *] {
  if {![string match "sky130_sram_*" [get_property $inst ref_name]]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![regexp {^(addr[01]|wmask0)} $name]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} { set worst $slew }
    if {$slew > $limit} { incr over }
    puts $handle [format "%-60s %.4f" [get_full_name $pin] $slew]
  }
}
close $handle
puts [format "SRAM address and mask pins: %d, worst slew %.4f ns, over %.2f ns: %d" $count $worst $limit $over]
