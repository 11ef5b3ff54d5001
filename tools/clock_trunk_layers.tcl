# The router keeps set_routing_layers -clock only for clock nets that reach no register or macro clock pin,
# and it left trunk nets into clock gates and between delay cells on met1 and met2 (r11). Every net with the
# trunk rule is given the clock layers by name, and nets behind buffers added later take them over.
set trunk_layers 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) [$net getName]
  incr trunk_layers
}
puts "clock trunk layers: $trunk_layers nets"
if {$trunk_layers == 0} {
  error "no net carries the clock trunk rule"
}
