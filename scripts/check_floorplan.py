#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the floorplan and scan targets of the specification."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 45.0
UTILIZATION_TOLERANCE = 2.5
EDGE_GAP = (20.0, 23.0)
MIN_CHANNEL = 60.0
MIN_ROW = 14.0
CHAINS = 16
BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE = "sky130_sram_1kbyte_1rw1r_32x256_8"
TOP_LAYER = "met4"
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

# (pattern, edge) for every port; the first match binds
PIN_EDGES = [
    (r"s_axis_", "west"),
    (r"m_axis_|est_", "east"),
    (r"s_axil_|irq$|axil_clk$|axil_rst_n$", "south"),
    (r"clk$|rst_n$|scan_", "north"),
]


def read_config(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def sections(path):
    """Statements of each DEF section, as lists of words."""
    found, name, statement = defaultdict(list), None, []
    header = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "ROWS"):
                name = words[0]
                statement = []
            elif words[0] == "ROW":
                found["ROW"].append(words)
            elif words[0] in ("DIEAREA", "UNITS"):
                header[words[0]] = words
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
            continue
        statement.extend(words)
        if statement and statement[-1] == ";":
            found[name].append(statement)
            statement = []
    return found, header


def parse_def(path):
    found, header = sections(path)
    dbu = float(header["UNITS"][3])
    die = [float(value) / dbu for value in header["DIEAREA"] if re.match(r"^-?\d+$", value)]
    components = {}
    for words in found["COMPONENTS"]:
        name, master = words[1], words[2]
        place, orient = None, "N"
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
                orient = words[at + 5]
        components[name] = (master, place, orient)
    pins = {}
    for words in found["PINS"]:
        name, layer, place = words[1], None, None
        for at, word in enumerate(words):
            if word == "LAYER":
                layer = words[at + 1]
            if word in ("PLACED", "FIXED", "FIRM"):
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
        pins[name] = (layer, place)
    nets, layers = {}, defaultdict(set)
    for words in found["NETS"]:
        name, members, at = words[1], [], 2
        while at < len(words) and words[at] == "(":
            members.append((words[at + 1], words[at + 2]))
            at += 4
        nets[name] = members
        for later, word in enumerate(words[at:]):
            if word in LAYER_ORDER:
                layers[name].add(word)
    rows = []
    for words in found["ROW"]:
        x, y = float(words[3]) / dbu, float(words[4]) / dbu
        count, step = int(words[7]), float(words[11]) / dbu
        rows.append((x, y, count * step))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "layers": layers, "rows": rows}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def box(component, sizes):
    master, place, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def check_utilization(report, floorplan, sizes, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    unswapped = 0
    for master, place, orient in floorplan["components"].values():
        width, height = sizes[master]
        if master in (BANK, TABLE):
            macro_area += width * height
        else:
            cell_area += width * height
        if re.match(r"sky130_fd_sc_hd__e?df", master):
            unswapped += 1
    report.check("scan swap before the utilization", unswapped == 0, f"{unswapped} plain flip-flops left")
    utilization = 100.0 * cell_area / (core_area - macro_area)
    report.check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the core less the macros, target {UTILIZATION_TARGET}% "
                 f"+/- {UTILIZATION_TOLERANCE} ({cell_area:.0f} um2 of cells and taps)")


def check_macros(report, design, sizes, core, halo):
    macros = {name: box(item, sizes) for name, item in design["components"].items() if item[0] in (BANK, TABLE)}
    banks = [name for name in macros if design["components"][name][0] == BANK]
    tables = [name for name in macros if design["components"][name][0] == TABLE]
    report.check("macro count", len(banks) == 8 and len(tables) == 1, f"{len(banks)} banks, {len(tables)} tables")
    if len(banks) != 8 or len(tables) != 1:
        return macros

    statuses = [name for name, item in design["components"].items() if item[0] in (BANK, TABLE) and item[1] is None]
    report.check("macros placed", not statuses, f"unplaced: {statuses}")

    # grid position of every macro from its centre
    width, height = core[2] - core[0], core[3] - core[1]
    def cell_of(rect):
        x = ((rect[0] + rect[2]) / 2 - core[0]) / width
        y = ((rect[1] + rect[3]) / 2 - core[1]) / height
        return min(2, int(x * 3)), min(2, int(y * 3))
    places = {cell_of(macros[name]): name for name in banks}
    report.check("bank grid", len(places) == 8 and (1, 1) not in places and cell_of(macros[tables[0]]) == (1, 1),
                 f"occupied cells {sorted(places)}, table at {cell_of(macros[tables[0]])}")

    gaps = []
    for name in banks:
        rect = macros[name]
        column, row = cell_of(rect)
        if column == 0:
            gaps.append(rect[0] - core[0])
        if column == 2:
            gaps.append(core[2] - rect[2])
        if row == 0:
            gaps.append(rect[1] - core[1])
        if row == 2:
            gaps.append(core[3] - rect[3])
    report.check("outer banks inside the core edge", all(EDGE_GAP[0] <= gap <= EDGE_GAP[1] for gap in gaps),
                 f"gaps {min(gaps):.2f} to {max(gaps):.2f} um, wanted {EDGE_GAP[0]} to {EDGE_GAP[1]}")

    narrow = []
    names = list(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = macros[names[first]], macros[names[second]]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            if max(dx, dy) < MIN_CHANNEL:
                narrow.append((names[first], names[second], round(max(dx, dy), 2)))
    report.check("channels", not narrow, f"pairs closer than {MIN_CHANNEL} um: {narrow}")

    # Port 0 has its data on the bottom edge and its address on the left edge in R0 (N).
    faces_down = {"N": True, "FN": True, "S": False, "FS": False}
    faces_left = {"N": True, "FS": True, "S": False, "FN": False}
    wrong = []
    for name in banks:
        orient = design["components"][name][2]
        column, row = cell_of(macros[name])
        if orient not in faces_down:
            wrong.append((name, orient))
            continue
        if (row == 2 and not faces_down[orient]) or (row == 0 and faces_down[orient]):
            wrong.append((name, orient))
        if (column == 0 and faces_left[orient]) or (column == 2 and not faces_left[orient]):
            wrong.append((name, orient))
    if design["components"][tables[0]][2] != "N":
        wrong.append((tables[0], design["components"][tables[0]][2]))
    report.check("macro orientation", not wrong, f"port 0 not towards the channels: {wrong}")

    intruders = []
    for name, (master, place, orient) in design["components"].items():
        if master in (BANK, TABLE) or place is None:
            continue
        cell = (place[0], place[1], place[0] + sizes[master][0], place[1] + sizes[master][1])
        for macro, rect in macros.items():
            if (cell[0] < rect[2] + halo[0] - 0.01 and cell[2] > rect[0] - halo[0] + 0.01
                    and cell[1] < rect[3] + halo[1] - 0.01 and cell[3] > rect[1] - halo[1] + 0.01):
                intruders.append((name, macro))
    report.check("macro keep-out", not intruders, f"{len(intruders)} cells in a halo {intruders[:5]}")

    short = [row for row in design["rows"] if row[2] < MIN_ROW]
    report.check("rows beside macros", not short, f"{len(short)} row pieces under {MIN_ROW} um")
    return macros


def check_pins(report, design, macros):
    die = design["die"]
    wrong, behind, missing = [], [], []
    for name, (layer, place) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        edge = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
        if place is None or edge is None:
            missing.append(name)
            continue
        x, y = place
        at = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        if at[edge] > 1.0:
            wrong.append((name, edge))
        along = y if edge in ("west", "east") else x
        for rect in macros.values():
            low, high = (rect[1], rect[3]) if edge in ("west", "east") else (rect[0], rect[2])
            if low <= along <= high:
                behind.append(name)
                break
    report.check("pins placed", not missing, f"unplaced or unknown: {missing[:10]}")
    report.check("pin sides", not wrong, f"on the wrong edge: {wrong[:10]}")
    report.check("pins at channel mouths", not behind, f"behind a macro: {behind[:10]}")


def check_layers(report, design, settings):
    top = LAYER_ORDER.index(TOP_LAYER)
    flow = [settings.get(key, "") for key in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER")]
    report.check("flow routing layers", all(layer in LAYER_ORDER and LAYER_ORDER.index(layer) <= top for layer in flow),
                 f"MAX_ROUTING_LAYER {flow[0]}, MAX_CLK_ROUTING_LAYER {flow[1]}")
    high_pins = [name for name, (layer, place) in design["pins"].items()
                 if name not in ("VDD", "VSS") and (layer is None or LAYER_ORDER.index(layer) > top)]
    high_nets = [name for name, used in design["layers"].items() if any(LAYER_ORDER.index(l) > top for l in used)]
    report.check("signal layers", not high_pins and not high_nets,
                 f"pins above {TOP_LAYER}: {high_pins[:5]}, nets above it: {high_nets[:5]}")


def check_scan(report, design, directions):
    components, nets = design["components"], design["nets"]
    pin_net = {}
    for net, members in nets.items():
        for component, pin in members:
            pin_net[(component, pin)] = net

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if pin in design["pins"] and not pin.startswith(("scan_out", "m_axis_t", "s_axis_tready")):
                    return ("PIN", pin)
            elif directions.get(components[component][0], {}).get(pin) == "OUTPUT":
                return (component, pin)
        return None

    def clock_root(component):
        net = pin_net.get((component, "CLK")) or pin_net.get((component, "CLK_N"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for member, pin in nets[net] if member == "PIN"]
            if ports:
                return ports[0]
            found = driver(net)
            if found is None:
                return None
            inst = found[0]
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
        return None

    # spare flip-flops stay off the chains, tied low (specification, Spare cells)
    scan_cells = {name for name, item in components.items() if "SCD" in directions.get(item[0], {})}
    spare_flops = {name for name in scan_cells if re.fullmatch(r"spare_\d+_dff\d", name)}
    scan_flops = scan_cells - spare_flops

    def single_input(component):
        pins = directions.get(components[component][0], {})
        return [pin for pin, way in pins.items() if way == "INPUT"] == ["A"]

    def reached(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        scan_inputs, ports, queue, seen = [], [], [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in nets[net]:
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SCD" and component in scan_flops:
                    scan_inputs.append(component)
                elif directions.get(components[component][0], {}).get(pin) == "INPUT" and single_input(component):
                    outputs = [name for name, way in directions[components[component][0]].items() if way == "OUTPUT"]
                    queue.extend(pin_net.get((component, name)) for name in outputs)
        return scan_inputs, ports

    chained, chains = set(), []
    for index in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        members, ended = [], False
        while net is not None and len(members) <= len(scan_flops):
            loads, ports = reached(net)
            if f"scan_out[{index}]" in ports and not loads:
                ended = True
                break
            if len(loads) != 1:
                break
            members.append(loads[0])
            net = pin_net.get((loads[0], "Q"))
        chains.append((members, ended))
        chained.update(members)

    broken = [index for index, (members, ended) in enumerate(chains) if not ended or not members]
    report.check("scan chains", not broken, f"{CHAINS - len(broken)} of {CHAINS} run from scan_in to scan_out, "
                 f"lengths {[len(members) for members, ended in chains]}")
    report.check("scan coverage", chained == scan_flops,
                 f"{len(scan_flops - chained)} of {len(scan_flops)} scan flip-flops on no chain")
    linked = []
    for spare in sorted(spare_flops):
        shift_in = nets.get(pin_net.get((spare, "SCD")), [])
        if pin_net.get((spare, "Q")) is not None or any(
                member == "PIN" or (member in scan_cells and pin == "Q") for member, pin in shift_in):
            linked.append(spare)
    report.check("spare flip-flops off the chains", spare_flops and not linked,
                 f"{len(spare_flops)} spare flip-flops, {len(linked)} linked to a chain {linked[:3]}")

    mixed, domains = [], []
    for index, (members, ended) in enumerate(chains):
        roots = {clock_root(member) for member in members}
        domains.append(roots)
        if len(roots) != 1 or None in roots:
            mixed.append((index, sorted(str(root) for root in roots)))
    report.check("scan domain purity", not mixed, f"chains with other than one clock: {mixed}")
    host = [index for index, roots in enumerate(domains) if roots == {"axil_clk"}]
    host_flops = {flop for flop in scan_flops if clock_root(flop) == "axil_clk"}
    report.check("axil_clk chain", len(host) == 1 and set(chains[host[0]][0]) == host_flops if host else False,
                 f"chains on axil_clk: {host}, {len(host_flops)} axil_clk flip-flops")

    # a synchronizer's first stage drives the data pin of one register and nothing else
    first_stages = []
    for index, (members, ended) in enumerate(chains):
        if not members:
            continue
        tail = members[-1]
        loads = [(component, pin) for component, pin in nets.get(pin_net.get((tail, "Q")), [])
                 if component != "PIN" and directions.get(components[component][0], {}).get(pin) == "INPUT"]
        if len(loads) == 1 and loads[0][1] == "D" and loads[0][0] in scan_flops:
            first_stages.append((index, tail))
    report.check("scan chain ends", not first_stages, f"chains ending on a synchronizer's first stage: {first_stages}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", action="append", required=True, help="the flow's settings, then the design's")
    parser.add_argument("--floorplan", required=True, help="DEF right after the scan swap, taps and grid")
    parser.add_argument("--placed", required=True, help="DEF after placement, chains stitched")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes, directions = read_lef(args.lef)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo = (float(settings["MACRO_ROW_HALO_X"]), float(settings["MACRO_ROW_HALO_Y"]))
    report = Report()

    floorplan = parse_def(args.floorplan)
    placed = parse_def(args.placed)
    unknown = {item[0] for item in list(floorplan["components"].values()) + list(placed["components"].values())
               if item[0] not in sizes}
    report.check("masters known", not unknown, f"no LEF size for {sorted(unknown)[:5]}")
    if unknown:
        return 1

    check_utilization(report, floorplan, sizes, core)
    macros = check_macros(report, placed, sizes, core, halo)
    check_pins(report, placed, macros)
    check_layers(report, placed, settings)
    check_scan(report, placed, directions)
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
