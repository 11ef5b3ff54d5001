"""Holds a block's GDS to its DEF: every macro that the DEF places is in the GDS with its full layout.
Usage: check_gds_macros.py GDS DEF MACRO.lef..."""
import re
import sys

import klayout.db as db

gds, def_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

sizes = {}
for path in lefs:
    text = open(path).read()
    for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
        sizes[name] = (float(width), float(height))
if not sizes:
    sys.exit(f"GDS FAIL: no macro size in {lefs}")

placed = {name: 0 for name in sizes}
in_components = False
for line in open(def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[2] in placed:
            placed[words[2]] += 1

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
failed = 0
if len(tops) != 1:
    print(f"GDS FAIL: {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
for name, count in sorted(placed.items()):
    cell = layout.cell(name)
    if cell is None or cell.is_ghost_cell():
        print(f"{name}: not in the GDS")
        failed += 1
        continue
    box = cell.dbbox()
    found = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    size = None if box.empty() else (round(box.width(), 3), round(box.height(), 3))
    drawn = "empty" if size is None else f"{size[0]} x {size[1]} um"
    print(f"{name}: {found} placed in {top.name} ({count} in the DEF), layout {drawn} "
          f"(LEF {sizes[name][0]} x {sizes[name][1]} um)")
    if found != count or size != sizes[name]:
        failed += 1
print("GDS FAIL" if failed else "GDS PASS")
sys.exit(1 if failed else 0)
