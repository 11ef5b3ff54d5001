#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of a routed layout, fitted to an extraction of it.

Reads the routed DEF (each net's segments by layer, and its vias by cut layer) and a SPEF of the same layout
(each net's total capacitance and the sum of its resistors), and fits, by least squares over the nets,

    C(net) = sum over layers of c_layer * length_layer + c_via * vias
    R(net) = sum over layers of r_layer * length_layer + sum over cut layers of r_cut * cuts_cut

separately for the nets on the default rule, for clock nets on the default rule and for nets on a
non-default rule (the clock trunk). The result is printed as a table beside the values that the layout
flow's RC file sets, and, with --tcl, written as set_layer_rc lines for the flow.
"""

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
CUT_NAMES = ["mcon", "via", "via2", "via3", "via4"]
# the clock trees' own cells: buffers and delay stages that the tree step names, and the clock gates
CLOCK_DRIVERS = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkdlybuf4s50|s?dlclkp)_")
CLOCK_CELLS = re.compile(r"^((clk|axil_clk)_(tree|root|delay)|.*u_gate\.u_gate$)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """per net: length (um) on each layer, cuts on each cut layer, rule, and whether a clock cell drives it"""
    masters = {}
    nets = {}
    section = None
    units = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "components":
                fields = body.split()
                if fields and fields[0] == "-":
                    masters[unescape(fields[1])] = fields[2]
            else:
                parse_net(body, masters, nets, units)
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")
    if not nets:
        sys.exit(f"{path}: no routed nets")
    return nets


def parse_net(body, masters, nets, units):
    head, _, routing = body.partition("+ ROUTED")
    fields = head.split()
    if not fields or fields[0] != "-":
        return
    name = unescape(fields[1])
    rule = "default"
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    if match:
        rule = match.group(1)
    clock = False
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        master = masters.get(unescape(instance), "")
        if CLOCK_DRIVERS.search(master) and pin in ("X", "GCLK") and CLOCK_CELLS.match(unescape(instance)):
            clock = True
        if instance == "PIN" and pin in ("clk", "axil_clk"):
            clock = True
    if not routing:
        return
    routing = re.split(r"\+ (?!ROUTED)", routing)[0]
    lengths = collections.Counter()
    cuts = collections.Counter()
    for piece in routing.split(" NEW "):
        tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z][\w.]*)", piece)
        if not tokens:
            continue
        layer = tokens[0][2]
        if layer not in LAYERS:
            raise ValueError(f"net {name}: layer {layer}")
        points = []
        last = None
        for x, y, word in tokens[1:]:
            if not word:
                px = last[0] if x == "*" else float(x)
                py = last[1] if y == "*" else float(y)
                last = (px, py)
                points.append(last)
            elif word[:4] in CUTS:
                cuts[CUTS[word[:4]]] += 1
            elif word in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                break
            else:
                raise ValueError(f"net {name}: via {word}")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    nets[name] = {"lengths": lengths, "cuts": cuts, "rule": rule, "clock": clock}


def read_spef(path):
    """per net: total capacitance (pF) and the sum of its resistors (ohm)"""
    names = {}
    nets = {}
    section = None
    current = None
    c_unit = r_unit = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("*C_UNIT"):
                value, unit = text.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif text.startswith("*R_UNIT"):
                value, unit = text.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif text == "*NAME_MAP":
                section = "names"
            elif text.startswith("*D_NET"):
                _, key, total = text.split()[:3]
                current = names.get(key, key)
                nets[current] = {"cap": float(total) * c_unit, "res": 0.0}
                section = None
            elif text == "*RES":
                section = "res"
            elif text in ("*CAP", "*CONN"):
                section = None
            elif text == "*END":
                section = None
                current = None
            elif section == "names" and text.startswith("*"):
                fields = text.split(None, 1)
                if len(fields) == 1:
                    section = None
                else:
                    names[fields[0]] = unescape(fields[1])
            elif section == "res" and current is not None:
                nets[current]["res"] += float(text.split()[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def read_flow_rc(path):
    layers = {}
    cuts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+(?:-corner\s+\S+\s+)?-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"\s*set_layer_rc\s+(?:-corner\s+\S+\s+)?-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                cuts[match.group(1)] = float(match.group(2))
    return layers, cuts


def fit(rows, layers, cut_names, key):
    """least squares with nonnegative coefficients kept by dropping columns that come out negative"""
    columns = [f"L:{layer}" for layer in layers] + [f"V:{cut}" for cut in cut_names]
    matrix = numpy.array([[row["lengths"][layer] for layer in layers] +
                          [row["cuts"][cut] for cut in cut_names] for row in rows], dtype=float)
    target = numpy.array([row[key] for row in rows], dtype=float)
    active = [index for index in range(len(columns)) if matrix[:, index].sum() > 0]
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        negative = [active[i] for i, value in enumerate(solution) if value < 0]
        if not negative:
            break
        active = [index for index in active if index not in negative]
    values = dict.fromkeys(columns, None)
    for index, value in zip(active, solution):
        values[columns[index]] = value
    predicted = matrix[:, active] @ solution
    residual = float(numpy.sqrt(numpy.mean((predicted - target) ** 2)))
    total = float(target.sum())
    return values, residual, total, float(predicted.sum())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--rc", help="the layout flow's RC file (set_layer_rc lines), for the comparison")
    parser.add_argument("--tcl", help="write the default-rule fit as set_layer_rc and set_wire_rc lines to this file")
    parser.add_argument("--label", help="the layout's name in the written file's header")
    parser.add_argument("--corner", help="write the lines for this corner of the layout flow (-corner)")
    parser.add_argument("--append", action="store_true", help="add to the file given by --tcl")
    args = parser.parse_args()

    routed = read_def(args.def_file)
    extracted = read_spef(args.spef_file)
    groups = {"signal": [], "clock": [], "trunk": []}
    missing = 0
    for name, net in routed.items():
        if name not in extracted:
            missing += 1
            continue
        if sum(net["lengths"].values()) == 0:
            continue
        row = dict(net, **extracted[name])
        if net["rule"] != "default":
            groups["trunk"].append(row)
        elif net["clock"]:
            groups["clock"].append(row)
        else:
            groups["signal"].append(row)
    if missing > len(routed) // 100:
        sys.exit(f"{missing} of {len(routed)} routed nets are not in the extraction")
    flow_layers, flow_cuts = read_flow_rc(args.rc) if args.rc else ({}, {})

    results = {}
    for group, rows in groups.items():
        if len(rows) < 20:
            sys.exit(f"only {len(rows)} nets in group {group}")
        cap = fit(rows, LAYERS, [], "cap")
        res = fit(rows, LAYERS, CUT_NAMES, "res")
        results[group] = (cap, res)
        length = collections.Counter()
        for row in rows:
            length.update(row["lengths"])
        print(f"{group}: {len(rows)} nets, {sum(length.values()) / 1e3:.1f} mm routed "
              f"({', '.join(f'{layer} {length[layer] / 1e3:.1f}' for layer in LAYERS if length[layer])}); "
              f"capacitance rms error {cap[1] * 1e3:.2f} fF, resistance rms error {res[1]:.1f} ohm")
    print()
    print(f"{'layer':8} {'flow C fF/um':>13} {'flow R ohm/um':>14} " +
          " ".join(f"{group + ' C':>10} {group + ' R':>10}" for group in groups))
    for layer in LAYERS:
        flow = flow_layers.get(layer)
        line = f"{layer:8} {flow[0] * 1e3 if flow else float('nan'):13.4f} {flow[1] * 1e3 if flow else float('nan'):14.4f} "
        for group in groups:
            cap, res = results[group]
            c = cap[0][f"L:{layer}"]
            r = res[0][f"L:{layer}"]
            line += f" {c * 1e3 if c is not None else float('nan'):10.4f} {r if r is not None else float('nan'):10.4f}"
        print(line)
    for cut in CUT_NAMES:
        flow = flow_cuts.get(cut)
        line = f"{cut:8} {'':13} {flow * 1e3 if flow else float('nan'):14.4f} "
        for group in groups:
            r = results[group][1][0][f"V:{cut}"]
            line += f" {'':10} {r if r is not None else float('nan'):10.4f}"
        print(line)
    print("(C in fF/um, R in ohm/um of route, cut rows in ohm per via; nan: no such routing in the group or a "
          "coefficient that fitted below zero)")

    # one resistance and capacitance per micrometre for the estimates before routing: each group's fitted
    # layer values, weighted by the length that the group routes on each layer
    def weighted(names):
        length = c_sum = r_sum = 0.0
        for group in names:
            cap, res = results[group]
            for row in groups[group]:
                for layer, value in row["lengths"].items():
                    c = cap[0][f"L:{layer}"]
                    r = res[0][f"L:{layer}"]
                    if c is None or r is None:
                        continue
                    length += value
                    c_sum += c * value
                    r_sum += r * value
        return r_sum / length, c_sum / length
    wire = {"signal": weighted(["signal"]), "clock": weighted(["clock", "trunk"])}
    print()
    for kind, (r, c) in wire.items():
        print(f"{kind} wires, weighted by layer use: {r:.4f} ohm/um, {c * 1e3:.4f} fF/um")

    if args.tcl:
        cap, res = results["signal"]
        corner = f" -corner {args.corner}" if args.corner else ""
        with open(args.tcl, "a" if args.append else "w") as handle:
            if not args.append:
                handle.write("# Wire resistance and capacitance for the layout flow's estimates, fitted to the sign-off\n"
                             "# extraction of a routed layout. Generated by scripts/correlate_rc.py; do not edit.\n")
            handle.write(f"# {args.corner or 'every corner'}: {args.label or args.def_file}\n")
            for layer in LAYERS:
                c = cap[0][f"L:{layer}"]
                r = res[0][f"L:{layer}"]
                if c is None or r is None:
                    continue
                handle.write(f"set_layer_rc{corner} -layer {layer} -capacitance {c:.4e} -resistance {r / 1e3:.4e}\n")
            for cut in CUT_NAMES:
                r = res[0][f"V:{cut}"]
                if r is not None:
                    handle.write(f"set_layer_rc{corner} -via {cut} -resistance {r / 1e3:.4e}\n")
            for kind, (r, c) in wire.items():
                handle.write(f"set_wire_rc{corner} -{kind} -resistance {r / 1e3:.4e} -capacitance {c:.4e}\n")


if __name__ == "__main__":
    main()
