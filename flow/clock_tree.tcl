# The tree builder starts at each clock pin. clk enters at the north mouth of the west channel, and the
# builder buffers the wire from the pin to the tree's centre, from where its branches follow the channels to
# the leaf clusters. The trunk rule of the long-life grade is assigned once the tree stands (post_cts.tcl),
# so the builder adds no rule of its own. A trunk of the project's own buffers down the west channel ahead
# of the builder did not serve: with the trunk's end and the gated nets as the only roots (-clk_nets), the
# builder delayed the ungated registers to 7 ns to meet the gated ones, and without that list it moved the
# trunk's buffers and the tree reached 4.5 ns, against 3.5 ns from the pin (run r08). A whole tree of the
# project's own, built level by level from the sinks up, reached the same mean with three times the spread
# (run r13).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock buffers of the library, found by function and drive
set clock_buffers {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__clkbuf_*] {
  set name [get_name $cell]
  if {[regexp {_(4|8|16)$} $name] && $name ni $clock_buffers} { lappend clock_buffers $name }
}
set root_buffer [lindex [lsort -dictionary $clock_buffers] end]

# Sink slew is aimed well below the grade's 0.5 ns, because the clock pins must also stay within 150 ps at
# the typical corner.
set ::env(CTS_ARGS) [list -buf_list $clock_buffers -root_buf $root_buffer -apply_ndr none \
  -max_slew $::env(CTS_MAX_SLEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) -max_skew $::env(CTS_MAX_SKEW)]
puts "clock tree: [join $::env(CTS_ARGS)]"
