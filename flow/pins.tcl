source $::env(FLOW_DIR)/grid.tcl

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# port names in bit order, for a list of names and buses
proc port_list {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name || [string match "${name}\\\[*\\\]" $port]} { lappend bits $port }
    }
    if {![llength $bits]} { error "no port $name" }
    lappend ports {*}[lsort -dictionary $bits]
  }
  return $ports
}

# spreads ports evenly over one channel mouth, keeping clear of the macros on either side
proc place_mouth {edge span names} {
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  set margin 8.0
  lassign $span low high
  set ports [port_list $names]
  set step [expr {($high - $low - 2 * $margin) / max(1, [llength $ports] - 1)}]
  set layer [expr {$edge in {west east} ? "met3" : "met2"}]
  set at [expr {$low + $margin}]
  foreach port $ports {
    switch $edge {
      west  { set location [list $die_x0 $at] }
      east  { set location [list $die_x1 $at] }
      south { set location [list $at $die_y0] }
      north { set location [list $at $die_y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# sample input at the west mouth of the north channel, next to the input stage in the west channel
place_mouth west [lindex $horizontal_channels 1] {s_axis_tdata s_axis_tvalid s_axis_tready}

# replay stream and estimates at the east mouths, by the estimator and replay in the east channel
place_mouth east [lindex $horizontal_channels 1] {m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast}
place_mouth east [lindex $horizontal_channels 0] {est_valid est_timing est_cfo est_metric est_tag}

# AXI4-Lite at the south mouth of the east channel, beside the register file
place_mouth south [lindex $vertical_channels 1] {
  axil_clk axil_rst_n irq
  s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
  s_axil_bresp s_axil_bvalid s_axil_bready
  s_axil_araddr s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
}

# core clock, reset and scan inputs at the north mouth of the west channel, scan outputs at the east one
place_mouth north [lindex $vertical_channels 0] {scan_in rst_n clk scan_en scan_mode}
place_mouth north [lindex $vertical_channels 1] {scan_out}
