#!/usr/bin/env python3
"""Holds the hand-off views of a block to the ports of its netlist, and the pins of its LEF to the layout."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

DIRECTIONS = {
    "input": "input",
    "output": "output",
    "inout": "inout",
    "INPUT": "input",
    "OUTPUT": "output",
    "INOUT": "inout",
    "I": "input",
    "O": "output",
    "B": "inout",
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def bits(name, declared_range):
    if declared_range is None:
        return [name]
    high, low = declared_range
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# netlist

IDENTIFIER = r"(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)"
DECLARATION = re.compile(rf"^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                         rf"({IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*)$")


def read_netlist(path, module):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    headers = list(re.finditer(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;", text, flags=re.S))
    if len(headers) != 1:
        raise Unreadable(f"{path}: {len(headers)} headers of module {module}")
    header = headers[0]
    order = [word.strip() for word in header.group(1).split(",")]
    if not all(re.fullmatch(IDENTIFIER, word) for word in order):
        raise Unreadable(f"{path}: header of {module} is not a plain list of port names")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unreadable(f"{path}: {module} has no endmodule")
    declared = {}
    for statement in text[header.end():end].split(";"):
        statement = " ".join(statement.split())
        if not re.match(r"(input|output|inout)\b", statement):
            continue
        match = DECLARATION.match(statement)
        if not match:
            raise Unreadable(f"{path}: cannot read the declaration '{statement[:80]}'")
        direction = match.group(1)
        declared_range = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        for name in re.split(r"\s*,\s*", match.group(4)):
            if name in declared:
                raise Unreadable(f"{path}: port {name} declared twice")
            declared[name] = (direction, declared_range)
    if sorted(declared) != sorted(order):
        raise Unreadable(f"{path}: header and declarations of {module} name other ports")
    ports = {}
    for name, (direction, declared_range) in declared.items():
        for bit in bits(name.lstrip("\\"), declared_range):
            ports[bit] = direction
    return ports


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "USEMINSPACING", "CLEARANCEMEASURE"}
MACRO_SKIPPED = {"CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK"}
PIN_SKIPPED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "PROPERTY"}
SHAPES = {"RECT", "POLYGON", "PATH"}


class Tokens:
    def __init__(self, path, words):
        self.path, self.words, self.at = path, words, 0

    def next(self):
        if self.at >= len(self.words):
            raise Unreadable(f"{self.path}: ends early")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                raise Unreadable(f"{self.path}: '{found}' where '{word}' was expected")


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{word}' is no number")


def read_geometry(tokens, where):
    """Layers that carry shapes, the rectangles, and the kinds of any other shape, up to the END of a PORT or
    OBS."""
    layers, rects, others, layer = Counter(), [], [], None
    while True:
        word = tokens.next()
        if word == "END":
            return layers, rects, others
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in SHAPES:
            if layer is None:
                raise Unreadable(f"{tokens.path}: {where} has a shape before its first LAYER")
            layers[layer] += 1
            if word != "RECT":
                others.append(word)
                continue
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4:
                raise Unreadable(f"{tokens.path}: {where} has RECT {' '.join(words)}")
            rects.append((layer, tuple(number(word, f"{tokens.path}: {where}") for word in words)))
        elif word == "VIA":
            layers[f"via {words[-1]}"] += 1
            others.append(word)
        elif word not in ("WIDTH", "CLASS"):
            raise Unreadable(f"{tokens.path}: {where} holds '{word}', which is not read")


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "layers": Counter(), "rects": [], "others": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return pin
        if word == "PORT":
            layers, rects, others = read_geometry(tokens, f"pin {name}")
            pin["layers"] += layers
            pin["rects"] += rects
            pin["others"] += others
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            if words[0] not in DIRECTIONS:
                raise Unreadable(f"{tokens.path}: pin {name} has direction {' '.join(words)}")
            pin["direction"] = DIRECTIONS[words[0]]
        elif word == "USE":
            pin["use"] = words[0]
        elif word not in PIN_SKIPPED and not word.startswith("ANTENNA"):
            raise Unreadable(f"{tokens.path}: pin {name} holds '{word}', which is not read")


def read_lef(path, macro):
    """Pins, obstructed layers, and the origin, size and foreign point of the macro."""
    tokens = Tokens(path, LEF_TOKEN.findall(re.sub(r"#[^\n]*", " ", read_text(path))))
    pins, obstructions, found = {}, Counter(), False
    frame = {"origin": (Decimal(0), Decimal(0)), "size": None, "foreign": (Decimal(0), Decimal(0), "N")}
    while tokens.at < len(tokens.words):
        word = tokens.next()
        if word in LEF_SKIPPED:
            tokens.statement()
        elif word == "UNITS":
            while tokens.next() != "END":
                tokens.statement()
            tokens.expect("UNITS")
        elif word == "END":
            tokens.expect("LIBRARY")
        elif word == "MACRO":
            name = tokens.next()
            if name != macro:
                raise Unreadable(f"{path}: macro {name}, not {macro}")
            found = True
            while True:
                word = tokens.next()
                if word == "END":
                    tokens.expect(name)
                    break
                if word == "PIN":
                    pin = tokens.next()
                    if pin in pins:
                        raise Unreadable(f"{path}: pin {pin} twice")
                    pins[pin] = read_pin(tokens, pin)
                elif word == "OBS":
                    obstructions += read_geometry(tokens, "OBS")[0]
                elif word == "ORIGIN":
                    words = tokens.statement()
                    if len(words) != 2:
                        raise Unreadable(f"{path}: ORIGIN {' '.join(words)}")
                    frame["origin"] = tuple(number(word, path) for word in words)
                elif word == "SIZE":
                    words = tokens.statement()
                    if len(words) != 3 or words[1] != "BY":
                        raise Unreadable(f"{path}: SIZE {' '.join(words)}")
                    frame["size"] = (number(words[0], path), number(words[2], path))
                elif word == "FOREIGN":
                    words = tokens.statement()
                    if len(words) not in (1, 3, 4) or (len(words) == 4 and words[3] not in ORIENTATIONS):
                        raise Unreadable(f"{path}: FOREIGN {' '.join(words)}")
                    if len(words) > 1:
                        frame["foreign"] = (number(words[1], path), number(words[2], path),
                                            words[3] if len(words) == 4 else "N")
                elif word in MACRO_SKIPPED:
                    tokens.statement()
                else:
                    raise Unreadable(f"{path}: macro {name} holds '{word}', which is not read")
        else:
            raise Unreadable(f"{path}: '{word}' is not read")
    if not found:
        raise Unreadable(f"{path}: no macro {macro}")
    if frame["size"] is None:
        raise Unreadable(f"{path}: macro {macro} has no SIZE")
    return pins, obstructions, frame


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.groups, self.attributes, self.complex = kind, names, [], {}, {}

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = Tokens(path, LIBERTY_TOKEN.findall(text))

    def arguments():
        values = []
        while True:
            word = tokens.next()
            if word == ")":
                return values
            if word in ("(", "{", "}", ";", ":"):
                raise Unreadable(f"{path}: '{word}' inside an argument list")
            if word != ",":
                values.append(word.strip('"'))

    def body(group):
        while True:
            word = tokens.next()
            if word == "}":
                return group
            if word in ("(", ")", "{", ";", ":", ","):
                raise Unreadable(f"{path}: '{word}' where a name was expected")
            mark = tokens.next()
            if mark == ":":
                value = []
                while True:
                    part = tokens.next()
                    if part == ";":
                        break
                    if part in ("{", "}", ":", "(", ")"):
                        raise Unreadable(f"{path}: attribute {word} has no ';'")
                    value.append(part.strip('"'))
                group.attributes[word] = " ".join(value)
            elif mark == "(":
                values = arguments()
                after = tokens.next()
                if after == "{":
                    group.groups.append(body(Group(word, values)))
                elif after == ";":
                    group.complex[word] = values
                else:
                    raise Unreadable(f"{path}: '{after}' after {word}(...)")
            else:
                raise Unreadable(f"{path}: '{mark}' after {word}")

    tokens.expect("library", "(")
    library = Group("library", arguments())
    tokens.expect("{")
    body(library)
    if tokens.at != len(tokens.words):
        raise Unreadable(f"{path}: text after the library group")
    return library


def table_least(path, table, where):
    """The smallest entry of a delay table's values."""
    try:
        entries = [float(entry) for row in table.complex["values"] for entry in row.split(",") if entry.strip()]
    except KeyError:
        raise Unreadable(f"{path}: {table.kind} of {where} has no values")
    except ValueError:
        raise Unreadable(f"{path}: {table.kind} of {where} has a value that is no number")
    if not entries:
        raise Unreadable(f"{path}: {table.kind} of {where} has no values")
    return min(entries)


def read_liberty(path, cell_name):
    """Pins, supplies, timing arcs {pin: {(related pin, timing type)}}, the least clock-to-output delay
    {(pin, related pin, timing type, table): ns}, name and corner of a one-cell library."""
    library = parse_liberty(path)
    cells = library.each("cell")
    if [cell.names for cell in cells] != [[cell_name]]:
        raise Unreadable(f"{path}: cells {[cell.names for cell in cells]}, not one {cell_name}")
    cell = cells[0]
    types = {}
    for bus_type in library.each("type") + cell.each("type"):
        try:
            types[bus_type.names[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: type {bus_type.names} has no bit range")
    pins, supplies, arcs, outputs = {}, {}, {}, {}

    def add(name, direction):
        if direction not in DIRECTIONS:
            raise Unreadable(f"{path}: pin {name} has direction {direction}")
        if name in pins:
            raise Unreadable(f"{path}: pin {name} twice")
        pins[name] = DIRECTIONS[direction]

    def timing(name, *groups):
        for group in groups:
            for arc in group.each("timing"):
                timing_type = arc.attributes.get("timing_type", "combinational")
                for related in arc.attributes.get("related_pin", "").split():
                    arcs.setdefault(name, set()).add((related, timing_type))
                    if timing_type not in ("rising_edge", "falling_edge"):
                        continue
                    for table in arc.groups:
                        if table.kind in ("cell_rise", "cell_fall"):
                            key = (name, related, timing_type, table.kind)
                            least = table_least(path, table, f"{name} from {related}")
                            outputs[key] = min(least, outputs.get(key, least))

    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                add(name, group.attributes.get("direction"))
                timing(name, group)
        elif group.kind == "bus":
            name = group.names[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}: bus {name} has no type")
            members = [(member, pin.attributes.get("direction", group.attributes.get("direction")))
                       for pin in group.each("pin") for member in pin.names]
            expected = bits(name, types[bus_type])
            if sorted(member for member, _ in members) != sorted(expected):
                raise Unreadable(f"{path}: pins of bus {name} are not bits {expected[0]} to {expected[-1]}")
            for member, direction in members:
                add(member, direction)
            for pin in group.each("pin"):
                for member in pin.names:
                    timing(member, group, pin)
        elif group.kind == "pg_pin":
            supplies[group.names[0]] = group.attributes.get("pg_type")
        elif group.kind in ("bundle", "pin_group"):
            raise Unreadable(f"{path}: {group.kind} {group.names} is not read")
    try:
        corner = (float(library.attributes["nom_temperature"]), float(library.attributes["nom_voltage"]))
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: no nominal temperature or voltage")
    return {"pins": pins, "supplies": supplies, "arcs": arcs, "outputs": outputs, "name": library.names[0],
            "corner": corner}


def corner_conditions(corner):
    """Temperature and voltage of a corner named like ss_100C_1v60 or ff_n40C_1v95."""
    found = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not found:
        raise Unreadable(f"corner {corner} is not named as process_temperatureC_voltage")
    sign, degrees, volts, hundredths = found.groups()
    return (-1 if sign else 1) * float(degrees), float(f"{volts}.{hundredths}")


def scan_arcs(label, model, ports, scan_in, scan_out, clocks):
    """Setup and hold at every scan input and clock to output at every scan output, from one clock port."""
    lines, counts = [], {}
    for bus, kinds in ((scan_in, {"setup": "setup", "hold": "hold"}), (scan_out, {"clock-to-output": "edge"})):
        members = [name for name in ports if re.fullmatch(rf"{re.escape(bus)}\[\d+\]", name)]
        if not members:
            lines.append(f"{label}: the netlist has no port {bus}")
        shown_kinds = " and ".join(kinds)
        for name in members:
            arcs = model["arcs"].get(name, set())
            found = [clock for clock in clocks
                     if all(any(pin == clock and kind in timing_type for pin, timing_type in arcs)
                            for kind in kinds.values())]
            if not found:
                lines.append(f"{label}: {name} has no {shown_kinds} arcs from {' or '.join(clocks)}")
            for clock in found:
                counts.setdefault(f"{bus} {shown_kinds}", Counter())[clock] += 1
    return lines, counts


def corner_order(label, faster, slower, faster_corner, slower_corner):
    """Clock-to-output arcs that are missing at one of two corners, or not faster at the faster one. A model
    written with several corners loaded carries the slow corner's delays at the fast one."""
    lines = []
    for key in sorted(set(faster["outputs"]) | set(slower["outputs"])):
        name, related, timing_type, table = key
        arc = f"{name} from {related} ({timing_type}, {table})"
        if key not in faster["outputs"] or key not in slower["outputs"]:
            missing = faster_corner if key not in faster["outputs"] else slower_corner
            lines.append(f"{label}: {arc} has no model at {missing}")
        elif faster["outputs"][key] >= slower["outputs"][key]:
            lines.append(f"{label}: {arc} takes {faster['outputs'][key]:.4f} ns at {faster_corner}, not less than "
                         f"{slower['outputs'][key]:.4f} ns at {slower_corner}")
    return lines


def same_clock_pins(label, model, reference, reference_label):
    """Pins that relate to other clock pins than in the reference model."""
    lines = []
    for name in sorted(set(model["arcs"]) & set(reference["arcs"])):
        related = sorted({pin for pin, _ in model["arcs"][name]})
        expected = sorted({pin for pin, _ in reference["arcs"][name]})
        if related != expected:
            lines.append(f"{label}: {name} relates to {', '.join(related)}, the {reference_label} to "
                         f"{', '.join(expected)}")
    return lines


# SPEF

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS",
               "*GROUND_NETS"}


def read_spef_ports(path):
    """Design and ports of a SPEF, read up to its first net."""
    design, names, ports, section = None, {}, {}, "header"
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                if words[0] in ("*NAME_MAP", "*PORTS"):
                    section = words[0]
                elif words[0] in ("*D_NET", "*R_NET", "*DEFINE", "*PDEFINE"):
                    break
                elif section == "header":
                    if words[0] not in SPEF_HEADER:
                        raise Unreadable(f"{path}: header line '{line.strip()}' is not read")
                    if words[0] == "*DESIGN":
                        design = words[1].strip('"')
                elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1].replace("\\", "")
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    port = names.get(words[0], words[0].replace("\\", ""))
                    ports[port] = DIRECTIONS[words[1]]
                else:
                    raise Unreadable(f"{path}: line '{line.strip()}' in {section} is not read")
            else:
                raise Unreadable(f"{path}: no net")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    return design, ports


# pin places

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def placed(rect, orientation, dx, dy):
    x1, y1 = ORIENTATIONS[orientation](rect[0], rect[1])
    x2, y2 = ORIENTATIONS[orientation](rect[2], rect[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def shown(layer, rect):
    return f"{layer} ({' '.join(str(value) for value in rect)})"


class Frame:
    """Takes the LEF's microns to the DEF's units and die coordinates."""

    def __init__(self, lef_path, lef_frame, units, die):
        self.path, self.units, self.die = lef_path, units, die
        self.origin, self.foreign = lef_frame["origin"], lef_frame["foreign"]
        self.size = lef_frame["size"]

    def unit(self, value, where):
        scaled = value * self.units
        if scaled != scaled.to_integral_value():
            raise Unreadable(f"{self.path}: {where} at {value} um lies off the DEF's grid of 1/{self.units} um")
        return int(scaled)

    def rect(self, rect, where):
        x1, y1, x2, y2 = rect
        origin_x, origin_y = self.origin
        return (self.unit(x1 + origin_x, where) + self.die[0], self.unit(y1 + origin_y, where) + self.die[1],
                self.unit(x2 + origin_x, where) + self.die[0], self.unit(y2 + origin_y, where) + self.die[1])

    def from_foreign(self, rect):
        """A rectangle of the foreign cell, in microns, where the LEF would have it."""
        foreign_x, foreign_y, orientation = self.foreign
        return placed(rect, orientation, foreign_x, foreign_y)


def lef_places(path, pins, frame):
    """{pin: sorted [(layer, rect)]} in the DEF's units and die coordinates."""
    places = {}
    for name, pin in pins.items():
        if pin["others"]:
            raise Unreadable(f"{path}: pin {name} has {', '.join(sorted(set(pin['others'])))} shapes, whose place is "
                             "not read")
        places[name] = sorted((layer, frame.rect(rect, f"pin {name}")) for layer, rect in pin["rects"])
    return places


DEF_TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')
DEF_PIN_WORDS = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1,
                 "GROUNDSENSITIVITY": 1}


def read_def_pins(path):
    """Units, die corners and {pin: sorted [(layer, rect)]} of a DEF's PINS section."""
    units, die, section, count = None, None, None, None
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if section is not None:
                    if words[:2] == ["END", "PINS"]:
                        break
                    section.append(line)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) < 2:
                        raise Unreadable(f"{path}: DIEAREA line '{line.strip()}' is not read")
                    xs, ys = [int(x) for x, _ in points], [int(y) for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    count, section = int(words[1]), []
            else:
                raise Unreadable(f"{path}: no END PINS")
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or no DIEAREA ahead of the PINS")

    words = DEF_TOKEN.findall("".join(section))
    pins, at = {}, 0

    def point():
        nonlocal at
        if words[at:at + 4][0::3] != ["(", ")"]:
            raise Unreadable(f"{path}: point expected at '{' '.join(words[at:at + 4])}'")
        x, y = int(words[at + 1]), int(words[at + 2])
        at += 4
        return x, y

    try:
        while at < len(words):
            if words[at] != "-":
                raise Unreadable(f"{path}: PINS has '{words[at]}' where a pin was expected")
            name, at = words[at + 1], at + 2
            if name in pins:
                raise Unreadable(f"{path}: pin {name} twice in PINS")
            shapes, port, places = [], [], []
            while words[at] != ";":
                if words[at] != "+":
                    raise Unreadable(f"{path}: pin {name} has '{words[at]}' where '+' was expected")
                key, at = words[at + 1], at + 2
                if key in DEF_PIN_WORDS:
                    at += DEF_PIN_WORDS[key]
                elif key.startswith("ANTENNA"):
                    while words[at] not in ("+", ";"):
                        at += 1
                elif key == "PORT":
                    if port:
                        places.append(port)
                    port = []
                elif key == "LAYER":
                    layer, at = words[at], at + 1
                    while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        at += 2
                    first = point()
                    second = point()
                    port.append(("shape", layer, first + second))
                elif key in ("PLACED", "FIXED", "COVER"):
                    x, y = point()
                    if words[at] not in ORIENTATIONS:
                        raise Unreadable(f"{path}: pin {name} has orientation '{words[at]}'")
                    port.append(("place", (x, y, words[at])))
                    at += 1
                else:
                    raise Unreadable(f"{path}: pin {name} holds '+ {key}', which is not read")
            at += 1
            places.append(port)
            for port in places:
                where = [item[1] for item in port if item[0] == "place"]
                if len(where) != 1:
                    raise Unreadable(f"{path}: a port of pin {name} has {len(where)} placements")
                x, y, orientation = where[0]
                shapes += [(item[1], placed(item[2], orientation, x, y)) for item in port if item[0] == "shape"]
            pins[name] = sorted(shapes)
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: the PINS section ends early or holds a number that is not read")
    if len(pins) != count:
        raise Unreadable(f"{path}: PINS {count} lists {len(pins)} pins")
    return units, die, pins


def read_layer_map(path):
    """{'met2.pin': (69, 16), ...} from the LEF/DEF layer map of a KLayout technology file."""
    text = read_text(path)
    found = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, flags=re.S)
    if not found:
        raise Unreadable(f"{path}: no LEF/DEF layer map")
    entries = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", found.group(1))
    if not entries:
        raise Unreadable(f"{path}: the LEF/DEF layer map is empty")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_gds_pins(path, top, layer_map, layers, frame):
    """Pin shapes, labels and drawn rectangles of the top cell on the given layers, in the DEF's frame."""
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("the GDS is read with the klayout module, which this Python lacks (use $PYTHON_EXE)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise Unreadable(f"{path}: top cells {tops}, not {top} alone")
    cell = layout.top_cell()
    scale = Decimal(repr(layout.dbu))

    def to_def(box):
        rect = tuple(Decimal(value) * scale for value in (box.left, box.bottom, box.right, box.top))
        return frame.rect(frame.from_foreign(rect), "a GDS shape")

    found = {"pins": {}, "labels": [], "drawn": {}, "odd": []}
    for layer in layers:
        for purpose in ("pin", "label", "drawing"):
            if f"{layer}.{purpose}" not in layer_map:
                raise Unreadable(f"the layer map has no {layer}.{purpose}")
        pin_layer, label_layer, drawn_layer = (layout.find_layer(*layer_map[f"{layer}.{purpose}"])
                                               for purpose in ("pin", "label", "drawing"))
        pins, drawn = [], set()
        if pin_layer is not None:
            for shape in cell.shapes(pin_layer).each():
                if shape.is_text():
                    continue
                polygon = shape.polygon
                if polygon is None or not polygon.is_box():
                    found["odd"].append(f"GDS {layer}.pin: a shape that is no rectangle, around {polygon.bbox()}")
                    continue
                pins.append(to_def(polygon.bbox()))
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each(db.Shapes.STexts):
                text = shape.text
                x, y, _, _ = to_def(db.Box(text.x, text.y, text.x, text.y))
                found["labels"].append((text.string, layer, x, y))
        if drawn_layer is not None:
            for shape in cell.shapes(drawn_layer).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
                if shape.polygon.is_box():
                    drawn.add(to_def(shape.polygon.bbox()))
        found["pins"][layer], found["drawn"][layer] = pins, drawn
    for name, (number, datatype) in sorted(layer_map.items()):
        layer, purpose = name.rsplit(".", 1)
        index = layout.find_layer(number, datatype)
        if purpose in ("pin", "label") and layer not in layers and index is not None and \
                not cell.shapes(index).is_empty():
            found["odd"].append(f"GDS {name}: {cell.shapes(index).size()} shapes on a layer without LEF pins")
    return found


def compare_places(lef, def_pins, gds):
    """Differences between the LEF's pin shapes and those of the DEF and the GDS, as lines."""
    lines = []
    for name in sorted(set(lef) | set(def_pins)):
        if name not in def_pins:
            lines.append(f"pin {name}: in the LEF, not in the DEF's PINS")
        elif name not in lef:
            lines.append(f"pin {name}: in the DEF's PINS, not in the LEF")
        else:
            have, other = Counter(lef[name]), Counter(def_pins[name])
            lines += [f"pin {name}: LEF shape {shown(*shape)} is not in the DEF" for shape in sorted(have - other)]
            lines += [f"pin {name}: DEF shape {shown(*shape)} is not in the LEF" for shape in sorted(other - have)]

    owners = {}
    for name, shapes in lef.items():
        for layer, rect in shapes:
            owners.setdefault((layer, rect), set()).add(name)
    have = Counter(shape for shapes in lef.values() for shape in shapes)
    other = Counter((layer, rect) for layer, rects in gds["pins"].items() for rect in rects)
    for shape in sorted(have - other):
        lines.append(f"pin {', '.join(sorted(owners[shape]))}: LEF shape {shown(*shape)} is not a pin shape in the GDS")
    for shape in sorted(other - have):
        lines.append(f"GDS {shape[0]}.pin: shape {shown(*shape)} is no LEF pin shape")
    for layer, rects in sorted(gds["pins"].items()):
        for rect in sorted(set(rects) - gds["drawn"][layer]):
            lines.append(f"GDS {layer}.pin: shape {shown(layer, rect)} has no equal rectangle on {layer}.drawing")
    lines += gds["odd"]

    labelled = set()
    for text, layer, x, y in sorted(gds["labels"]):
        if text not in lef:
            lines.append(f"GDS {layer}.label: '{text}' at ({x} {y}) names no LEF pin")
        elif not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                     for shape_layer, rect in lef[text]):
            lines.append(f"GDS {layer}.label: '{text}' at ({x} {y}) lies on no {layer} shape of that pin in the LEF")
        else:
            labelled.add(text)
    lines += [f"pin {name}: no label on its shapes in the GDS" for name in sorted(set(lef) - labelled)]
    return lines


# comparison

def compare(label, expected, found):
    """Differences between two {port: direction} maps, as lines."""
    lines = []
    for name in sorted(set(expected) - set(found)):
        lines.append(f"{label}: port {name} is missing")
    for name in sorted(set(found) - set(expected)):
        lines.append(f"{label}: {name} is no port of the netlist")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            lines.append(f"{label}: {name} is {found[name]}, the netlist has {expected[name]}")
    return lines


def counted(ports):
    counts = Counter(ports.values())
    return ", ".join(f"{counts[direction]} {direction}" for direction in ("input", "output", "inout")
                     if counts[direction])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supplies")
    parser.add_argument("--netlist-pg", required=True, help="netlist with supply ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the final layout, whose PINS the LEF must match and from which the SPEF must come")
    parser.add_argument("--gds", required=True, help="the GDS, whose top pins and labels the LEF must match")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--liberty-dir", required=True, help="folder of the models TOP_MODE_CORNER.lib")
    parser.add_argument("--modes", nargs="+", required=True, help="modes, the first being the functional one")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--corner-speed", nargs="+", required=True,
                        help="the corners from the fastest to the slowest, by which every clock-to-output arc "
                             "must be ordered")
    parser.add_argument("--shift-mode", help="the mode whose models must time the scan ports")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports")
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--obstructed", default="met1,met2,met3,met4", help="layers the LEF must obstruct")
    parser.add_argument("--supply-layer", default="met5", help="the one layer of the supply pins")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run that wrote the SPEF")
    options = parser.parse_args()
    modes, corners, clocks = options.modes, options.corners, options.clocks
    if sorted(options.corner_speed) != sorted(corners):
        parser.error(f"--corner-speed {' '.join(options.corner_speed)} is not an order of the corners "
                     f"{' '.join(corners)}")

    errors = []
    try:
        ports = read_netlist(options.netlist, options.top)
        print(f"netlist   {options.netlist}: {len(ports)} ports ({counted(ports)})")

        pins, obstructions, lef_frame = read_lef(options.lef, options.top)
        supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        signals = {name: pin["direction"] for name, pin in pins.items() if name not in supplies}
        errors += compare("LEF", ports, signals)
        if not any(pin["use"] == "POWER" for pin in supplies.values()) or \
                not any(pin["use"] == "GROUND" for pin in supplies.values()):
            errors.append("LEF: no power pin or no ground pin")
        for name, pin in sorted(supplies.items()):
            if set(pin["layers"]) != {options.supply_layer}:
                errors.append(f"LEF: supply pin {name} has shapes on {sorted(pin['layers'])}")
        for layer in options.obstructed.split(","):
            if not obstructions[layer]:
                errors.append(f"LEF: no obstruction on {layer}")
        if obstructions[options.supply_layer]:
            errors.append(f"LEF: obstruction on {options.supply_layer} over the supply pins")
        print(f"LEF       {options.lef}: {len(signals)} signal pins, supplies "
              + ", ".join(f"{name} ({sum(pin['layers'].values())} shapes on {options.supply_layer})"
                          for name, pin in sorted(supplies.items()))
              + f"; obstructions on {', '.join(sorted(obstructions))}")

        with_supplies = read_netlist(options.netlist_pg, options.top)
        expected = dict(ports, **{name: "inout" for name in supplies})
        errors += compare("netlist with supplies", expected, with_supplies)
        print(f"netlist   {options.netlist_pg}: {len(with_supplies)} ports ({counted(with_supplies)})")

        # pin places
        units, die, def_pins = read_def_pins(options.def_file)
        frame = Frame(options.lef, lef_frame, units, die)
        size = (frame.unit(lef_frame["size"][0], "SIZE"), frame.unit(lef_frame["size"][1], "SIZE"))
        if size != (die[2] - die[0], die[3] - die[1]):
            errors.append(f"LEF: size {size[0]} by {size[1]}, the DEF's die {die[2] - die[0]} by {die[3] - die[1]}")
        places = lef_places(options.lef, pins, frame)
        layers = sorted({layer for shapes in places.values() for layer, _ in shapes})
        gds = read_gds_pins(options.gds, options.top, read_layer_map(options.layer_map), layers, frame)
        place_errors = compare_places(places, def_pins, gds)
        errors += place_errors
        shapes = Counter(layer for shapes in places.values() for layer, _ in shapes)
        print(f"places    {len(places)} pins, {sum(shapes.values())} shapes ("
              + ", ".join(f"{layer} {shapes[layer]}" for layer in layers)
              + f") in the LEF, the DEF's PINS and the GDS ({len(gds['labels'])} labels): "
              + ("the same" if not place_errors else f"{len(place_errors)} differences"))

        # timing models
        expected_models = {os.path.join(options.liberty_dir, f"{options.top}_{mode}_{corner}.lib"): (mode, corner)
                           for mode in modes for corner in corners}
        kinds = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]]
                 for name, pin in supplies.items()}
        models = {}
        for path, (mode, corner) in expected_models.items():
            if not os.path.isfile(path):
                errors.append(f"Liberty: no {mode} model at {corner} ({os.path.basename(path)})")
                continue
            model = read_liberty(path, options.top)
            errors += compare(f"Liberty {path}", ports, model["pins"])
            if model["supplies"] != kinds:
                errors.append(f"Liberty {path}: supplies {model['supplies']}, the LEF has {kinds}")
            name = os.path.splitext(os.path.basename(path))[0]
            if model["name"] != name:
                errors.append(f"Liberty {path}: library {model['name']}, not {name}")
            conditions = corner_conditions(corner)
            if any(abs(found - wanted) > 1e-6 for found, wanted in zip(model["corner"], conditions)):
                errors.append(f"Liberty {path}: nominal {model['corner'][0]:g} C and {model['corner'][1]:g} V, "
                              f"not {conditions[0]:g} C and {conditions[1]:g} V")
            print(f"Liberty   {path}: {len(model['pins'])} pins, supplies {', '.join(sorted(model['supplies']))}, "
                  f"library {model['name']} at {model['corner'][0]:g} C and {model['corner'][1]:g} V")
            models[mode, corner] = model
        for path in sorted(set(glob.glob(os.path.join(options.liberty_dir, "*.lib"))) - set(expected_models)):
            errors.append(f"Liberty: {path} is no model of the modes {', '.join(modes)} and corners checked")

        if options.shift_mode:
            if options.shift_mode not in modes:
                raise Unreadable(f"shift mode {options.shift_mode} is not among the modes {', '.join(modes)}")
            for corner in corners:
                if (options.shift_mode, corner) not in models:
                    continue
                label = f"Liberty {options.shift_mode} at {corner}"
                lines, counts = scan_arcs(label, models[options.shift_mode, corner], ports, options.scan_in,
                                          options.scan_out, clocks)
                errors += lines
                print(f"          {options.shift_mode} at {corner}: "
                      + "; ".join(f"{arcs} from "
                                  + ", ".join(f"{clock} {found[clock]}" for clock in clocks if clock in found)
                                  for arcs, found in counts.items()))
        for corner in corners:
            if (modes[0], corner) not in models:
                continue
            for mode in modes[1:]:
                if (mode, corner) in models:
                    lines = same_clock_pins(f"Liberty {mode} at {corner}", models[mode, corner],
                                            models[modes[0], corner], f"{modes[0]} model")
                    errors += lines[:5]
                    if len(lines) > 5:
                        errors.append(f"Liberty {mode} at {corner}: {len(lines) - 5} more pins relate to other clock "
                                      f"pins than in the {modes[0]} model")

        for mode in modes:
            speed = [corner for corner in options.corner_speed if (mode, corner) in models]
            for faster_corner, slower_corner in zip(speed, speed[1:]):
                lines = corner_order(f"Liberty {mode}", models[mode, faster_corner], models[mode, slower_corner],
                                     faster_corner, slower_corner)
                errors += lines[:5]
                if len(lines) > 5:
                    errors.append(f"Liberty {mode}: {len(lines) - 5} more clock-to-output arcs out of order "
                                  f"between {faster_corner} and {slower_corner}")
                arcs = models[mode, faster_corner]["outputs"]
                if not arcs:
                    errors.append(f"Liberty {mode} at {faster_corner}: no clock-to-output arc")
                elif not lines:
                    ratio = max(arcs[key] / models[mode, slower_corner]["outputs"][key] for key in arcs
                                if models[mode, slower_corner]["outputs"][key] > 0)
                    print(f"          {mode}: {len(arcs)} clock-to-output tables faster at {faster_corner} than at "
                          f"{slower_corner} (at most {ratio:.2f} of it)")

        if not options.spef:
            errors.append("no SPEF given")
        for path in options.spef:
            design, spef_ports = read_spef_ports(path)
            if design != options.top:
                errors.append(f"SPEF {path}: design {design}")
            errors += compare(f"SPEF {path}", ports, spef_ports)
            print(f"SPEF      {path}: {len(spef_ports)} ports")

        if options.signoff_report:
            try:
                with open(options.signoff_report) as file:
                    inputs = json.load(file)["inputs"]
                with open(options.def_file, "rb") as file:
                    digest = hashlib.sha256(file.read()).hexdigest()
            except (OSError, ValueError, KeyError) as error:
                raise Unreadable(f"{options.signoff_report}: {error}")
            if digest not in inputs.values():
                errors.append(f"SPEF: the sign-off run of {options.signoff_report} read another DEF than "
                              f"{options.def_file}")
            else:
                print(f"SPEF      extracted by the sign-off run of {options.signoff_report} from {options.def_file}")
    except Unreadable as error:
        print(f"VIEWS FAIL: {error}")
        return 2

    for line in errors:
        print(line)
    if errors:
        print(f"VIEWS FAIL: {len(errors)} mismatches")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
