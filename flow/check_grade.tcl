# Reads the functional constraints, and with them the long-life grade script, in one session on a layout
# database, with the cell Liberty and, unless SRAM_VIEWS is 0, the SRAM Liberty loaded first. Prints the
# script's error, or that the constraints were read; make check-grade runs it once for each case.
read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {$::env(SRAM_VIEWS) ne "0"} {
  foreach lib [glob $::env(VIEWS_DIR)/*.lib] {
    read_liberty $lib
  }
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/lumbini_sync_func.sdc} message]} {
  puts "constraints stopped: $message"
} else {
  puts "constraints read"
}
