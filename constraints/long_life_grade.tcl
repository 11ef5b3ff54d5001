# 5% on-chip variation on cells and nets, and a 5% aging derate on top of it for late cell delays. Aging only
# slows the cells, so early delays take the variation alone.
set_timing_derate -cell_delay -late [expr {1.05 * 1.05}]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# The SRAMs have a typical view only, so they take 10% of variation, and the aging on top of it for late delays.
# The derate needs their timing views: a session that reads these constraints before them stops here, since
# its SRAM timing would otherwise lack the derate.
set sram_cells {}
set missing_views {}
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells] == 0} {
    lappend missing_views $sram
  }
  lappend sram_cells {*}$cells
}
if {[llength $missing_views] > 0} {
  error "long-life grade: no timing view of [join $missing_views {, }] is loaded, so the SRAM derate cannot be\
    set; read their Liberty files before these constraints"
}
set_timing_derate -cell_delay -late [expr {1.10 * 1.05}] $sram_cells
set_timing_derate -cell_delay -early 0.90 $sram_cells

# The grade limits transitions to 0.75 ns on data nets and 0.5 ns on clock nets, below the cell library's own
# limits.
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# clock trunks on met3 and met4 at twice the minimum width and spacing
# The layout flow sets APPLY_CLOCK_TRUNK_RULE to 1, because the rule needs the built tree and the router's
# commands; 0 or no such variable leaves the rule out, and any other value stops here.
set apply_trunk_rule 0
if {[info exists ::env(APPLY_CLOCK_TRUNK_RULE)]} {
  set apply_trunk_rule [string trim $::env(APPLY_CLOCK_TRUNK_RULE)]
  if {$apply_trunk_rule ni {0 1}} {
    error "long-life grade: APPLY_CLOCK_TRUNK_RULE is '$::env(APPLY_CLOCK_TRUNK_RULE)', it takes 0 or 1"
  }
}
if {$apply_trunk_rule && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set_routing_layers -clock met3-met4

  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
  }

  # The walk passes only through cells that carry the clock on: buffers, inverters, delay cells and clock
  # gates, entered at their clock input. Any other load ends the tree, and a net with such a load is a leaf.
  set passing {^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv|sdlclkp|dlclkp)_[0-9]+$}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_ports -quiet [get_property $clock sources]] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  set seen {}
  set trunks 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # an antenna diode on a trunk net takes no clock on and makes no leaf
      if {[regexp {__diode_[0-9]+$} [[$inst getMaster] getName]]} continue
      if {![regexp $passing [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ni {A CLK}} {
        set leaf 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
    }
    lappend nets {*}$next
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
  puts "clock trunk rule on $trunks nets"
}
