# Feed points of the base's layout, which both speed grades sign off: the chip's grid feeds both ends of every
# met5 strap, on the west and east edges of the core. The points are those that flow/power_sources.tcl prints
# from the floorplan database.
[power]
# VDD: 58 straps
sources.VDD = [
  ["met5", 16.78, 11.90],
  ["met5", 2348.42, 11.90],
  ["met5", 16.78, 35.36],
  ["met5", 2353.60, 35.36],
  ["met5", 16.78, 62.56],
  ["met5", 2353.60, 62.56],
  ["met5", 16.78, 89.76],
  ["met5", 2353.60, 89.76],
  ["met5", 16.78, 116.96],
  ["met5", 2353.60, 116.96],
  ["met5", 16.78, 144.16],
  ["met5", 2353.60, 144.16],
  ["met5", 16.78, 171.36],
  ["met5", 2353.60, 171.36],
  ["met5", 16.78, 198.56],
  ["met5", 2353.60, 198.56],
  ["met5", 16.78, 225.76],
  ["met5", 2353.60, 225.76],
  ["met5", 16.78, 252.96],
  ["met5", 2353.60, 252.96],
  ["met5", 16.78, 280.16],
  ["met5", 2353.60, 280.16],
  ["met5", 16.78, 307.36],
  ["met5", 2353.60, 307.36],
  ["met5", 16.78, 334.56],
  ["met5", 2353.60, 334.56],
  ["met5", 16.78, 361.76],
  ["met5", 2353.60, 361.76],
  ["met5", 16.78, 388.96],
  ["met5", 2353.60, 388.96],
  ["met5", 16.78, 416.16],
  ["met5", 2353.60, 416.16],
  ["met5", 16.78, 443.36],
  ["met5", 2353.60, 443.36],
  ["met5", 16.78, 470.56],
  ["met5", 2353.60, 470.56],
  ["met5", 16.78, 497.76],
  ["met5", 2353.60, 497.76],
  ["met5", 16.78, 524.96],
  ["met5", 2353.60, 524.96],
  ["met5", 16.78, 552.16],
  ["met5", 2353.60, 552.16],
  ["met5", 16.78, 579.36],
  ["met5", 2353.60, 579.36],
  ["met5", 16.78, 606.56],
  ["met5", 2353.60, 606.56],
  ["met5", 16.78, 633.76],
  ["met5", 2353.60, 633.76],
  ["met5", 16.78, 660.96],
  ["met5", 2353.60, 660.96],
  ["met5", 16.78, 688.16],
  ["met5", 2353.60, 688.16],
  ["met5", 16.78, 715.36],
  ["met5", 2353.60, 715.36],
  ["met5", 16.78, 742.56],
  ["met5", 2353.60, 742.56],
  ["met5", 16.78, 769.76],
  ["met5", 2353.60, 769.76],
  ["met5", 16.78, 796.96],
  ["met5", 2353.60, 796.96],
  ["met5", 16.78, 824.16],
  ["met5", 2353.60, 824.16],
  ["met5", 16.78, 851.36],
  ["met5", 2353.60, 851.36],
  ["met5", 16.78, 878.56],
  ["met5", 2353.60, 878.56],
  ["met5", 16.78, 905.76],
  ["met5", 2353.60, 905.76],
  ["met5", 16.78, 932.96],
  ["met5", 2353.60, 932.96],
  ["met5", 16.78, 960.16],
  ["met5", 2353.60, 960.16],
  ["met5", 16.78, 987.36],
  ["met5", 2353.60, 987.36],
  ["met5", 16.78, 1014.56],
  ["met5", 2353.60, 1014.56],
  ["met5", 16.78, 1041.76],
  ["met5", 2353.60, 1041.76],
  ["met5", 16.78, 1068.96],
  ["met5", 2353.60, 1068.96],
  ["met5", 16.78, 1096.16],
  ["met5", 2353.60, 1096.16],
  ["met5", 16.78, 1123.36],
  ["met5", 2353.60, 1123.36],
  ["met5", 16.78, 1150.56],
  ["met5", 2353.60, 1150.56],
  ["met5", 16.78, 1177.76],
  ["met5", 2353.60, 1177.76],
  ["met5", 16.78, 1204.96],
  ["met5", 2353.60, 1204.96],
  ["met5", 16.78, 1232.16],
  ["met5", 2353.60, 1232.16],
  ["met5", 16.78, 1259.36],
  ["met5", 2353.60, 1259.36],
  ["met5", 16.78, 1286.56],
  ["met5", 2353.60, 1286.56],
  ["met5", 16.78, 1313.76],
  ["met5", 2353.60, 1313.76],
  ["met5", 16.78, 1340.96],
  ["met5", 2353.60, 1340.96],
  ["met5", 16.78, 1368.16],
  ["met5", 2353.60, 1368.16],
  ["met5", 16.78, 1395.36],
  ["met5", 2353.60, 1395.36],
  ["met5", 16.78, 1422.56],
  ["met5", 2353.60, 1422.56],
  ["met5", 16.78, 1449.76],
  ["met5", 2353.60, 1449.76],
  ["met5", 16.78, 1476.96],
  ["met5", 2353.60, 1476.96],
  ["met5", 16.78, 1504.16],
  ["met5", 2353.60, 1504.16],
  ["met5", 16.78, 1531.36],
  ["met5", 2353.60, 1531.36],
  ["met5", 16.78, 1558.56],
  ["met5", 2353.60, 1558.56],
]
# VSS: 58 straps
sources.VSS = [
  ["met5", 16.78, 21.76],
  ["met5", 2353.60, 21.76],
  ["met5", 16.78, 48.96],
  ["met5", 2353.60, 48.96],
  ["met5", 16.78, 76.16],
  ["met5", 2353.60, 76.16],
  ["met5", 16.78, 103.36],
  ["met5", 2353.60, 103.36],
  ["met5", 16.78, 130.56],
  ["met5", 2353.60, 130.56],
  ["met5", 16.78, 157.76],
  ["met5", 2353.60, 157.76],
  ["met5", 16.78, 184.96],
  ["met5", 2353.60, 184.96],
  ["met5", 16.78, 212.16],
  ["met5", 2353.60, 212.16],
  ["met5", 16.78, 239.36],
  ["met5", 2353.60, 239.36],
  ["met5", 16.78, 266.56],
  ["met5", 2353.60, 266.56],
  ["met5", 16.78, 293.76],
  ["met5", 2353.60, 293.76],
  ["met5", 16.78, 320.96],
  ["met5", 2353.60, 320.96],
  ["met5", 16.78, 348.16],
  ["met5", 2353.60, 348.16],
  ["met5", 16.78, 375.36],
  ["met5", 2353.60, 375.36],
  ["met5", 16.78, 402.56],
  ["met5", 2353.60, 402.56],
  ["met5", 16.78, 429.76],
  ["met5", 2353.60, 429.76],
  ["met5", 16.78, 456.96],
  ["met5", 2353.60, 456.96],
  ["met5", 16.78, 484.16],
  ["met5", 2353.60, 484.16],
  ["met5", 16.78, 511.36],
  ["met5", 2353.60, 511.36],
  ["met5", 16.78, 538.56],
  ["met5", 2353.60, 538.56],
  ["met5", 16.78, 565.76],
  ["met5", 2353.60, 565.76],
  ["met5", 16.78, 592.96],
  ["met5", 2353.60, 592.96],
  ["met5", 16.78, 620.16],
  ["met5", 2353.60, 620.16],
  ["met5", 16.78, 647.36],
  ["met5", 2353.60, 647.36],
  ["met5", 16.78, 674.56],
  ["met5", 2353.60, 674.56],
  ["met5", 16.78, 701.76],
  ["met5", 2353.60, 701.76],
  ["met5", 16.78, 728.96],
  ["met5", 2353.60, 728.96],
  ["met5", 16.78, 756.16],
  ["met5", 2353.60, 756.16],
  ["met5", 16.78, 783.36],
  ["met5", 2353.60, 783.36],
  ["met5", 16.78, 810.56],
  ["met5", 2353.60, 810.56],
  ["met5", 16.78, 837.76],
  ["met5", 2353.60, 837.76],
  ["met5", 16.78, 864.96],
  ["met5", 2353.60, 864.96],
  ["met5", 16.78, 892.16],
  ["met5", 2353.60, 892.16],
  ["met5", 16.78, 919.36],
  ["met5", 2353.60, 919.36],
  ["met5", 16.78, 946.56],
  ["met5", 2353.60, 946.56],
  ["met5", 16.78, 973.76],
  ["met5", 2353.60, 973.76],
  ["met5", 16.78, 1000.96],
  ["met5", 2353.60, 1000.96],
  ["met5", 16.78, 1028.16],
  ["met5", 2353.60, 1028.16],
  ["met5", 16.78, 1055.36],
  ["met5", 2353.60, 1055.36],
  ["met5", 16.78, 1082.56],
  ["met5", 2353.60, 1082.56],
  ["met5", 16.78, 1109.76],
  ["met5", 2353.60, 1109.76],
  ["met5", 16.78, 1136.96],
  ["met5", 2353.60, 1136.96],
  ["met5", 16.78, 1164.16],
  ["met5", 2353.60, 1164.16],
  ["met5", 16.78, 1191.36],
  ["met5", 2353.60, 1191.36],
  ["met5", 16.78, 1218.56],
  ["met5", 2353.60, 1218.56],
  ["met5", 16.78, 1245.76],
  ["met5", 2353.60, 1245.76],
  ["met5", 16.78, 1272.96],
  ["met5", 2353.60, 1272.96],
  ["met5", 16.78, 1300.16],
  ["met5", 2353.60, 1300.16],
  ["met5", 16.78, 1327.36],
  ["met5", 2353.60, 1327.36],
  ["met5", 16.78, 1354.56],
  ["met5", 2353.60, 1354.56],
  ["met5", 16.78, 1381.76],
  ["met5", 2353.60, 1381.76],
  ["met5", 16.78, 1408.96],
  ["met5", 2353.60, 1408.96],
  ["met5", 16.78, 1436.16],
  ["met5", 2353.60, 1436.16],
  ["met5", 16.78, 1463.36],
  ["met5", 2353.60, 1463.36],
  ["met5", 16.78, 1490.56],
  ["met5", 2353.60, 1490.56],
  ["met5", 16.78, 1517.76],
  ["met5", 2353.60, 1517.76],
  ["met5", 16.78, 1544.96],
  ["met5", 2353.60, 1544.96],
  ["met5", 29.55, 1552.10],
  ["met5", 2353.60, 1552.10],
]
