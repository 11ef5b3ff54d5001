# Port budgets follow the tree here too, because the constraints that the stages pass on have lost their
# reference pins.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# The nets behind scan_mode are constant in the functional constraints, so repair would leave their slew
# alone. They are repaired with scan_mode free, which the hook after global routing sets back.
unset_case_analysis [get_ports scan_mode]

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
