#!/usr/bin/env python3
"""Writes the pin order table of the routed layout, read from its DEF, as a reStructuredText document."""

import argparse
import re
import sys
import textwrap

# Seen to fail on bad inputs, each a copy of the routed DEF of run r11 with one change:
#   est_cfo[0] moved 10 um in from the east edge: "est_cfo[0] lies on no die edge";
#   the FIXED location of clk deleted: "clk has a shape but no PLACED or FIXED location";
#   UNITS DISTANCE MICRONS 1000 changed to 1500: "unknown database units 1500 per micron".

DBU_VALUES = {100, 200, 400, 800, 1000, 2000, 4000, 8000, 10000, 20000}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
SUPPLY_USES = {"POWER", "GROUND"}
EDGES = ("west", "north", "east", "south")


class DefError(Exception):
    pass


def words_of(path):
    """The DEF's words with comments removed, each with its line number."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = re.sub(r"(^|\s)#.*", "", line)
            for word in line.split():
                yield word, number


def statements(path):
    """Header statements before the first section, and the statements of the PINS section with its count."""
    header, pins, declared, section = [], None, None, None
    current = []
    for word, number in words_of(path):
        current.append((word, number))
        if current[0][0] == "END" and len(current) == 2:
            name = current[1][0]
            if name == "PINS":
                if pins is None:
                    raise DefError(f"line {number}: END PINS without PINS")
                return header, pins, declared
            if name != section:
                raise DefError(f"line {number}: END {name} outside its section")
            section = None
            current = []
            continue
        if word != ";":
            continue
        statement = current[:-1]
        current = []
        if not statement:
            raise DefError(f"line {number}: empty statement")
        keyword = statement[0][0]
        if section is None and keyword == "PINS":
            if len(statement) != 2 or not statement[1][0].isdigit():
                raise DefError(f"line {number}: unparsed PINS header")
            declared, pins, section = int(statement[1][0]), [], "PINS"
        elif section == "PINS":
            pins.append(statement)
        elif section is None and keyword in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS", "BLOCKAGES",
                                               "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                               "PINPROPERTIES", "FILLS", "STYLES", "SCANCHAINS", "SLOTS"):
            section = keyword
        elif section is None:
            header.append(statement)
    if pins is None:
        raise DefError("no PINS section")
    raise DefError("PINS section without END PINS")


def word_at(statement, at, what):
    if at >= len(statement):
        raise DefError(f"line {statement[-1][1]}: statement ends where {what} was expected")
    return statement[at][0]


def point(words, at):
    """( x y ) at words[at], as integers in database units; returns the point and the next index."""
    try:
        opening, x, y, closing = (word for word, number in words[at:at + 4])
        if opening != "(" or closing != ")":
            raise ValueError
        return (int(x), int(y)), at + 4
    except ValueError:
        number = words[min(at, len(words) - 1)][1]
        raise DefError(f"line {number}: expected a point ( x y ), found {' '.join(w for w, n in words[at:at + 4])}")


def read_header(header):
    dbu = die = design = None
    for statement in header:
        keyword = statement[0][0]
        number = statement[0][1]
        text = [word for word, line in statement]
        if keyword == "DESIGN":
            design = text[1]
        elif keyword == "UNITS":
            if text[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(text) != 4:
                raise DefError(f"line {number}: unknown units {' '.join(text)}")
            try:
                dbu = int(text[3])
            except ValueError:
                raise DefError(f"line {number}: unknown database units {text[3]}")
            if dbu not in DBU_VALUES:
                raise DefError(f"line {number}: unknown database units {dbu} per micron")
        elif keyword == "DIEAREA":
            corners = []
            at = 1
            while at < len(statement):
                corner, at = point(statement, at)
                corners.append(corner)
            if len(corners) != 2:
                raise DefError(f"line {number}: the die is not a rectangle of two corners")
            (x0, y0), (x1, y1) = corners
            die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if design is None:
        raise DefError("no DESIGN statement")
    if dbu is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    if die is None:
        raise DefError("no DIEAREA statement")
    return design, dbu, die


def transform(shape, location, orientation):
    """The shape's rectangle on the die, after the pin's orientation and location."""
    (x0, y0), (x1, y1) = shape
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = {
            "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
        }[orientation]
        corners.append((x + location[0], y + location[1]))
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def read_pin(statement):
    """One pin statement as a dict: name, direction, use, special, and ports of (layer, rectangle)."""
    if statement[0][0] != "-" or len(statement) < 2:
        raise DefError(f"line {statement[0][1]}: unparsed pin statement")
    pin = {"name": statement[1][0].replace("\\", ""), "line": statement[0][1], "direction": None,
           "use": "SIGNAL", "special": False, "ports": []}
    port = None
    at = 2

    def open_port():
        nonlocal port
        port = {"shapes": [], "location": None, "orientation": None}
        pin["ports"].append(port)

    while at < len(statement):
        word, number = statement[at]
        if word != "+":
            raise DefError(f"line {number}: unparsed word {word!r} in pin {pin['name']}")
        if at + 1 >= len(statement):
            raise DefError(f"line {number}: pin {pin['name']} ends after '+'")
        keyword = statement[at + 1][0]
        at += 2
        if keyword == "NET":
            word_at(statement, at, "a net name")
            at += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = word_at(statement, at, "a direction")
            if pin["direction"] not in DIRECTIONS:
                raise DefError(f"line {number}: unknown direction {pin['direction']} of {pin['name']}")
            at += 1
        elif keyword == "USE":
            pin["use"] = word_at(statement, at, "a use")
            at += 1
        elif keyword == "PORT":
            open_port()
        elif keyword == "LAYER":
            if port is None or port["location"] is not None:
                open_port()
            layer = word_at(statement, at, "a layer")
            at += 1
            if word_at(statement, at, "a point") in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                raise DefError(f"line {number}: {statement[at][0]} on a pin shape is not handled ({pin['name']})")
            low, at = point(statement, at)
            high, at = point(statement, at)
            port["shapes"].append((layer, (low, high)))
        elif keyword in ("PLACED", "FIXED"):
            if port is None or port["location"] is not None:
                open_port()
            port["location"], at = point(statement, at)
            port["orientation"] = word_at(statement, at, "an orientation")
            if port["orientation"] not in ORIENTATIONS:
                raise DefError(f"line {number}: no orientation after the location of {pin['name']}")
            at += 1
        else:
            raise DefError(f"line {number}: '+ {keyword}' in pin {pin['name']} is not handled")

    for port in pin["ports"]:
        if port["shapes"] and port["location"] is None:
            raise DefError(f"line {pin['line']}: {pin['name']} has a shape but no PLACED or FIXED location")
        if port["location"] is not None and not port["shapes"]:
            raise DefError(f"line {pin['line']}: {pin['name']} has a location but no shape")
    if not pin["ports"]:
        raise DefError(f"line {pin['line']}: {pin['name']} has no shape and no PLACED or FIXED location")
    return pin


def signal_row(pin, die):
    if pin["direction"] is None:
        raise DefError(f"line {pin['line']}: {pin['name']} has no direction")
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
        raise DefError(f"line {pin['line']}: {pin['name']} has more than one port or shape, which is not handled")
    port = pin["ports"][0]
    layer, shape = port["shapes"][0]
    x0, y0, x1, y1 = transform(shape, port["location"], port["orientation"])
    if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
        raise DefError(f"line {pin['line']}: {pin['name']} reaches outside the die")
    if x0 >= x1 or y0 >= y1:
        raise DefError(f"line {pin['line']}: {pin['name']} has an empty shape")
    touched = [edge for edge, on in zip(EDGES, (x0 == die[0], y1 == die[3], x1 == die[2], y0 == die[1])) if on]
    if not touched:
        raise DefError(f"line {pin['line']}: {pin['name']} lies on no die edge")
    if len(touched) > 1:
        raise DefError(f"line {pin['line']}: {pin['name']} lies on the {' and '.join(touched)} edges, at a corner")
    return {"name": pin["name"], "direction": pin["direction"].lower(), "edge": touched[0], "layer": layer,
            "x": (x0 + x1) / 2 - die[0], "y": (y0 + y1) / 2 - die[1], "width": x1 - x0, "height": y1 - y0}


def supply_row(pin, die):
    straps = []
    for port in pin["ports"]:
        for layer, shape in port["shapes"]:
            x0, y0, x1, y1 = transform(shape, port["location"], port["orientation"])
            if x1 - x0 <= y1 - y0:
                raise DefError(f"line {pin['line']}: supply pin {pin['name']} has a shape that is not a horizontal "
                               f"strap")
            if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
                raise DefError(f"line {pin['line']}: supply pin {pin['name']} reaches outside the die")
            straps.append((layer, y0, y1, x0, x1))
    layers = {strap[0] for strap in straps}
    widths = {strap[2] - strap[1] for strap in straps}
    if len(layers) != 1 or len(widths) != 1:
        raise DefError(f"line {pin['line']}: supply pin {pin['name']} mixes layers or widths, which is not handled")
    by_centre = {}
    for layer, y0, y1, x0, x1 in straps:
        by_centre.setdefault((y0 + y1) / 2, []).append((x0 - die[0], x1 - die[0]))
    centres = sorted(by_centre)
    pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
    west_ends = sorted({min(x0 for x0, x1 in pieces) for pieces in by_centre.values()})
    east_ends = sorted({max(x1 for x0, x1 in pieces) for pieces in by_centre.values()})
    cut = sorted(centre - die[1] for centre, pieces in by_centre.items() if len(pieces) > 1)
    return {"name": pin["name"], "use": pin["use"].lower(), "layer": layers.pop(), "width": widths.pop(),
            "straps": len(centres), "cut": cut, "first": centres[0] - die[1], "last": centres[-1] - die[1],
            "pitches": pitches, "west": west_ends, "east": east_ends}


def read_def(path):
    header, pin_statements, declared = statements(path)
    design, dbu, die = read_header(header)
    if len(pin_statements) != declared:
        raise DefError(f"PINS declares {declared} pins and holds {len(pin_statements)}")
    signals, supplies = [], []
    for statement in pin_statements:
        pin = read_pin(statement)
        if pin["use"] in SUPPLY_USES:
            if not pin["special"]:
                raise DefError(f"line {pin['line']}: supply pin {pin['name']} is not SPECIAL")
            supplies.append(supply_row(pin, die))
        elif pin["use"] in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
            signals.append(signal_row(pin, die))
        else:
            raise DefError(f"line {pin['line']}: unknown use {pin['use']} of {pin['name']}")

    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        on_edge = sorted((row for row in signals if row["edge"] == edge), key=lambda row: row[along])
        for order, row in enumerate(on_edge, 1):
            if order > 1 and row[along] == on_edge[order - 2][along]:
                raise DefError(f"{row['name']} and {on_edge[order - 2]['name']} share one place on the {edge} edge")
            row["order"] = order
    return design, dbu, die, signals, supplies


def bus_groups(signals):
    """Runs of consecutive pins on one edge that belong to one port, with the direction of their bit order."""
    groups = []
    for edge in EDGES:
        on_edge = sorted((row for row in signals if row["edge"] == edge), key=lambda row: row["order"])
        for row in on_edge:
            match = re.fullmatch(r"(.+)\[(\d+)\]", row["name"])
            base, bit = (match.group(1), int(match.group(2))) if match else (row["name"], None)
            last = groups[-1] if groups else None
            if last and last["edge"] == edge and last["base"] == base and last["last"] == row["order"] - 1:
                last["bits"].append(bit)
                last["last"] = row["order"]
                last["end"] = row
            else:
                groups.append({"edge": edge, "base": base, "bits": [bit], "first": row["order"],
                               "last": row["order"], "start": row, "end": row, "direction": row["direction"]})
    return groups


def micron(value, dbu):
    decimals = next(d for d in range(6) if 10 ** d % dbu == 0)
    return f"{value / dbu:,.{decimals}f}"


def table(head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_document(path, run, design, dbu, die, signals, supplies):
    start = {"west": "bottom", "east": "bottom", "north": "left", "south": "left"}
    def prose(text):
        return textwrap.wrap(text, 110, break_on_hyphens=False) + [""]

    lines = [f"{design} pin order", "=" * len(f"{design} pin order"), ""]
    lines += prose(
        f"This document is generated by ``scripts/pin_table.py`` (``make pin-table``) from the routed DEF of run "
        f"{run} and is not edited by hand.")
    lines += prose(
        f"The die is {micron(die[2] - die[0], dbu)} × {micron(die[3] - die[1], dbu)} µm with {len(signals)} "
        f"signal pins and {len(supplies)} supply pins. Offsets are measured from the die's lower-left corner to "
        "the centre of each pin shape. Pins are counted along each edge from that corner: on the west and east "
        "edges from the bottom, on the north and south edges from the left.")
    lines += ["Groups", "------", ""]
    lines += prose("Each row is a run of pins of one port that lie next to one another on one edge.")
    rows = []
    for group in bus_groups(signals):
        bits = group["bits"]
        if bits[0] is None:
            name, order_of_bits = group["base"], "single"
        else:
            name = f"{group['base']}[{max(bits)}:{min(bits)}]"
            if bits == sorted(bits):
                order_of_bits = f"bit {bits[0]} at the {start[group['edge']]}"
            elif bits == sorted(bits, reverse=True):
                order_of_bits = f"bit {bits[-1]} at the {'top' if start[group['edge']] == 'bottom' else 'right'}"
            else:
                order_of_bits = "mixed"
        along = "y" if group["edge"] in ("west", "east") else "x"
        span = micron(group["start"][along], dbu)
        if group["end"] is not group["start"]:
            span += f" to {micron(group['end'][along], dbu)}"
        orders = str(group["first"]) if group["first"] == group["last"] else f"{group['first']} to {group['last']}"
        rows.append([f"``{name}``", group["direction"], group["edge"], orders, f"{along} {span}", order_of_bits])
    lines += table(["port", "dir", "edge", "order", "offset (µm)", "bit order"], rows)

    lines += ["", "Signal pins", "-----------", ""]
    rows = []
    for edge in EDGES:
        for row in sorted((row for row in signals if row["edge"] == edge), key=lambda row: row["order"]):
            rows.append([f"``{row['name']}``", row["direction"], edge, str(row["order"]), micron(row["x"], dbu),
                         micron(row["y"], dbu), row["layer"],
                         f"{micron(row['width'], dbu)} × {micron(row['height'], dbu)}"])
    lines += table(["port", "dir", "edge", "order", "x (µm)", "y (µm)", "layer", "size (µm)"], rows)

    lines += ["", "Supply pins", "-----------", ""]
    lines += prose("Each supply pin is a set of horizontal straps. The west and east ends give the range over "
                   "the straps, and a cut strap is made of more than one shape.")

    def span(values):
        if len(values) == 1:
            return micron(values[0], dbu)
        return f"{micron(min(values), dbu)} to {micron(max(values), dbu)}"

    fields = [
        ("use", lambda row: row["use"]),
        ("layer", lambda row: row["layer"]),
        ("width (µm)", lambda row: micron(row["width"], dbu)),
        ("straps", lambda row: str(row["straps"])),
        ("lowest and highest (y, µm)", lambda row: f"{micron(row['first'], dbu)} and {micron(row['last'], dbu)}"),
        ("pitches (µm)", lambda row: ", ".join(micron(pitch, dbu) for pitch in row["pitches"])),
        ("west ends (x, µm)", lambda row: span(row["west"])),
        ("east ends (x, µm)", lambda row: span(row["east"])),
        ("cut straps (y, µm)", lambda row: ", ".join(micron(y, dbu) for y in row["cut"]) or "none"),
    ]
    rows = [[label] + [value(row) for row in supplies] for label, value in fields]
    lines += table(["strap"] + [row["name"] for row in supplies], rows)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/final/lumbini_sync.def")
    parser.add_argument("--run", default="", help="the run that made the DEF, as named in the table of runs")
    parser.add_argument("--out", default="doc/pins.rst")
    args = parser.parse_args()
    if not args.run.strip():
        print("pin table: name the run that made the DEF with --run (make pin-table RUN=...)", file=sys.stderr)
        return 1
    try:
        design, dbu, die, signals, supplies = read_def(args.def_path)
    except (DefError, OSError) as error:
        print(f"pin table: {args.def_path}: {error}", file=sys.stderr)
        return 1
    if not signals or not supplies:
        print(f"pin table: {args.def_path}: {len(signals)} signal and {len(supplies)} supply pins", file=sys.stderr)
        return 1
    write_document(args.out, args.run.strip(), design, dbu, die, signals, supplies)
    print(f"pin table: {len(signals)} signal and {len(supplies)} supply pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
