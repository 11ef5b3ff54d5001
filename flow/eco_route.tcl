set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EDITED_DEF)
set block [ord::get_db_block]

set rerouted {}
set list [open $::env(ECO_NETS)]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [llength $line] < 2} continue
  lassign $line kind name
  if {$kind ne "removed"} {
    lappend rerouted $name
  }
}
close $list

# old wires of the changed nets
set routed_nets {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in the edited layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed_nets $net
}

# Layers, capacity and clock layers are set as in the flow's global route, while the trunk nets are still
# regular nets, because the router refuses layers for a special net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(ROUTING_ADJUSTMENT_MET1)
set_global_routing_layer_adjustment met2 $::env(ROUTING_ADJUSTMENT_MET2)
set_global_routing_layer_adjustment met3 $::env(ROUTING_ADJUSTMENT_MET3)
set_global_routing_layer_adjustment met4 $::env(ROUTING_ADJUSTMENT_MET4)
if {[info exists ::env(CLOCK_TRUNK_LAYERS_TCL)]} {
  source $::env(CLOCK_TRUNK_LAYERS_TCL)
}

# Every other net becomes special, with its wires as special wires of the same shapes, because the router
# moves regular wires of other nets to make way even when they are FIXED or dont_touch.
set start [clock milliseconds]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed_nets $net] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    lappend held $special
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } elseif {[$shape isSegment]} {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      } else {
        error "net [$net getName]: wire shape of type [$shape getType]"
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts "held nets: [llength $held] with wires, $held_shapes shapes as special wires ($seconds s)"
set cells [llength [$block getInsts]]

global_route -congestion_iterations 30 -allow_congestion -verbose

# Antenna repair keeps the flow's margin but may only bridge, because a metal-only change adds no diode.
repair_antennas -jumper_only -ratio_margin 30

set route_args {}
if {[info exists ::env(ECO_DETAILED_ROUTE_ARGS)]} {
  set route_args $::env(ECO_DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 \
  {*}$route_args

if {[llength [$block getInsts]] != $cells} {
  error "routing changed the cell count from $cells to [llength [$block getInsts]]"
}
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt
set antenna_nets 0
foreach net $routed_nets {
  set name [$net getName]
  set violations [check_antennas -net $name]
  if {$violations > 0} {
    puts "antenna violation left on $name"
    incr antenna_nets
  }
}
puts "ECO antenna: $antenna_nets of [llength $routed_nets] nets over the rule"
set unrouted 0
foreach net $routed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "not routed: [$net getName]"
    incr unrouted
  }
}
set wiring_faults 0
source $::env(ECO_WIRING_CHECK_TCL)
puts "ECO route: [llength $routed_nets] nets, $unrouted without wire, $wiring_faults wiring faults"
# The held wires are left out of the scratch DEF, which serves only for the wiring of the changed nets. Some of
# their patches can't be written as special wires, because they are odd in both directions.
foreach special $held {
  odb::dbSWire_destroy $special
}
write_def $::env(SCRATCH_DEF)
if {$unrouted > 0 || $wiring_faults > 0} {
  error "ECO nets not routed or with open wiring"
}
if {[file size $::env(REPORT_DIR)/drc.rpt] > 0} {
  error "detailed routing left violations, see $::env(REPORT_DIR)/drc.rpt"
}
