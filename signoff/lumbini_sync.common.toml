# Settings that the configurations of both designs share; nothing here follows an outline. Paths follow the
# including file's build.

# axil_clk is clk divided by two outside the block, with aligned rising edges, so paths between the two are
# timed as synchronous paths
related_clocks = [["clk", "axil_clk"]]

# The layout is made with run-time copies of the SRAM LEFs that give every input a gate area, so that
# antenna repair protects the macros' pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Shift and capture hold both resets released, and a reset pattern pulses them with the clocks stopped, so the
# test modes have no reset crossing and need no entry of their own.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is asserted and released through its own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock and reset pins, driven like the other inputs
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

# scan ports in functional mode: the chip holds scan_in and leaves scan_out unread, and its side takes at most
# 2.0 ns (integration notes, Scan)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20


# AXI4-Lite inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "transfers are 32-bit on word addresses, and the interface ignores address bits [1:0]"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[3]"]
reason = "no register has a writable bit in byte 3, and table writes take the whole word whatever the strobes"
