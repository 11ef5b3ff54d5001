#!/usr/bin/env python3
"""Holds the hand-off views of a block to the ports of its netlist."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
from collections import Counter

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
MACRO_SKIPPED = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY",
                 "FIXEDMASK"}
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


def read_geometry(tokens, where):
    """Layers that carry shapes, up to the END of a PORT or OBS."""
    layers, layer = Counter(), None
    while True:
        word = tokens.next()
        if word == "END":
            return layers
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in SHAPES:
            if layer is None:
                raise Unreadable(f"{tokens.path}: {where} has a shape before its first LAYER")
            layers[layer] += 1
        elif word == "VIA":
            layers[f"via {words[-1]}"] += 1
        elif word not in ("WIDTH", "CLASS"):
            raise Unreadable(f"{tokens.path}: {where} holds '{word}', which is not read")


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "layers": Counter()}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return pin
        if word == "PORT":
            pin["layers"] += read_geometry(tokens, f"pin {name}")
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
    tokens = Tokens(path, LEF_TOKEN.findall(re.sub(r"#[^\n]*", " ", read_text(path))))
    pins, obstructions, found = {}, Counter(), False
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
                    obstructions += read_geometry(tokens, "OBS")
                elif word in MACRO_SKIPPED:
                    tokens.statement()
                else:
                    raise Unreadable(f"{path}: macro {name} holds '{word}', which is not read")
        else:
            raise Unreadable(f"{path}: '{word}' is not read")
    if not found:
        raise Unreadable(f"{path}: no macro {macro}")
    return pins, obstructions


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.groups, self.attributes = kind, names, [], {}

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
                elif after != ";":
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


def read_liberty(path, cell_name):
    """Pins, supplies, timing arcs {pin: {(related pin, timing type)}}, name and corner of a one-cell library."""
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
    pins, supplies, arcs = {}, {}, {}

    def add(name, direction):
        if direction not in DIRECTIONS:
            raise Unreadable(f"{path}: pin {name} has direction {direction}")
        if name in pins:
            raise Unreadable(f"{path}: pin {name} twice")
        pins[name] = DIRECTIONS[direction]

    def timing(name, *groups):
        for group in groups:
            for arc in group.each("timing"):
                for related in arc.attributes.get("related_pin", "").split():
                    arcs.setdefault(name, set()).add((related, arc.attributes.get("timing_type", "combinational")))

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
    return {"pins": pins, "supplies": supplies, "arcs": arcs, "name": library.names[0], "corner": corner}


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
    parser.add_argument("--liberty-dir", required=True, help="folder of the models TOP_MODE_CORNER.lib")
    parser.add_argument("--modes", nargs="+", required=True, help="modes, the first being the functional one")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--shift-mode", help="the mode whose models must time the scan ports")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports")
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--obstructed", default="met1,met2,met3,met4", help="layers the LEF must obstruct")
    parser.add_argument("--supply-layer", default="met5", help="the one layer of the supply pins")
    parser.add_argument("--def", dest="def_file", help="the layout that the SPEF must be extracted from")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run that wrote the SPEF")
    options = parser.parse_args()
    modes, corners, clocks = options.modes, options.corners, options.clocks

    errors = []
    try:
        ports = read_netlist(options.netlist, options.top)
        print(f"netlist   {options.netlist}: {len(ports)} ports ({counted(ports)})")

        pins, obstructions = read_lef(options.lef, options.top)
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

        if not options.spef:
            errors.append("no SPEF given")
        for path in options.spef:
            design, spef_ports = read_spef_ports(path)
            if design != options.top:
                errors.append(f"SPEF {path}: design {design}")
            errors += compare(f"SPEF {path}", ports, spef_ports)
            print(f"SPEF      {path}: {len(spef_ports)} ports")

        if options.signoff_report or options.def_file:
            if not (options.signoff_report and options.def_file):
                raise Unreadable("--def and --signoff-report go together")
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
