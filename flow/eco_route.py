"""DEF side of the metal-only ECO: the nets whose pins changed, the patched DEF and its check.

    eco_route.py nets --start START.def --edited EDITED.def --out NETS.txt
    eco_route.py splice --start START.def --edited EDITED.def --routed SCRATCH.def --nets NETS.txt --out FINAL.def
    eco_route.py check --start START.def --edited EDITED.def --final FINAL.def --nets NETS.txt --report REPORT.txt
"""
import argparse
import collections
import re
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    start = None
    for number, line in enumerate(lines):
        match = re.match(r"^([A-Z]+) (\d+) ;$", line)
        if match and match.group(1) in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                        "SPECIALNETS", "NETS", "GROUPS", "REGIONS", "FILLS"):
            start = (match.group(1), number)
        elif start and line == "END " + start[0]:
            sections[start[0]] = (start[1], number)
            start = None
    if "NETS" not in sections:
        raise DefError(f"{path}: no NETS section")
    return lines, sections


def entries(lines, span):
    """Entries of a section as (name, lines), each from its '- ' line to the line that ends in ';'."""
    first, last = span
    result = []
    current = None
    for line in lines[first + 1:last]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise DefError(f"unexpected line between entries: {line}")
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            result.append((current[0].split()[1], current))
            current = None
    if current is not None:
        raise DefError(f"entry {current[0].split()[1]} has no end")
    return result


def split_net(entry):
    """Header lines (name, connections, properties) and wiring lines of a NETS entry."""
    for index, line in enumerate(entry):
        tokens = line.split()
        for position, token in enumerate(tokens):
            if token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ROUTING:
                if position != 0:
                    raise DefError(f"net {entry[0].split()[1]}: wiring does not start a line")
                return entry[:index], entry[index:]
    return entry, []


def pins(header):
    tokens = " ".join(header).split()
    result = set()
    index = 2
    while index < len(tokens) and tokens[index] != "+" and tokens[index] != ";":
        if tokens[index] != "(":
            raise DefError(f"net {tokens[1]}: unexpected token {tokens[index]} in its connections")
        close = tokens.index(")", index)
        result.add((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return frozenset(result)


def nets(path):
    lines, sections = read_def(path)
    result = collections.OrderedDict()
    for name, entry in entries(lines, sections["NETS"]):
        if name in result:
            raise DefError(f"{path}: net {name} twice")
        header, wiring = split_net(entry)
        result[name] = (header, wiring)
    return lines, sections, result


def components(lines, sections):
    result = {}
    for name, entry in entries(lines, sections["COMPONENTS"]):
        result[name] = " ".join(" ".join(entry).split())
    return result


def port_shapes(lines, sections):
    """Top-level pins without the net that each is on, which an ECO may change."""
    result = {}
    if "PINS" in sections:
        for name, entry in entries(lines, sections["PINS"]):
            result[name] = re.sub(r"\+ NET \S+ ", "", " ".join(" ".join(entry).split()))
    return result


def rest_of_def(lines, sections):
    """Lines outside the sections that an ECO may change or that are compared apart, without comments."""
    skipped = set()
    for name in ("VIAS", "COMPONENTS", "PINS", "NETS"):
        if name in sections:
            skipped.update(range(sections[name][0], sections[name][1] + 1))
    return [line for number, line in enumerate(lines) if number not in skipped and not line.startswith("#")]


def section_text(lines, sections, name):
    if name not in sections:
        return []
    first, last = sections[name]
    return lines[first:last + 1]


def changed_nets(start, edited):
    start_nets = {name: pins(header) for name, (header, _) in start.items()}
    edited_nets = {name: pins(header) for name, (header, _) in edited.items()}
    added = sorted(set(edited_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(edited_nets))
    changed = sorted(name for name in set(start_nets) & set(edited_nets) if start_nets[name] != edited_nets[name])
    return added, removed, changed


def read_list(path):
    with open(path) as handle:
        return [line.split()[1] for line in handle if line.strip() and not line.startswith("#")]


def compare_components(start_path, start_lines, start_sections, other_path, other_lines, other_sections):
    start_cells = components(start_lines, start_sections)
    other_cells = components(other_lines, other_sections)
    faults = [f"cell {name} added" for name in sorted(set(other_cells) - set(start_cells))]
    faults += [f"cell {name} removed" for name in sorted(set(start_cells) - set(other_cells))]
    faults += [f"cell {name} changed: {start_cells[name]} -> {other_cells[name]}"
               for name in sorted(set(start_cells) & set(other_cells)) if start_cells[name] != other_cells[name]]
    return [f"{other_path} against {start_path}: {fault}" for fault in faults]


def command_nets(options):
    start_lines, start_sections, start = nets(options.start)
    edited_lines, edited_sections, edited = nets(options.edited)
    faults = compare_components(options.start, start_lines, start_sections, options.edited, edited_lines,
                                edited_sections)
    if port_shapes(start_lines, start_sections) != port_shapes(edited_lines, edited_sections):
        faults.append("top-level pins differ in more than their nets")
    if faults:
        print("\n".join(faults[:20]))
        print(f"ECO nets: {len(faults)} changes of cells or top-level pins, which a metal-only ECO keeps")
        return 1
    added, removed, changed = changed_nets(start, edited)
    with open(options.out, "w") as handle:
        handle.write("# nets whose pins differ between the start and the edited layout\n")
        for kind, names in (("added", added), ("removed", removed), ("changed", changed)):
            for name in names:
                handle.write(f"{kind} {name}\n")
    print(f"ECO nets: {len(added)} added, {len(removed)} removed, {len(changed)} with other pins")
    for name in added + changed:
        print(f"  {name}: {len(pins(edited[name][0]))} pins")
    if not added and not changed and not removed:
        print("ECO nets: no net changed")
        return 1
    return 0


def wiring_with_end(header, wiring):
    """Lines of an entry that joins a header and wiring of another source, with the entry's end in place."""
    header = list(header)
    if header[-1].rstrip().endswith(";"):
        header[-1] = re.sub(r"\s*;\s*$", "", header[-1])
    if not wiring:
        header[-1] += " ;"
    return header + list(wiring)


def command_splice(options):
    start_lines, start_sections, start = nets(options.start)
    edited_lines, edited_sections, edited = nets(options.edited)
    routed_lines, routed_sections, routed = nets(options.routed)
    rerouted = set(read_list(options.nets))

    net_lines = []
    for name, (header, wiring) in edited.items():
        if name in rerouted:
            if name not in routed:
                raise DefError(f"net {name} is not in the routed scratch layout")
            wiring = routed[name][1]
        else:
            wiring = start[name][1]
        net_lines += wiring_with_end(header, wiring)

    # vias that the router made in the scratch session
    edited_vias = entries(edited_lines, edited_sections["VIAS"]) if "VIAS" in edited_sections else []
    routed_vias = entries(routed_lines, routed_sections["VIAS"]) if "VIAS" in routed_sections else []
    known = {name for name, _ in edited_vias}
    new_vias = [(name, entry) for name, entry in routed_vias if name not in known]
    via_lines = [f"VIAS {len(edited_vias) + len(new_vias)} ;"]
    via_lines += [line for _, entry in edited_vias + new_vias for line in entry] + ["END VIAS"]

    out = []
    first, last = edited_sections["NETS"]
    for number, line in enumerate(edited_lines):
        if "VIAS" in edited_sections and number == edited_sections["VIAS"][0]:
            out += via_lines
        elif "VIAS" in edited_sections and edited_sections["VIAS"][0] < number <= edited_sections["VIAS"][1]:
            continue
        elif "VIAS" not in edited_sections and new_vias and number == edited_sections["COMPONENTS"][0]:
            out += via_lines + [line]
        elif number == first:
            out.append(f"NETS {len(edited)} ;")
            out += net_lines
        elif first < number < last:
            continue
        else:
            out.append(line)
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"ECO splice: {len(rerouted & set(edited))} nets with new wiring, {len(new_vias)} "
          f"vias added, {len(edited) - len(rerouted & set(edited))} nets with the start layout's wiring")
    return 0


def wire_length(wiring):
    """Centre-line length by layer in database units; patches, vias and virtual joins add none."""
    tokens = " ".join(wiring).split()
    lengths = collections.Counter()
    layer = None
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            index += 1
        elif token in ROUTING or token == "NEW":
            layer = tokens[index + 1]
            previous = None
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            if token == "VIRTUAL":
                close = tokens.index(")", index)
                previous = (int(tokens[index + 2]), int(tokens[index + 3]))
                index = close + 1
            else:
                index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
        else:
            # a via: the wire goes on from its point, on a layer that the DEF alone does not tell
            layer = f"{layer} after {token}"
            index += 1
    return lengths


def layer_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            tokens = line.split()
            if len(tokens) >= 2 and tokens[0] == "LAYER":
                layer = tokens[1]
            elif len(tokens) >= 3 and tokens[0] == "WIDTH" and tokens[2] == ";" and layer not in widths:
                widths[layer] = round(float(tokens[1]) * 1000)
            elif tokens[:1] == ["END"]:
                layer = None
    return widths


def nondefault_rules(lines, sections):
    """Width and spacing by layer of each non-default rule, in database units."""
    rules = {}
    for name, entry in entries(lines, sections["NONDEFAULTRULES"]) if "NONDEFAULTRULES" in sections else []:
        tokens = " ".join(entry).split()
        layers = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index - 1] == "+":
                values = {}
                position = index + 2
                while position + 1 < len(tokens) and tokens[position] in ("WIDTH", "SPACING", "DIAGWIDTH",
                                                                          "WIREEXT"):
                    values[tokens[position]] = int(tokens[position + 1])
                    position += 2
                layers[tokens[index + 1]] = values
        rules[name] = layers
    return rules


def wire_rects(wiring, widths, rule=None):
    """Rectangles of the path segments and patches of a net's regular wiring; vias are left out."""
    tokens = " ".join(wiring).split()
    rects = []
    layer = width = previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTING or token == "NEW":
            layer = tokens[index + 1]
            width = (rule or {}).get(layer, {}).get("WIDTH", widths.get(layer, 0))
            previous = None
            index += 2
        elif token == "TAPER":
            width = widths.get(layer, 0)
            index += 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            rects.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
            index = close + 1
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                half = width // 2
                rects.append((layer, min(x, previous[0]) - half, min(y, previous[1]) - half,
                              max(x, previous[0]) + half, max(y, previous[1]) + half))
            previous = (x, y)
            index = close + 1
        else:
            index += 1
    return rects


def trunk_clearance(rerouted, final, start, rules, widths):
    """Closest approach of each rerouted net to wires of nets with a non-default spacing, by layer."""
    guarded = collections.defaultdict(list)
    for name, (header, wiring) in start.items():
        tokens = " ".join(header).split()
        if "NONDEFAULTRULE" not in tokens or name in rerouted:
            continue
        rule = rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1], {})
        for rect in wire_rects(wiring, widths, rule):
            spacing = rule.get(rect[0], {}).get("SPACING")
            if spacing:
                guarded[rect[0]].append((rect, spacing))
    result = []
    for name in rerouted:
        if name not in final:
            continue
        closest = None
        for layer, x1, y1, x2, y2 in wire_rects(final[name][1], widths):
            for (_, a1, b1, a2, b2), spacing in guarded.get(layer, []):
                dx = max(0, a1 - x2, x1 - a2)
                dy = max(0, b1 - y2, y1 - b2)
                distance = (dx * dx + dy * dy) ** 0.5
                if closest is None or distance < closest[0]:
                    closest = (distance, layer, spacing)
        if closest:
            result.append((name, *closest))
    return result


def command_check(options):
    start_lines, start_sections, start = nets(options.start)
    edited_lines, edited_sections, edited = nets(options.edited)
    final_lines, final_sections, final = nets(options.final)
    rerouted = read_list(options.nets)
    rerouted_set = set(rerouted)
    faults = []

    # the list must be exactly the nets whose pins changed, or a held net could escape the wiring comparison
    changed = set().union(*changed_nets(start, edited))
    if rerouted_set != changed:
        faults.append(f"ECO list differs from the nets whose pins changed: {sorted(rerouted_set ^ changed)[:10]}")

    faults += compare_components(options.start, start_lines, start_sections, options.final, final_lines,
                                 final_sections)
    start_rest = rest_of_def(start_lines, start_sections)
    final_rest = rest_of_def(final_lines, final_sections)
    if start_rest != final_rest:
        first = next((pair for pair in zip(start_rest, final_rest) if pair[0] != pair[1]), ("", ""))
        faults.append(f"DEF outside the nets, vias, cells and pins differs from the start layout: {first[1]}")
    if section_text(edited_lines, edited_sections, "PINS") != section_text(final_lines, final_sections, "PINS"):
        faults.append("PINS differ from the edited layout")
    if port_shapes(start_lines, start_sections) != port_shapes(final_lines, final_sections):
        faults.append("top-level pins differ from the start layout in more than their nets")
    start_vias = section_text(start_lines, start_sections, "VIAS")[1:-1]
    final_vias = section_text(final_lines, final_sections, "VIAS")[1:-1]
    if final_vias[:len(start_vias)] != start_vias:
        faults.append("VIAS of the start layout changed")
    if set(final) != set(edited):
        faults.append(f"nets differ from the edited layout: {sorted(set(final) ^ set(edited))[:10]}")
    for name, (header, _) in final.items():
        if name in edited and pins(header) != pins(edited[name][0]):
            faults.append(f"net {name}: pins differ from the edited layout")

    held = 0
    for name, (_, wiring) in start.items():
        if name in rerouted_set:
            continue
        if name not in final:
            faults.append(f"net {name}: held net missing")
        elif final[name][1] != wiring:
            faults.append(f"net {name}: wiring differs from the start layout")
        else:
            held += 1
    for name in final:
        if name not in start and name not in rerouted_set:
            faults.append(f"net {name}: new net that is not on the ECO list")

    report = [f"held nets with the start layout's wiring: {held} of {len(start) - len(rerouted_set & set(start))}",
              f"rerouted nets: {len(rerouted_set & set(final))}", ""]
    layers = sorted({layer for name in rerouted if name in final for layer in wire_length(final[name][1])})
    report.append("net" + "".join(f" {layer}" for layer in layers) + " total start (um)")
    totals = collections.Counter()
    for name in rerouted:
        if name not in final:
            report.append(f"{name} removed")
            continue
        lengths = wire_length(final[name][1])
        totals.update(lengths)
        connections = len(pins(final[name][0]))
        if connections > 1 and not final[name][1]:
            faults.append(f"net {name}: {connections} pins and no wiring")
        before = f"{sum(wire_length(start[name][1]).values()) / 1000:.2f}" if name in start else "new"
        report.append(name + "".join(f" {lengths[layer] / 1000:.2f}" for layer in layers) +
                      f" {sum(lengths.values()) / 1000:.2f} {before}")
    before = sum(sum(wire_length(start[name][1]).values()) for name in rerouted if name in start)
    report.append("all" + "".join(f" {totals[layer] / 1000:.2f}" for layer in layers) +
                  f" {sum(totals.values()) / 1000:.2f} {before / 1000:.2f}")
    report.append("")

    # New wires are held to the minimum spacing only, because the held trunk wires are special wiring in the
    # routing session; their rule's wider spacing is measured here and reported, not enforced.
    if options.tech_lef:
        rules = nondefault_rules(final_lines, final_sections)
        below = 0
        for name, distance, layer, spacing in trunk_clearance(rerouted_set, final, start, rules,
                                                              layer_widths(options.tech_lef)):
            if distance < spacing:
                below += 1
                report.append(f"{name}: {distance / 1000:.3f} um from a clock trunk wire on {layer}, "
                              f"under the rule's spacing of {spacing / 1000:.3f} um")
        report.append(f"rerouted nets closer to a trunk wire than its rule's spacing: {below}")
        report.append("")
    report += faults[:50]
    if len(faults) > 50:
        report.append(f"... {len(faults) - 50} more")
    report.append(f"held wiring check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    text = "\n".join(report)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("nets")
    find.add_argument("--start", required=True)
    find.add_argument("--edited", required=True)
    find.add_argument("--out", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--start", required=True)
    splice.add_argument("--edited", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--start", required=True)
    check.add_argument("--edited", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--nets", required=True)
    check.add_argument("--report")
    check.add_argument("--tech-lef")
    options = parser.parse_args()
    try:
        return {"nets": command_nets, "splice": command_splice, "check": command_check}[options.command](options)
    except DefError as error:
        print(f"ECO {options.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
