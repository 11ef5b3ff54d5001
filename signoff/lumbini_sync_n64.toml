include = ["signoff/lumbini_sync_n64.limits.toml", "signoff/lumbini_sync.common.toml"]
design = "designs/lumbini_sync_n64.json"

[vars]
build = "build/n64"

[files]
synth = "$build/synth/lumbini_sync_n64.v"
def = "$build/final/lumbini_sync_n64.def"
gds = "$build/final/lumbini_sync_n64.gds"

[[mode]]
name = "func"
sdc = ["constraints/lumbini_sync_func.sdc"]
vars = { CORE_CLOCK_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/lumbini_sync_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lumbini_sync_capture.sdc"]

# The chip's grid feeds both ends of every met5 strap of the derivative's own grid. The points are those that
# flow/power_sources.tcl prints from the floorplan database of the frozen outline (run r64).
[power]
# VDD: 62 straps
sources.VDD = [
  ["met5", 16.78, 11.90],
  ["met5", 2456.72, 11.90],
  ["met5", 16.78, 35.36],
  ["met5", 2456.98, 35.36],
  ["met5", 16.78, 62.56],
  ["met5", 2456.98, 62.56],
  ["met5", 16.78, 89.76],
  ["met5", 2456.98, 89.76],
  ["met5", 16.78, 116.96],
  ["met5", 2456.98, 116.96],
  ["met5", 16.78, 144.16],
  ["met5", 2456.98, 144.16],
  ["met5", 16.78, 171.36],
  ["met5", 2456.98, 171.36],
  ["met5", 16.78, 198.56],
  ["met5", 2456.98, 198.56],
  ["met5", 16.78, 225.76],
  ["met5", 2456.98, 225.76],
  ["met5", 16.78, 252.96],
  ["met5", 2456.98, 252.96],
  ["met5", 16.78, 280.16],
  ["met5", 2456.98, 280.16],
  ["met5", 16.78, 307.36],
  ["met5", 2456.98, 307.36],
  ["met5", 16.78, 334.56],
  ["met5", 2456.98, 334.56],
  ["met5", 16.78, 361.76],
  ["met5", 2456.98, 361.76],
  ["met5", 16.78, 388.96],
  ["met5", 2456.98, 388.96],
  ["met5", 16.78, 416.16],
  ["met5", 2456.98, 416.16],
  ["met5", 16.78, 443.36],
  ["met5", 2456.98, 443.36],
  ["met5", 16.78, 470.56],
  ["met5", 2456.98, 470.56],
  ["met5", 16.78, 497.76],
  ["met5", 2456.98, 497.76],
  ["met5", 16.78, 524.96],
  ["met5", 2456.98, 524.96],
  ["met5", 16.78, 552.16],
  ["met5", 2456.98, 552.16],
  ["met5", 16.78, 579.36],
  ["met5", 2456.98, 579.36],
  ["met5", 16.78, 606.56],
  ["met5", 2456.98, 606.56],
  ["met5", 16.78, 633.76],
  ["met5", 2456.98, 633.76],
  ["met5", 16.78, 660.96],
  ["met5", 2456.98, 660.96],
  ["met5", 16.78, 688.16],
  ["met5", 2456.98, 688.16],
  ["met5", 16.78, 715.36],
  ["met5", 2456.98, 715.36],
  ["met5", 16.78, 742.56],
  ["met5", 2456.98, 742.56],
  ["met5", 16.78, 769.76],
  ["met5", 2456.98, 769.76],
  ["met5", 16.78, 796.96],
  ["met5", 2456.98, 796.96],
  ["met5", 16.78, 824.16],
  ["met5", 2456.98, 824.16],
  ["met5", 16.78, 851.36],
  ["met5", 2456.98, 851.36],
  ["met5", 16.78, 878.56],
  ["met5", 2456.98, 878.56],
  ["met5", 16.78, 905.76],
  ["met5", 2456.98, 905.76],
  ["met5", 16.78, 932.96],
  ["met5", 2456.98, 932.96],
  ["met5", 16.78, 960.16],
  ["met5", 2456.98, 960.16],
  ["met5", 16.78, 987.36],
  ["met5", 2456.98, 987.36],
  ["met5", 16.78, 1014.56],
  ["met5", 2456.98, 1014.56],
  ["met5", 16.78, 1041.76],
  ["met5", 2456.98, 1041.76],
  ["met5", 16.78, 1068.96],
  ["met5", 2456.98, 1068.96],
  ["met5", 16.78, 1096.16],
  ["met5", 2456.98, 1096.16],
  ["met5", 16.78, 1123.36],
  ["met5", 2456.98, 1123.36],
  ["met5", 16.78, 1150.56],
  ["met5", 2456.98, 1150.56],
  ["met5", 16.78, 1177.76],
  ["met5", 2456.98, 1177.76],
  ["met5", 16.78, 1204.96],
  ["met5", 2456.98, 1204.96],
  ["met5", 16.78, 1232.16],
  ["met5", 2456.98, 1232.16],
  ["met5", 16.78, 1259.36],
  ["met5", 2456.98, 1259.36],
  ["met5", 16.78, 1286.56],
  ["met5", 2456.98, 1286.56],
  ["met5", 16.78, 1313.76],
  ["met5", 2456.98, 1313.76],
  ["met5", 16.78, 1340.96],
  ["met5", 2456.98, 1340.96],
  ["met5", 16.78, 1368.16],
  ["met5", 2456.98, 1368.16],
  ["met5", 16.78, 1395.36],
  ["met5", 2456.98, 1395.36],
  ["met5", 16.78, 1422.56],
  ["met5", 2456.98, 1422.56],
  ["met5", 16.78, 1449.76],
  ["met5", 2456.98, 1449.76],
  ["met5", 16.78, 1476.96],
  ["met5", 2456.98, 1476.96],
  ["met5", 16.78, 1504.16],
  ["met5", 2456.98, 1504.16],
  ["met5", 16.78, 1531.36],
  ["met5", 2456.98, 1531.36],
  ["met5", 16.78, 1558.56],
  ["met5", 2456.98, 1558.56],
  ["met5", 16.78, 1585.76],
  ["met5", 2456.98, 1585.76],
  ["met5", 16.78, 1612.96],
  ["met5", 2456.98, 1612.96],
  ["met5", 16.78, 1620.10],
  ["met5", 1995.60, 1620.10],
  ["met5", 1345.84, 1633.70],
  ["met5", 2456.98, 1633.70],
]
# VSS: 60 straps
sources.VSS = [
  ["met5", 16.78, 21.76],
  ["met5", 2456.64, 21.76],
  ["met5", 16.78, 48.96],
  ["met5", 2456.64, 48.96],
  ["met5", 16.78, 76.16],
  ["met5", 2456.64, 76.16],
  ["met5", 16.78, 103.36],
  ["met5", 2456.64, 103.36],
  ["met5", 16.78, 130.56],
  ["met5", 2456.64, 130.56],
  ["met5", 16.78, 157.76],
  ["met5", 2456.64, 157.76],
  ["met5", 16.78, 184.96],
  ["met5", 2456.64, 184.96],
  ["met5", 16.78, 212.16],
  ["met5", 2456.64, 212.16],
  ["met5", 16.78, 239.36],
  ["met5", 2456.64, 239.36],
  ["met5", 16.78, 266.56],
  ["met5", 2456.64, 266.56],
  ["met5", 16.78, 293.76],
  ["met5", 2456.64, 293.76],
  ["met5", 16.78, 320.96],
  ["met5", 2456.64, 320.96],
  ["met5", 16.78, 348.16],
  ["met5", 2456.64, 348.16],
  ["met5", 16.78, 375.36],
  ["met5", 2456.64, 375.36],
  ["met5", 16.78, 402.56],
  ["met5", 2456.64, 402.56],
  ["met5", 16.78, 429.76],
  ["met5", 2456.64, 429.76],
  ["met5", 16.78, 456.96],
  ["met5", 2456.64, 456.96],
  ["met5", 16.78, 484.16],
  ["met5", 2456.64, 484.16],
  ["met5", 16.78, 511.36],
  ["met5", 2456.64, 511.36],
  ["met5", 16.78, 538.56],
  ["met5", 2456.64, 538.56],
  ["met5", 16.78, 565.76],
  ["met5", 2456.64, 565.76],
  ["met5", 16.78, 592.96],
  ["met5", 2456.64, 592.96],
  ["met5", 16.78, 620.16],
  ["met5", 2456.64, 620.16],
  ["met5", 16.78, 647.36],
  ["met5", 2456.64, 647.36],
  ["met5", 16.78, 674.56],
  ["met5", 2456.64, 674.56],
  ["met5", 16.78, 701.76],
  ["met5", 2456.64, 701.76],
  ["met5", 16.78, 728.96],
  ["met5", 2456.64, 728.96],
  ["met5", 16.78, 756.16],
  ["met5", 2456.64, 756.16],
  ["met5", 16.78, 783.36],
  ["met5", 2456.64, 783.36],
  ["met5", 16.78, 810.56],
  ["met5", 2456.64, 810.56],
  ["met5", 16.78, 837.76],
  ["met5", 2456.64, 837.76],
  ["met5", 16.78, 864.96],
  ["met5", 2456.64, 864.96],
  ["met5", 16.78, 892.16],
  ["met5", 2456.64, 892.16],
  ["met5", 16.78, 919.36],
  ["met5", 2456.64, 919.36],
  ["met5", 16.78, 946.56],
  ["met5", 2456.64, 946.56],
  ["met5", 16.78, 973.76],
  ["met5", 2456.64, 973.76],
  ["met5", 16.78, 1000.96],
  ["met5", 2456.64, 1000.96],
  ["met5", 16.78, 1028.16],
  ["met5", 2456.64, 1028.16],
  ["met5", 16.78, 1055.36],
  ["met5", 2456.64, 1055.36],
  ["met5", 16.78, 1082.56],
  ["met5", 2456.64, 1082.56],
  ["met5", 16.78, 1109.76],
  ["met5", 2456.64, 1109.76],
  ["met5", 16.78, 1136.96],
  ["met5", 2456.64, 1136.96],
  ["met5", 16.78, 1164.16],
  ["met5", 2456.64, 1164.16],
  ["met5", 16.78, 1191.36],
  ["met5", 2456.64, 1191.36],
  ["met5", 16.78, 1218.56],
  ["met5", 2456.64, 1218.56],
  ["met5", 16.78, 1245.76],
  ["met5", 2456.64, 1245.76],
  ["met5", 16.78, 1272.96],
  ["met5", 2456.64, 1272.96],
  ["met5", 16.78, 1300.16],
  ["met5", 2456.64, 1300.16],
  ["met5", 16.78, 1327.36],
  ["met5", 2456.64, 1327.36],
  ["met5", 16.78, 1354.56],
  ["met5", 2456.64, 1354.56],
  ["met5", 16.78, 1381.76],
  ["met5", 2456.64, 1381.76],
  ["met5", 16.78, 1408.96],
  ["met5", 2456.64, 1408.96],
  ["met5", 16.78, 1436.16],
  ["met5", 2456.64, 1436.16],
  ["met5", 16.78, 1463.36],
  ["met5", 2456.64, 1463.36],
  ["met5", 16.78, 1490.56],
  ["met5", 2456.64, 1490.56],
  ["met5", 16.78, 1517.76],
  ["met5", 2456.64, 1517.76],
  ["met5", 16.78, 1544.96],
  ["met5", 2456.64, 1544.96],
  ["met5", 16.78, 1572.16],
  ["met5", 2456.64, 1572.16],
  ["met5", 16.78, 1599.36],
  ["met5", 2456.64, 1599.36],
  ["met5", 16.78, 1626.56],
  ["met5", 2456.64, 1626.56],
]
