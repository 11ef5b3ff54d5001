set_thread_count 1
read_liberty $::env(LIBERTY)
foreach lib [lsort [glob $::env(VIEWS_DIR)/*.lib]] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# the mode as sign-off reads it, scan_en held by case analysis
unset -nocomplain ::env(LAYOUT_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The port budgets count from the mean clock arrival, which is 0 where the tree was not seen. A model written
# then would carry ideal budgets, so the session stops instead.
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  if {$mean == 0.0} {
    error "[get_name $clock]: no clock arrival at the registers, so the port budgets were not set on the tree"
  }
  puts [format "mean clock arrival %s %.3f ns" [get_name $clock] $mean]
}

# one clock a clock port
# The model relates every arc of a clock to the first of its ports. The test clock of shift mode reaches both
# clk and axil_clk, so each port gets a clock of its own with the same waveform before the model is written,
# or chain 15 and the AXI4-Lite ports would be timed against clk.
foreach clock [all_clocks] {
  set ports [get_ports -quiet [get_property $clock sources]]
  if {[llength $ports] < 2} continue
  set name [get_name $clock]
  set period [get_property $clock period]
  set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  create_clock -name $name -period $period -waveform $waveform [lindex $ports 0]
  foreach port [lrange $ports 1 end] {
    create_clock -name ${name}_[get_name $port] -period $period -waveform $waveform $port
  }
  puts "clock split: $name into [join [lmap port $ports {get_name $port}] {, }]"
}
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $::env(MODEL)]] $::env(MODEL)
