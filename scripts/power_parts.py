#!/usr/bin/env python3
"""Power of a layout by part, from the sign-off's per-instance power table and the final netlist.

Parts: ring SRAMs, reference table, clock tree (the tree's own buffers, root and delay cells), clock gates,
flip-flops, other logic, and the sign-off's fixed power of each macro. Each clock gate's branch (the gate,
the tree cells under it and the registers and macros that it clocks) is summed as well, so that a gate's
saving can be read against its estimate. With --before, a second layout is set beside the first.

Instance names are those of the design's top, after the prefix that a wrapper puts before them (--prefix,
--before-prefix). The eight ring banks and the reference table must be found under it.

usage: power_parts.py INSTANCES.tsv NETLIST.v --limits LIMITS.toml [--prefix P] [--before INSTANCES.tsv NETLIST.v]
                      [--before-prefix P] [--gates]
"""

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
SEQUENTIAL = re.compile(r"__s?e?df\w*tp_\d+$|__s?dfxbp_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
TREE_NAME = re.compile(r"^(axil_)?clk_(tree|root|delay)")
CLOCK_INPUT = {"CLK", "clk0", "clk1"}

PARTS = ["ring SRAMs", "reference table", "clock tree", "clock gates", "flip-flops", "other logic"]
MACROS = {"ring SRAMs": 8, "reference table": 1}


def clean(name):
    return name.strip().replace("\\", "").strip()


def read_netlist(path):
    """instance -> (cell, {pin: net}), and net -> driving instance for the clock tree's cells and gates"""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, net in CONNECTION.findall(body.strip()):
            pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    if not instances:
        sys.exit(f"{path}: no cell instance read")
    drivers = {}
    for name, (cell, pins) in instances.items():
        if GATE.search(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = name
        elif TREE_NAME.match(name) and "X" in pins:
            drivers[pins["X"]] = name
    return instances, drivers


def read_power(path):
    power = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    if not power:
        sys.exit(f"{path}: no instance read")
    return power


def gate_of(name, instances, drivers):
    """the clock gate whose branch holds this instance's clock pin, or None"""
    cell, pins = instances[name]
    net = next((pins[pin] for pin in CLOCK_INPUT if pin in pins), None)
    if GATE.search(cell) or TREE_NAME.match(name):
        net = pins.get("A") if not GATE.search(cell) else None
    seen = 0
    while net in drivers and seen < 64:
        driver = drivers[net]
        if GATE.search(instances[driver][0]):
            return driver
        net = instances[driver][1].get("A")
        seen += 1
    return None


def part_of(name, cell, prefix):
    if cell.startswith("sky130_sram"):
        if name.startswith(prefix + "u_ring."):
            return "ring SRAMs"
        if name.startswith(prefix + "u_reftable."):
            return "reference table"
        sys.exit(f"{name}: an SRAM under neither {prefix}u_ring nor {prefix}u_reftable")
    if TREE_NAME.match(name):
        return "clock tree"
    if GATE.search(cell):
        return "clock gates"
    if SEQUENTIAL.search(cell):
        return "flip-flops"
    return "other logic"


def summary(instances_tsv, netlist, macro_mw, prefix):
    power = read_power(instances_tsv)
    instances, drivers = read_netlist(netlist)
    parts = defaultdict(lambda: [0, 0.0])
    gates = defaultdict(lambda: {"cells": 0, "registers": 0, "tree": 0, "macros": 0, "mw": 0.0})
    fixed = [0, 0.0]
    missing = 0
    for name, (cell, mw) in power.items():
        part = part_of(name, cell, prefix)
        parts[part][0] += 1
        parts[part][1] += mw
        if cell.startswith("sky130_sram"):
            if cell not in macro_mw:
                sys.exit(f"{instances_tsv}: no fixed power of {cell} in the limits")
            fixed[0] += 1
            fixed[1] += macro_mw[cell]
        if name not in instances:
            if part != "other logic":
                missing += 1
            continue
        if part in ("other logic",):
            continue
        gate = name if GATE.search(cell) else gate_of(name, instances, drivers)
        if gate is None:
            continue
        branch = gates[gate]
        branch["cells"] += 1
        branch["mw"] += mw
        if SEQUENTIAL.search(cell):
            branch["registers"] += 1
        elif cell.startswith("sky130_sram"):
            branch["macros"] += 1
        elif TREE_NAME.match(name):
            branch["tree"] += 1
    if missing:
        sys.exit(f"{netlist}: {missing} clock, register or macro instances of the power table are not in it")
    for part, count in MACROS.items():
        if parts[part][0] != count:
            sys.exit(f"{instances_tsv}: {parts[part][0]} instances of the {part} under '{prefix}', expected {count}")
    parts["fixed SRAM power"] = fixed
    return parts, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--limits", required=True, help="the specification's limits, for each macro's fixed power")
    parser.add_argument("--label", default="after")
    parser.add_argument("--prefix", default="", help="the wrapper's instance prefix, such as u_core.")
    parser.add_argument("--before", nargs=2, metavar=("INSTANCES", "NETLIST"))
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--before-prefix", default="")
    parser.add_argument("--gates", action="store_true", help="also list every clock gate's branch")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        sys.exit(f"{args.limits}: no [power] macro_mw")
    parts, gates = summary(args.instances, args.netlist, macro_mw, args.prefix)
    before = summary(*args.before, macro_mw, args.before_prefix) if args.before else None
    order = PARTS + ["fixed SRAM power"]
    header = f"{'part':22s} {args.label:>18s}"
    if before:
        header = f"{'part':22s} {args.before_label:>18s} {args.label:>18s} {'change mW':>10s}"
    print(header)
    total_after = total_before = 0.0
    for part in order:
        count, mw = parts.get(part, [0, 0.0])
        total_after += mw
        line = f"{part:22s} {mw:9.3f} ({count:6d})"
        if before:
            count_before, mw_before = before[0].get(part, [0, 0.0])
            total_before += mw_before
            line = f"{part:22s} {mw_before:9.3f} ({count_before:6d}) {mw:9.3f} ({count:6d}) {mw - mw_before:+10.3f}"
        print(line)
    if before:
        print(f"{'total':22s} {total_before:18.3f} {total_after:18.3f} {total_after - total_before:+10.3f}")
    else:
        print(f"{'total':22s} {total_after:18.3f}")
    if args.gates:
        print()
        print(f"{'clock gate':70s} {'regs':>5s} {'tree':>5s} {'macro':>5s} {'mW':>8s}")
        for gate in sorted(gates):
            branch = gates[gate]
            print(f"{gate:70s} {branch['registers']:5d} {branch['tree']:5d} {branch['macros']:5d} {branch['mw']:8.4f}")


if __name__ == "__main__":
    main()
