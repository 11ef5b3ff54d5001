"""Run-time copy of the standard cells' LEF with each cell's own contacts as obstructions.

Some cells of the library have an mcon in their layout that their LEF leaves out, on an li1 port of a pin
that also has a met1 port (SET_B of sdfstp, RESET_B of sdfrtp and dfrtp). A router's contact to that li1
port then overlaps the cell's own, and the two merge into one cut longer than ct.1_b allows. With the
contacts listed as mcon obstructions, the router keeps its own cuts clear of them.

usage: python cell_contacts.py CELLS.gds CELLS.lef OUT.lef
"""

import re
import sys

import klayout.db as db

MCON = (67, 44)


def lef_contacts(body):
    """mcon rectangles of one macro in the LEF, in database units of 1 nm"""
    found = set()
    layer = None
    for line in body.split("\n"):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if match and layer == "mcon":
            found.add(tuple(round(float(value) * 1000) for value in match.groups()))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, lef, out = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    if layout.dbu != 0.001:
        sys.exit(f"{gds}: database unit {layout.dbu}, expected 0.001 um")
    mcon = layout.find_layer(*MCON)
    if mcon is None:
        sys.exit(f"{gds}: no mcon layer {MCON}")
    text = open(lef).read()

    added = {}

    def patch(match):
        name, body = match.group(1), match.group(2)
        cell = layout.cell(name)
        if cell is None:
            return match.group(0)
        drawn = set()
        for shape in cell.begin_shapes_rec(mcon):
            box = shape.shape().bbox().transformed(shape.trans())
            drawn.add((box.left, box.bottom, box.right, box.top))
        missing = sorted(drawn - lef_contacts(body))
        if not missing:
            return match.group(0)
        rects = "".join(f"      RECT {x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f} ;\n"
                        for x0, y0, x1, y1 in missing)
        added[name] = len(missing)
        if "\n  OBS\n" in body:
            body = body.replace("\n  OBS\n", f"\n  OBS\n    LAYER mcon ;\n{rects}", 1)
        else:
            body += f"  OBS\n    LAYER mcon ;\n{rects}  END\n"
        return f"MACRO {name}\n{body}END {name}"

    patched = re.sub(r"^MACRO (\S+)\n(.*?)^END \1", patch, text, flags=re.M | re.S)
    with open(out, "w") as handle:
        handle.write(patched)
    print(f"cell contacts: {sum(added.values())} mcon obstructions added to {len(added)} cells")
    if not added:
        sys.exit("cell contacts: none added, which the library's known cells contradict")


if __name__ == "__main__":
    main()
