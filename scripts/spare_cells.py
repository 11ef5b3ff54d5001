#!/usr/bin/env python3
"""Spare clusters of a placed or routed layout: the check of the specification's rules, and the ECO table.

check: every cluster holds the specification's mix, fixed, with every input on the cluster's tie net and no
output connected, and every logic cell (any cell but spares, taps, fill, decap, ties and macros) has a
cluster whose spares all lie within the distance (Manhattan, centre to centre).
table: every spare with its cell, cluster, place and tie net, as a reStructuredText document.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy

# the specification's mix (Spare cells), by name suffix
MIX = {
    "dff0": "sky130_fd_sc_hd__sdfrtp_1",
    "dff1": "sky130_fd_sc_hd__sdfrtp_1",
    "xor2": "sky130_fd_sc_hd__xor2_2",
    "mux2": "sky130_fd_sc_hd__mux2_2",
    "aoi21": "sky130_fd_sc_hd__a21oi_2",
    "oai21": "sky130_fd_sc_hd__o21ai_2",
    "and2": "sky130_fd_sc_hd__and2_2",
    "or2": "sky130_fd_sc_hd__or2_2",
    "nand2": "sky130_fd_sc_hd__nand2_2",
    "nor2": "sky130_fd_sc_hd__nor2_2",
    "buf4": "sky130_fd_sc_hd__buf_4",
    "buf2": "sky130_fd_sc_hd__buf_2",
    "inv4": "sky130_fd_sc_hd__inv_4",
    "inv2": "sky130_fd_sc_hd__inv_2",
}
TIE = ("tie", "sky130_fd_sc_hd__conb_1")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
NOT_LOGIC = re.compile(r"__(fill|decap|tapvpwrvgnd|conb)_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


class Unreadable(Exception):
    pass


def read_lef(paths):
    sizes, blocks, inputs = {}, set(), defaultdict(list)
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    inputs[master].append(pin)
                elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not sizes:
        raise Unreadable("no MACRO in the LEF files")
    return sizes, blocks, inputs


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, flags=re.S | re.M)
    if not match:
        raise Unreadable(f"no {section} section")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    scale = float(units.group(1))
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"^- (\S+) (\S+)\s*(.*)$", statement, flags=re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed component: {statement[:80]}")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise Unreadable(f"{path}: {name} is not placed")
        if master not in sizes:
            raise Unreadable(f"{path}: no LEF size of {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(2)) / scale
        y = int(place.group(3)) / scale
        cells[name] = (master, place.group(1), x, y, x + width / 2, y + height / 2, place.group(4))
    nets = {}
    pins_of = defaultdict(dict)
    for statement in statements(text, "NETS"):
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        match = re.match(r"^- (\S+)(.*)$", head, flags=re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed net: {statement[:80]}")
        net = unescape(match.group(1))
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[net] = [(unescape(inst), pin) for inst, pin in connections]
        for inst, pin in nets[net]:
            pins_of[inst][pin] = net
    return cells, nets, pins_of


def clusters_of(cells):
    clusters = defaultdict(dict)
    for name, cell in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = (name,) + cell
    return clusters


def check(args):
    sizes, blocks, inputs = read_lef(args.lef)
    cells, nets, pins_of = read_def(args.def_file, sizes)
    clusters = clusters_of(cells)
    failures = []
    # spares that an ECO has put to use, one instance per line (first field)
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip()}
        # other names are logic cells that the ECO left without function and tied off as spares are
        unknown = sorted(name for name in used if name not in cells)
        if unknown:
            failures.append(f"cells listed by the ECO not in the layout: {', '.join(unknown[:3])}")
    if not clusters:
        failures.append("no spare cluster in the layout")

    # content, placement status and connections
    spares = flops = 0
    for index, members in sorted(clusters.items()):
        expected = dict(MIX)
        expected[TIE[0]] = TIE[1]
        for suffix, master in expected.items():
            if suffix not in members:
                failures.append(f"cluster {index}: no {suffix} ({master})")
            elif members[suffix][1] != master:
                failures.append(f"cluster {index}: {members[suffix][0]} is {members[suffix][1]}, not {master}")
        for suffix in members:
            if suffix not in expected:
                failures.append(f"cluster {index}: unexpected spare {members[suffix][0]}")
        tie_net = pins_of.get(f"spare_{index:02d}_tie", {}).get("LO")
        if tie_net is None:
            failures.append(f"cluster {index}: the tie cell's LO drives no net")
        for suffix, (name, master, status, *_rest) in members.items():
            if status != "FIXED":
                failures.append(f"{name} is {status}, not FIXED")
            pins = pins_of.get(name, {})
            if name in used:
                if suffix == TIE[0]:
                    if pins.get("HI") is None:
                        failures.append(f"{name} is listed as used, but its HI drives no net")
                    continue
                if all(pins.get(pin) == tie_net for pin in inputs[master]):
                    failures.append(f"{name} is listed as used, but every input is on the tie net")
                continue
            for pin in inputs[master]:
                if pins.get(pin) != tie_net or tie_net is None:
                    failures.append(f"{name}/{pin} is on {pins.get(pin, 'no net')}, not the cluster's tie net")
            for pin in pins:
                if pin in OUTPUTS and not (suffix == TIE[0] and pin == "LO"):
                    failures.append(f"{name}/{pin} drives {pins[pin]}")
            if suffix != TIE[0]:
                spares += 1
            if master.startswith("sky130_fd_sc_hd__sdf"):
                flops += 1
        if tie_net is not None:
            members_names = {member[0] for member in members.values()}
            strangers = [f"{inst}/{pin}" for inst, pin in nets[tie_net]
                         if inst not in members_names and (inst not in used or SPARE_NAME.match(inst))]
            if strangers:
                failures.append(f"tie net {tie_net} reaches {', '.join(strangers[:3])}")

    # distance from every logic cell to the farthest spare of its best cluster
    bounds = []
    for index, members in clusters.items():
        spare_points = [(cell[5], cell[6]) for suffix, cell in members.items() if suffix != TIE[0]]
        if not spare_points:
            continue
        u = [x + y for x, y in spare_points]
        v = [x - y for x, y in spare_points]
        bounds.append((index, min(u), max(u), min(v), max(v)))
    logic = 0
    worst = (0.0, None, None)
    beyond = 0
    for name, (master, _status, _x, _y, cx, cy, _orient) in cells.items():
        if SPARE_NAME.match(name) or NOT_LOGIC.search(master) or master in blocks:
            continue
        logic += 1
        if not bounds:
            continue
        u, v = cx + cy, cx - cy
        distance, index = min((max(u - a, b - u, v - c, d - v), index) for index, a, b, c, d in bounds)
        if distance > worst[0]:
            worst = (distance, name, index)
        if distance > args.distance:
            beyond += 1
    if bounds and beyond:
        failures.append(f"{beyond} logic cells have no cluster within {args.distance:g} um, the farthest "
                        f"{worst[1]} at {worst[0]:.1f} um")
    if flops < args.min_flops:
        failures.append(f"{flops} spare flip-flops, fewer than {args.min_flops}")

    if not logic:
        failures.append("no logic cell in the layout")
    share = 100.0 * spares / logic if logic else 0.0
    print(f"spare cells: {len(clusters)} clusters, {spares} spares ({flops} flip-flops) and {len(clusters)} ties; "
          f"{share:.2f}% of the layout's {logic} logic cells")
    if worst[1] is not None:
        print(f"spare distance: {logic} logic cells, farthest {worst[1]} at {worst[0]:.1f} um from all of "
              f"cluster {worst[2]}'s spares, limit {args.distance:g} um")
    if used:
        cover_left(clusters, cells, blocks, used)
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    return 1 if failures else 0


def cover_left(clusters, cells, blocks, used):
    """The spares an ECO used, by type and cluster, and for each type the logic cell farthest from a free one."""
    by_type = defaultdict(list)
    for index, members in sorted(clusters.items()):
        for suffix, cell in members.items():
            if suffix != TIE[0]:
                by_type[suffix].append((cell[0], index, cell[5], cell[6]))
    logic = [(cell[4], cell[5]) for name, cell in cells.items()
             if not SPARE_NAME.match(name) and not NOT_LOGIC.search(cell[0]) and cell[0] not in blocks]
    tied = sorted(name for name in used if not SPARE_NAME.match(name))
    ties = sorted(name for name in used if name.endswith("_" + TIE[0]))
    print(f"spares used: {len(used) - len(tied) - len(ties)}; ties whose HI is used: {len(ties)} {' '.join(ties)}; "
          f"logic cells tied off: {len(tied)} {' '.join(tied)}")
    for suffix in sorted(by_type):
        taken = sorted((index, name) for name, index, _x, _y in by_type[suffix] if name in used)
        free = [(x, y) for name, _index, x, y in by_type[suffix] if name not in used]
        farthest = float("inf")
        if free:
            points = numpy.array(free)
            farthest = max(float(numpy.min(numpy.abs(points[:, 0] - cx) + numpy.abs(points[:, 1] - cy)))
                           for cx, cy in logic)
        clusters_taken = " ".join(str(index) for index, _name in taken) or "-"
        print(f"spare type {suffix:6s} used {len(taken):2d} (clusters {clusters_taken}), free {len(free):2d}, "
              f"farthest logic cell {farthest:.1f} um from a free one")


def table(args):
    sizes, _blocks, _inputs = read_lef(args.lef)
    cells, _nets, pins_of = read_def(args.def_file, sizes)
    clusters = clusters_of(cells)
    if not clusters:
        raise Unreadable(f"{args.def_file}: no spare cluster")
    lines = [
        args.title,
        "=" * len(args.title),
        "",
        f"Generated by ``scripts/spare_cells.py table`` from the final layout of run {args.run}. Places are the",
        "lower-left corners of the cells in micrometres, and every input of a cluster is on its tie net.",
        "",
        ".. csv-table::",
        "   :header: instance, cell, cluster, x, y, orientation, tie net",
        "   :widths: 22, 28, 8, 10, 10, 10, 16",
        "",
    ]
    for index, members in sorted(clusters.items()):
        tie_net = pins_of.get(f"spare_{index:02d}_tie", {}).get("LO", "")
        for suffix in list(MIX) + [TIE[0]]:
            if suffix not in members:
                raise Unreadable(f"cluster {index} has no {suffix}")
            name, master, _status, x, y, _cx, _cy, orient = members[suffix]
            lines.append(f"   {name}, {master}, {index}, {x:.2f}, {y:.2f}, {orient}, {tie_net}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare table: {sum(len(members) for members in clusters.values())} cells of {len(clusters)} "
          f"clusters written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "table"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", action="append", required=True)
        if name == "check":
            command.add_argument("--distance", type=float, default=200.0)
            command.add_argument("--min-flops", type=int, default=64)
            command.add_argument("--used")
        else:
            command.add_argument("--run", required=True)
            command.add_argument("--out", required=True)
            command.add_argument("--title", default="Spare cells")
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else table(args)
    except (OSError, Unreadable) as error:
        print(f"FAIL spare cells: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
