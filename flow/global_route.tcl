# Port budgets follow the tree here too, because the constraints that the stages pass on have lost their
# reference pins.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# The nets behind scan_mode are constant in the functional constraints, so repair would leave their slew
# alone. Their slew is repaired here with scan_mode free. Timing repair after global routing runs with
# scan_mode held again, because with it free the 5 ns bound from the reset pins reaches every set and reset
# pin of the die through the scan bypass, and repair spent itself on those paths (run r14). Long nets are
# cut here too, because the extraction found far ends of 900 um nets over the slew limit that the router's
# estimate had met (r14).
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports scan_mode]

# Capacity is held back on met1 and met2, where the cell pins crowd the tracks. met3 keeps all its tracks,
# because it carries most of the long horizontal nets along the channels.
set_global_routing_layer_adjustment met1 $::env(ROUTING_ADJUSTMENT_MET1)
set_global_routing_layer_adjustment met2 $::env(ROUTING_ADJUSTMENT_MET2)
set_global_routing_layer_adjustment met3 $::env(ROUTING_ADJUSTMENT_MET3)
set_global_routing_layer_adjustment met4 $::env(ROUTING_ADJUSTMENT_MET4)

# The router keeps no layer range from the floorplan, so the clock nets get theirs again here, and each
# trunk net its own where the router needs that by net.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
if {[info exists ::env(CLOCK_TRUNK_LAYERS_TCL)]} {
  source $::env(CLOCK_TRUNK_LAYERS_TCL)
}
