include = "signoff/lumbini_sync.limits.toml"
design = "design.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/lumbini_sync.v"
def = "build/final/lumbini_sync.def"
gds = "build/final/lumbini_sync.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumbini_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lumbini_sync_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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

# scan ports in functional mode: the shift budgets of the test clock's chains
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
