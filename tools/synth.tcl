# gatesyn tools/synth.tcl OUT_DIR TOP PARAMETER RTL_FILES..., PARAMETER as FFT_LEN=32, or - for none
lassign $argv out_dir top parameter
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set run_views $::env(SRAM_VIEWS)

set_thread_count $::env(NUM_CORES)

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $run_views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $run_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef -library $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $run_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef -library $run_views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# cells the layout may not take
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*}

# registers stay as written, each with its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set parameters {}
if {$parameter ne "-"} { set parameters [list -parameter $parameter] }
read_rtl -top $top {*}$parameters {*}$rtl_files
link_design $top

# clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" *]

read_sdc -read_dir /opt/signoff constraints/lumbini_sync_func.sdc
# inner stages guide the equivalence check and leave the netlist as it is
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} { set stages [list -stages $::env(SYNTH_STAGES)] }
synthesize -effort medium {*}$stages
report_design_area
report_cell_usage
report_checks -path_count 5
write_verilog -noattr $out_dir/$top.v
