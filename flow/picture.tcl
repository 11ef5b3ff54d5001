# layout picture of a DEF, for the documents
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(DEF)

# the viewer draws only inside its own event loop, so the drawing commands run through gui::show
gui::show "source $::env(FLOW_DIR)/picture_draw.tcl" false