# cells fixed before the first global placement: the SRAM address inverters, then the spare clusters
source $::env(FLOW_DIR)/address_inverters_place.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
