# Insertion delay of each clk register pin at the slow corner, with the flow's estimated parasitics or with an
# extraction, written one pin a line for scripts/correlate_rc.py. The corners and RC file are the flow's own.
# PARASITICS takes placement, global_routing or a SPEF file of the slow corner.
set_thread_count 4

foreach name {DB SDC SLOW_LIBERTY FAST_LIBERTY VIEWS_DIR RC_FILE PARASITICS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock estimate: $name is not set"
  }
}
foreach name {DB SDC SLOW_LIBERTY FAST_LIBERTY RC_FILE} {
  if {![file readable $::env($name)]} {
    error "clock estimate: $name $::env($name) cannot be read"
  }
}
set views [glob -nocomplain $::env(VIEWS_DIR)/*.lib]
if {[llength $views] == 0} {
  error "clock estimate: no SRAM timing view in $::env(VIEWS_DIR)"
}

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIBERTY)
read_liberty -corner fast $::env(FAST_LIBERTY)
foreach lib $views {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(DB)
set ::env(LAYOUT_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_FILE)

# parasitics
switch -- $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    # the guides stored with the database stand for the router's own routes
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  default {
    if {![file readable $::env(PARASITICS)]} {
      error "clock estimate: PARASITICS $::env(PARASITICS) is neither placement, global_routing nor a SPEF file"
    }
    read_spef -corner slow $::env(PARASITICS)
  }
}

# the flow's own sinks: rising-edge registers, without macros and clock gates
set found [::clock_arrival::sinks clk]
if {![dict exists $found slow]} {
  error "clock estimate: no clk register pin at the slow corner"
}
set pins [dict get $found slow]
set handle [open $::env(OUT) w]
puts $handle "# clk insertion delay (ns) at the slow corner, parasitics: $::env(PARASITICS), RC file: $::env(RC_FILE),\
  database: $::env(DB)"
dict for {pin latency} $pins {
  puts $handle [format "%s %.6f" [get_full_name $pin] $latency]
}
close $handle
puts [format "clock estimate: %d clk register pins, mean %.3f ns, parasitics %s" [dict size $pins] \
  [::clock_arrival::mean $pins] $::env(PARASITICS)]
