# Slew repair on the extraction of the detailed routes. The router still detours some nets near the channel
# crossings after the last repair on the global routes: in r36 a scan flip-flop's Q net of 107 um between its
# pins was routed 225 um (0.85 ns at sign-off), and four more pins ended over 0.75 ns.
global all_args
set block [ord::get_db_block]
# The extraction is written and read back, because the timer's corners see it only through read_spef.
proc extract_routes {} {
  extract_parasitics -ext_model_file $::env(ROUTED_RCX_RULES)
  set spef $::env(OBJECTS_DIR)/detailed_routes.spef
  write_spef $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 X
extract_routes
puts "slew on the detailed routes: [sta::max_slew_violation_count] pins over the limit"
report_check_types -max_slew -violators -digits 3

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN)

# Only the new and resized cells move, and the nets at them lose their wires and are routed again; every
# other cell and wire stays as routed.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rewired 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
}
puts "slew repair: [llength $changed] new or resized cells, $rewired nets routed again"
global_connect
global_route -end_incremental -congestion_iterations 1
detailed_route {*}$all_args
if {[repair_antennas]} {
  detailed_route {*}$all_args
}

extract_routes
puts "slew after the repair: [sta::max_slew_violation_count] pins over the limit"
report_check_types -max_slew -violators -digits 3
