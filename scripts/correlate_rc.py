#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of a routed layout, fitted to an extraction of it.

Reads the routed DEF (each net's segments by layer, and its vias by cut layer) and a SPEF of the same layout
(each net's total capacitance and the sum of its resistors), and fits, by least squares over the nets,

    C(net) = sum over layers of c_layer * length_layer + c_via * vias
    R(net) = sum over layers of r_layer * length_layer + sum over cut layers of r_cut * cuts_cut

separately for the nets on the default rule, for clock nets on the default rule and for nets on a
non-default rule (the clock trunk). The result is printed as a table beside the values that the layout
flow's RC file sets, and, with --tcl, written as set_layer_rc lines for the flow.

With --reference, the layout is read against the RC file instead: its own fit beside the file's values, with
the spread of their fit on the reference layout (the one they came from), the file's values on the layout's
nets, and the flow's clk estimate against the extraction where --clock gives the arrivals.
"""

import argparse
import collections
import os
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


def require(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such file")


def read_def(path):
    """per net: length (um) on each layer, cuts on each cut layer, rule, centre of its routes, and whether a clock
    cell drives it"""
    require(path)
    masters = {}
    nets = {}
    declared = {}
    section = None
    units = None
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;$", text)
            if match:
                section = match.group(1).lower()
                declared[section] = int(match.group(2))
                continue
            if text in ("END COMPONENTS", "END NETS"):
                if statement:
                    sys.exit(f"{path}:{start}: statement not closed before {text}")
                section = None
                continue
            if section is None or not text:
                continue
            if not statement:
                start = number
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            fields = body.split()
            if len(fields) < 3 or fields[0] != "-":
                sys.exit(f"{path}:{start}: unparsed statement: {body[:120]}")
            if section == "components":
                masters[unescape(fields[1])] = fields[2]
                continue
            if units is None:
                sys.exit(f"{path}:{start}: nets before the UNITS DISTANCE MICRONS line")
            try:
                name, net = parse_net(body, masters, units)
            except ValueError as error:
                sys.exit(f"{path}:{start}: {error}")
            nets[name] = net
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")
    for section, found in (("components", len(masters)), ("nets", len(nets))):
        if section not in declared:
            sys.exit(f"{path}: no {section.upper()} section")
        if found != declared[section]:
            sys.exit(f"{path}: {declared[section]} {section} declared, {found} read")
    if not any(sum(net["lengths"].values()) for net in nets.values()):
        sys.exit(f"{path}: no routed nets")
    return nets


NET_KEYWORDS = {"ROUTED", "USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"}
PIECE_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}


def parse_net(body, masters, units):
    """one NETS statement; a keyword, token or via that the reading does not know stops it"""
    for keyword in re.findall(r"\s\+\s+(\S+)", body):
        if keyword not in NET_KEYWORDS:
            raise ValueError(f"net keyword + {keyword} not read")
    head, _, routing = body.partition("+ ROUTED")
    fields = head.split()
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
    lengths = collections.Counter()
    cuts = collections.Counter()
    box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    routing = re.split(r"\s\+\s", routing)[0].rstrip(" ;")
    for piece in re.split(r"\s+NEW\s+", routing.strip()) if routing.strip() else []:
        tokens = re.findall(r"\([^()]*\)|[^\s()]+", piece)
        layer = tokens[0]
        if layer not in LAYERS:
            raise ValueError(f"net {name}: layer {layer}")
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith("("):
                values = token[1:-1].split()
                if len(values) not in (2, 3) or not points and "*" in values[:2]:
                    raise ValueError(f"net {name}: point {token}")
                x = points[-1][0] if values[0] == "*" else float(values[0])
                y = points[-1][1] if values[1] == "*" else float(values[1])
                points.append((x, y))
            elif token in PIECE_OPTIONS:
                index += PIECE_OPTIONS[token]
            elif token == "RECT":
                if index >= len(tokens) or len(tokens[index][1:-1].split()) != 4:
                    raise ValueError(f"net {name}: RECT without its four numbers")
                index += 1
            elif token[:4] in CUTS:
                cuts[CUTS[token[:4]]] += 1
            else:
                raise ValueError(f"net {name}: {token} in {layer} routing")
        if len(points) > 2 and any(x0 != x1 and y0 != y1 for (x0, y0), (x1, y1) in zip(points, points[1:])):
            raise ValueError(f"net {name}: diagonal segment")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
        for x, y in points:
            box = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units) if lengths else None
    return name, {"lengths": lengths, "cuts": cuts, "rule": rule, "clock": clock, "centre": centre}


SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


def read_spef(path):
    """per net: total capacitance (pF) and the sum of its resistors (ohm)"""
    require(path)
    names = {}
    nets = {}
    section = "header"
    current = None
    c_unit = r_unit = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            fields = text.split()
            keyword = fields[0]
            try:
                if keyword in SPEF_HEADER and section in ("header", "names", "ports") and current is None:
                    if keyword == "*C_UNIT":
                        c_unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
                    elif keyword == "*R_UNIT":
                        r_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
                elif keyword == "*NAME_MAP" and current is None:
                    section = "names"
                elif keyword == "*PORTS" and current is None:
                    section = "ports"
                elif keyword == "*D_NET" and current is None and len(fields) == 3:
                    if c_unit is None or r_unit is None:
                        raise ValueError("a net before the *C_UNIT and *R_UNIT lines")
                    current = names.get(fields[1], unescape(fields[1]))
                    nets[current] = {"cap": float(fields[2]) * c_unit, "res": 0.0}
                    section = "net"
                elif keyword in ("*CONN", "*CAP", "*RES") and current is not None:
                    section = keyword[1:].lower()
                elif keyword == "*END" and current is not None:
                    current = None
                    section = "nets"
                elif section == "names" and len(fields) == 2 and keyword.startswith("*"):
                    names[keyword] = unescape(fields[1])
                elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    pass
                elif section == "conn" and keyword in ("*P", "*I") and len(fields) >= 3:
                    pass
                elif section == "cap" and len(fields) in (3, 4) and keyword.isdigit():
                    float(fields[-1])
                elif section == "res" and len(fields) == 4 and keyword.isdigit():
                    nets[current]["res"] += float(fields[3]) * r_unit
                else:
                    raise ValueError("unparsed line")
            except (ValueError, KeyError, IndexError) as error:
                sys.exit(f"{path}:{number}: {error}: {text[:120]}")
    if current is not None:
        sys.exit(f"{path}: net {current} has no *END")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def read_flow_rc(path, corner=None):
    """set_layer_rc and set_wire_rc values of one corner (lines without -corner hold for every corner); a line
    that names a corner needs --corner, and any other command stops the reading"""
    require(path)
    layers = {}
    cuts = {}
    wires = {}
    corners = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            match = re.match(r"(set_layer_rc|set_wire_rc)(?:\s+-corner\s+(\S+))?\s+(.*)$", text)
            if not match:
                sys.exit(f"{path}:{number}: unparsed line: {text}")
            command, named, rest = match.groups()
            if named:
                corners.add(named)
                if corner is None:
                    sys.exit(f"{path}:{number}: the file sets corner {named}: name the corner to read (--corner)")
                if named != corner:
                    continue
            layer = re.fullmatch(r"-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", rest)
            via = re.fullmatch(r"-via\s+(\S+)\s+-resistance\s+(\S+)", rest)
            wire = re.fullmatch(r"-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", rest)
            wire_layer = re.fullmatch(r"-(signal|clock)\s+-layer\s+(\S+)", rest)
            if command == "set_layer_rc" and layer:
                layers[layer.group(1)] = (float(layer.group(2)), float(layer.group(3)))
            elif command == "set_layer_rc" and via:
                cuts[via.group(1)] = float(via.group(2))
            elif command == "set_wire_rc" and wire:
                wires[wire.group(1)] = (float(wire.group(2)), float(wire.group(3)))
            elif command == "set_wire_rc" and wire_layer:
                wires[wire_layer.group(1)] = wire_layer.group(2)
            else:
                sys.exit(f"{path}:{number}: unparsed line: {text}")
    if corner is not None and corners and corner not in corners:
        sys.exit(f"{path}: no values for corner {corner} (the file has {', '.join(sorted(corners))})")
    if not layers:
        sys.exit(f"{path}: no set_layer_rc -layer line" + (f" for corner {corner}" if corner else ""))
    return layers, cuts, wires


def design(rows, layers, cut_names, key):
    columns = [f"L:{layer}" for layer in layers] + [f"V:{cut}" for cut in cut_names]
    matrix = numpy.array([[row["lengths"][layer] for layer in layers] +
                          [row["cuts"][cut] for cut in cut_names] for row in rows], dtype=float)
    target = numpy.array([row[key] for row in rows], dtype=float)
    return columns, matrix, target


def fit(rows, layers, cut_names, key):
    """least squares with nonnegative coefficients kept by dropping columns that come out negative"""
    columns, matrix, target = design(rows, layers, cut_names, key)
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


def wire_values(results, groups):
    """one resistance and capacitance per micrometre for the estimates before routing, for signal and clock
    wires: each group's fitted layer values, weighted by the length that the group routes on each layer"""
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
    return {"signal": weighted(["signal"]), "clock": weighted(["clock", "trunk"])}


def load(def_file, spef_file):
    """routed nets with their extraction, as signal nets, clock nets and trunk nets (non-default rule)"""
    routed = read_def(def_file)
    extracted = read_spef(spef_file)
    groups = {"signal": [], "clock": [], "trunk": []}
    missing = []
    for name, net in routed.items():
        if sum(net["lengths"].values()) == 0:
            continue
        if name not in extracted:
            missing.append(name)
            continue
        row = dict(net, **extracted[name])
        if net["rule"] != "default":
            groups["trunk"].append(row)
        elif net["clock"]:
            groups["clock"].append(row)
        else:
            groups["signal"].append(row)
    if missing:
        sys.exit(f"{len(missing)} routed nets of {def_file} are not in {spef_file}, such as {missing[0]}")
    for group, rows in groups.items():
        if len(rows) < 20:
            sys.exit(f"{def_file}: only {len(rows)} nets in group {group}")
    return groups


def spread(rows, key, cut_names, values):
    """the fit's own spread on the layout it was fitted to, per coefficient: its standard error over the nets
    (heteroscedasticity-robust), the spread of the fits to the four quarters of the die (split at the median
    net centre) and, for a layer, the per-net scatter of nets routed at least 80% on it over 10 um or more"""
    columns, matrix, target = design(rows, LAYERS, cut_names, key)
    active = [index for index, column in enumerate(columns) if values[column] is not None]
    coefficients = numpy.array([values[columns[index]] for index in active])
    part = matrix[:, active]
    residual = target - part @ coefficients
    inverse = numpy.linalg.inv(part.T @ part)
    covariance = inverse @ (part.T * residual ** 2) @ part @ inverse
    error = dict(zip([columns[index] for index in active], numpy.sqrt(numpy.diag(covariance))))

    xs = numpy.array([row["centre"][0] for row in rows])
    ys = numpy.array([row["centre"][1] for row in rows])
    middle = (numpy.median(xs), numpy.median(ys))
    quarters = []
    for east in (False, True):
        for north in (False, True):
            chosen = [row for row, x, y in zip(rows, xs, ys) if (x >= middle[0]) == east and (y >= middle[1]) == north]
            quarters.append(fit(chosen, LAYERS, cut_names, key)[0])

    routed = matrix[:, :len(LAYERS)].sum(axis=1)
    result = {}
    for index in active:
        column = columns[index]
        found = [quarter[column] for quarter in quarters if quarter[column] is not None]
        regional = float(numpy.std(found, ddof=1)) if len(found) > 1 else float("nan")
        scatter = float("nan")
        single = 0
        if column.startswith("L:"):
            chosen = (matrix[:, index] >= 0.8 * routed) & (matrix[:, index] >= 10.0)
            single = int(chosen.sum())
            if single > 1:
                scatter = float(numpy.std(residual[chosen] / matrix[chosen, index], ddof=1))
        result[column] = {"error": float(error[column]), "regional": regional, "scatter": scatter, "nets": single}
    return result


def applied(values, rows, cut_names, key):
    """the given coefficients on other nets: rms error and the total against the extraction"""
    columns, matrix, target = design(rows, LAYERS, cut_names, key)
    missing = [column for column in columns
               if values.get(column) is None and matrix[:, columns.index(column)].sum() > 0]
    if missing:
        sys.exit(f"the RC file has no value for {', '.join(missing)}, which the layout routes on")
    coefficients = numpy.array([values.get(column) or 0.0 for column in columns])
    predicted = matrix @ coefficients
    return float(numpy.sqrt(numpy.mean((predicted - target) ** 2))), float(predicted.sum() / target.sum() - 1)


def read_arrivals(path):
    """clk register pins and their insertion delay, and the parasitics and database that the header names"""
    require(path)
    arrivals = {}
    source = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if number == 1:
                source = re.search(r"parasitics: (\S+), RC file: (\S+), database: (\S+)$", line.strip())
                if not source:
                    sys.exit(f"{path}:1: not the header of an arrival file: {line.strip()}")
                continue
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError
                arrivals[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not arrivals:
        sys.exit(f"{path}: no clock pins")
    return arrivals, {"parasitics": source.group(1), "rc": source.group(2), "database": source.group(3)}


def clock_figures(estimate_file, signoff_file, latest=100):
    """estimate against extraction at each register pin: mean error, its standard deviation, and the mean error
    at the pins that the extraction makes latest"""
    estimate, source = read_arrivals(estimate_file)
    signoff, _ = read_arrivals(signoff_file)
    if set(estimate) != set(signoff):
        sys.exit(f"{estimate_file} and {signoff_file} name different pins "
                 f"({len(set(estimate) ^ set(signoff))} in one only)")
    pins = sorted(signoff)
    extracted = numpy.array([signoff[pin] for pin in pins])
    error = numpy.array([estimate[pin] for pin in pins]) - extracted
    last = numpy.argsort(extracted, kind="stable")[-latest:]
    return dict(source, pins=len(pins), estimate=float(extracted.mean() + error.mean()),
                signoff=float(extracted.mean()), mean=float(error.mean()), std=float(error.std()),
                latest=float(error[last].mean()), count=min(latest, len(pins)), signoff_most=float(extracted.max()),
                estimate_most=float((extracted + error).max()))


QUANTITIES = [("cap", "C", "fF/um", 1e3), ("res", "R", "ohm/um", 1.0)]


def compare(args):
    """the layout against the RC file's values for one corner, beside the spread of their fit on the
    reference layout (the one they were fitted to)"""
    flow_layers, flow_cuts, flow_wires = read_flow_rc(args.rc, args.corner)
    flow = {"cap": {f"L:{layer}": value[0] for layer, value in flow_layers.items()},
            "res": {f"L:{layer}": value[1] * 1e3 for layer, value in flow_layers.items()}}
    flow["res"].update({f"V:{cut}": value * 1e3 for cut, value in flow_cuts.items()})
    label = args.label or args.def_file
    reference_label = args.reference_label or args.reference[0]
    layout = load(args.def_file, args.spef_file)
    reference = load(*args.reference)

    rows = []
    summary = []
    beyond = []
    for key, letter, unit, scale in QUANTITIES:
        cut_names = CUT_NAMES if key == "res" else []
        own = fit(reference["signal"], LAYERS, cut_names, key)
        new = fit(layout["signal"], LAYERS, cut_names, key)
        for column, value in own[0].items():
            stored = flow[key].get(column)
            if (value is None) != (stored is None) or value is not None and abs(stored / value - 1) > 1e-3:
                sys.exit(f"{args.rc} ({args.corner}) {letter} of {column[2:]} is {stored}, the fit to "
                         f"{reference_label} gives {value}: the file was not fitted to that layout")
        spreads = spread(reference["signal"], key, cut_names, own[0])
        for column, values in spreads.items():
            stored = flow[key][column]
            value = new[0][column]
            if value is None:
                sys.exit(f"{label}: {letter} of {column[2:]} fitted below zero or has no routing")
            via = column.startswith("V:")
            factor = 1.0 if via else scale
            drift = value - stored
            flag = abs(drift) > 2 * values["regional"]
            if flag:
                beyond.append(f"{letter} {column[2:]}")
            rows.append({"name": column[2:], "quantity": letter, "unit": "ohm" if via else unit,
                         "flow": stored * factor, "layout": value * factor, "drift": drift * factor,
                         "percent": 100 * drift / stored, "error": values["error"] * factor,
                         "regional": values["regional"] * factor, "scatter": values["scatter"] * factor,
                         "nets": values["nets"], "beyond": flag})
        out = applied(flow[key], layout["signal"], cut_names, key)
        summary.append({"quantity": letter, "unit": "fF" if key == "cap" else "ohm", "scale": scale,
                        "reference": own[1], "layout_own": new[1], "layout_flow": out[0], "bias": out[1],
                        "reference_bias": own[3] / own[2] - 1, "layout_bias": new[3] / new[2] - 1})

    results = {group: (fit(members, LAYERS, [], "cap"), fit(members, LAYERS, CUT_NAMES, "res"))
               for group, members in layout.items()}
    wires = wire_values(results, layout)
    clocks = [clock_figures(*pair) for pair in args.clock or []]

    print(f"{label} against {args.rc} ({args.corner}), fitted to {reference_label}")
    print(f"signal nets: {len(layout['signal'])} of {label}, {len(reference['signal'])} of {reference_label}")
    print()
    print(f"{'':9}{'':16}{'RC file':>9} {label:>9} {'drift':>9} {'drift %':>8}   spread on {reference_label}: "
          f"{'std error':>9} {'regional':>9} {'per net':>9} {'nets':>6}")
    for row in rows:
        print(f"{row['quantity']:2} {row['name']:6} {row['unit']:>8}    {row['flow']:9.4f} {row['layout']:9.4f} "
              f"{row['drift']:+9.4f} {row['percent']:+8.2f} {'':16}{row['error']:9.4f} {row['regional']:9.4f} "
              f"{row['scatter']:9.4f} {row['nets'] or '':>6}{'   beyond 2 x regional' if row['beyond'] else ''}")
    print()
    for item in summary:
        scale = item["scale"]
        print(f"{item['quantity']} of {label}'s signal nets: rms error {item['layout_flow'] * scale:.2f} {item['unit']} "
              f"with the RC file, {item['layout_own'] * scale:.2f} with their own fit ({reference_label}'s own fit: "
              f"{item['reference'] * scale:.2f}); total against the extraction {100 * item['bias']:+.2f}% with the "
              f"RC file ({100 * item['layout_bias']:+.2f}% with their own fit, {100 * item['reference_bias']:+.2f}% "
              f"on {reference_label})")
    for kind in ("signal", "clock"):
        stored = flow_wires.get(kind)
        text = f"{stored[0] * 1e3:.4f} ohm/um, {stored[1] * 1e3:.4f} fF/um" if isinstance(stored, tuple) else stored
        print(f"{kind} wires before routing: RC file {text}; {label} weighted by layer use "
              f"{wires[kind][0]:.4f} ohm/um, {wires[kind][1] * 1e3:.4f} fF/um")
    for clock in clocks:
        print(f"clk insertion delay, {clock['pins']} register pins, {clock['parasitics']} estimate with {clock['rc']} "
              f"on {clock['database']}: {clock['estimate']:.3f} ns mean against {clock['signoff']:.3f} ns extracted; "
              f"error {clock['mean']:+.3f} ns mean, std {clock['std']:.3f} ns, {clock['latest']:+.3f} ns at the "
              f"{clock['count']} latest pins (latest {clock['estimate_most']:.3f} against {clock['signoff_most']:.3f} ns)")
    print("drift beyond twice the regional spread: " + (", ".join(beyond) if beyond else "none"))
    if args.rst:
        write_rst(args.rst, rows, label, reference_label, args.corner)


def write_rst(path, rows, label, reference_label, corner):
    columns = ["layer", "unit", "RC file", label, "drift", "std error", "regional", "per net", "nets"]
    lines = []
    for row in rows:
        lines.append([f"{row['quantity']} {row['name']}", row["unit"], f"{row['flow']:.4f}", f"{row['layout']:.4f}",
                      f"{row['drift']:+.4f} ({row['percent']:+.1f}%)", f"{row['error']:.4f}", f"{row['regional']:.4f}",
                      "" if numpy.isnan(row["scatter"]) else f"{row['scatter']:.4f}", str(row["nets"] or "")])
    widths = [max(len(text) for text in [name] + [line[index] for line in lines]) for index, name in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write(f"Corner {corner}: the RC file's values (fitted to {reference_label}) and {label}'s own fit, "
                     f"with the spread of the fit on {reference_label}.\n\n")
        handle.write(rule + "\n" + " ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for line in lines:
            handle.write(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--rc", help="the layout flow's RC file (set_layer_rc lines), for the comparison")
    parser.add_argument("--tcl", help="write the default-rule fit as set_layer_rc and set_wire_rc lines to this file")
    parser.add_argument("--label", help="the layout's name in the written file's header")
    parser.add_argument("--corner", help="the layout flow's corner: the RC file's values read and the lines written "
                        "(-corner)")
    parser.add_argument("--append", action="store_true", help="add to the file given by --tcl")
    parser.add_argument("--reference", nargs=2, metavar=("DEF", "SPEF"),
                        help="compare instead of writing: the routed DEF and extraction that the RC file was fitted to")
    parser.add_argument("--reference-label", help="the reference layout's name")
    parser.add_argument("--clock", nargs=2, action="append", metavar=("ESTIMATE", "EXTRACTION"),
                        help="with --reference: clk register arrivals with the flow's estimate and with the extraction "
                        "(flow/report_clock_estimate.tcl writes them); may be given more than once")
    parser.add_argument("--rst", help="with --reference: write the per-layer table to this file")
    args = parser.parse_args()

    if args.reference:
        if not args.rc or not args.corner or args.tcl:
            parser.error("--reference needs --rc and --corner, and writes no --tcl")
        compare(args)
        return
    if args.clock or args.rst or args.reference_label:
        parser.error("--clock, --rst and --reference-label go with --reference")

    groups = load(args.def_file, args.spef_file)
    flow_layers, flow_cuts, _ = read_flow_rc(args.rc, args.corner) if args.rc else ({}, {}, {})

    results = {}
    for group, rows in groups.items():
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

    wire = wire_values(results, groups)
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
