#!/usr/bin/env python3
"""Injects a sample of the fault list's claimed-detected faults into a copy of the routed netlist, one stuck
value a site selected at run time, and runs each fault's own detecting pattern in the simulator, which must
fail at an unmasked bit."""

import argparse
import math
import os
import random
import re
import shlex
import sys
import time

import gate_model
import pattern_file
import pattern_sim

KINDS = ["stem", "branch", "clock gate", "clear or preset", "sat", "random", "flush", "reset"]


def fault_kinds(row, circuit):
    """The kinds of pin and search that a fault stands for."""
    kinds = []
    name, pin = row["instance"], row["pin"]
    cell = circuit.cells.get(row["cell"])
    direction = cell["pins"].get(pin) if cell else None
    net = circuit.netlist.instances.get(name, {}).get(pin)
    if direction == "output":
        kinds.append("stem")
    elif direction == "input" and net is not None and len(circuit.netlist.loads.get(net, [])) > 1:
        kinds.append("branch")
    if cell and cell["clock_gate"] and pin in ("GATE", "SCE"):
        kinds.append("clock gate")
    if pin in ("RESET_B", "SET_B"):
        kinds.append("clear or preset")
    if row["found_by"] in ("sat", "random", "flush", "reset"):
        kinds.append(row["found_by"])
    return kinds


def draw(rows, circuit, count, seed):
    """About count faults of class DS or DI, spread over the kinds, drawn with a fixed seed."""
    generator = random.Random(seed)
    candidates = [row for row in rows if row["class"] in ("DS", "DI")]
    by_kind = {kind: [] for kind in KINDS}
    for row in candidates:
        row["kinds"] = fault_kinds(row, circuit)
        for kind in row["kinds"]:
            by_kind[kind].append(row)
    share = math.ceil(count / len(KINDS))
    chosen, seen = [], set()
    for kind in KINDS:
        pool = [row for row in by_kind[kind] if row["id"] not in seen]
        for row in generator.sample(pool, min(share, len(pool))):
            chosen.append(row)
            seen.add(row["id"])
    rest = [row for row in candidates if row["id"] not in seen]
    for row in generator.sample(rest, max(0, min(count - len(chosen), len(rest)))):
        chosen.append(row)
        seen.add(row["id"])
    return chosen, {kind: len(pool) for kind, pool in by_kind.items()}


def detecting_pattern(row, patterns):
    """The pattern that the fault list says detects the fault: its own for DS, the first flush for DI."""
    if row["class"] == "DS":
        return int(row["pattern"])
    if row["pattern"].isdigit():
        return int(row["pattern"])
    kind = "reset" if row["found_by"] == "reset" else "flush"
    return next((p["number"] for p in patterns.patterns if p["kind"] == kind), None)


def reference(net):
    return net + " " if net.startswith("\\") else net


def inject(source, destination, sites, top, fixed=False):
    """A copy of the netlist in which every site (instance, master, pin, direction) -> [(id, stuck)] passes
    through a select on the fault_select port; fixed holds the one given fault for good instead."""
    text = open(source).read()
    edits = []
    wires, assigns = [], []
    for number, ((name, master, pin, direction), faults) in enumerate(sorted(sites.items())):
        token = "\\" + name + " " if re.search(r"[^\w$]", name) else name
        match = re.search(r"\n\s*" + re.escape(master) + r"\s+" + re.escape(token) + r"\s*\(", text)
        if not match:
            raise ValueError(f"instance {name} ({master}) not found in {source}")
        end = text.find(";", match.end())
        pin_match = re.compile(r"\." + re.escape(pin) + r"\s*\(").search(text, match.end(), end)
        if not pin_match:
            raise ValueError(f"{name} has no connection on {pin}")
        close = text.find(")", pin_match.end())
        net = text[pin_match.end():close].strip()
        site = f"fault_site_{number}"
        edits.append((pin_match.end(), close, site))
        wires.append(f" wire {site};")
        held = site if direction == "output" else reference(net)
        chosen = held
        for fault_id, stuck in faults:
            value = f"1'b{stuck}"
            chosen = value if fixed else f"(fault_select == 32'd{fault_id}) ? {value} : {chosen}"
        if direction == "output":
            assigns.append(f" assign {reference(net)} = {chosen};")
        else:
            assigns.append(f" assign {site} = {chosen};")
    for start, close, site in sorted(edits, reverse=True):
        text = text[:start] + site + text[close:]
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not header:
        raise ValueError(f"module {top} not found")
    ending = text.find(");", header.end())
    body = "\n".join(wires + ([] if fixed else [" input [31:0] fault_select;"]))
    text = (text[:header.end()] + ("" if fixed else "fault_select,\n    ") + text[header.end():ending + 2] + "\n" +
            body + "\n" + text[ending + 2:])
    last = text.rfind("endmodule")
    text = text[:last] + "\n".join(assigns) + "\n" + text[last:]
    open(destination, "w").write(text)


def site_of(row, circuit):
    direction = circuit.cells[row["cell"]]["pins"][row["pin"]]
    return row["instance"], row["cell"], row["pin"], direction


def load_circuit(args):
    return gate_model.Circuit(gate_model.Netlist(args.netlist), gate_model.read_liberty(args.liberty),
                              gate_model.read_macro_pins(args.lef))


def run(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    patterns = pattern_file.PatternFile(args.patterns)
    rows = pattern_file.read_faults(args.faults)
    circuit = load_circuit(args)
    by_id = {row["id"]: row for row in rows}
    for row in rows:
        if row["instance"] not in circuit.netlist.instances or circuit.netlist.masters[row["instance"]] != row["cell"]:
            raise ValueError(f"fault {row['id']}: no instance {row['instance']} of {row['cell']} in the netlist")
    chosen, available = draw(rows, circuit, args.count, args.seed)
    if args.bad_class:
        # a fault that no pattern can detect, run as if detected by a capture pattern near the file's middle
        captures = [p["number"] for p in patterns.patterns if p["kind"] == "capture"]
        pool = [row for row in rows if row["class"] == args.bad_class and
                circuit.cells[row["cell"]]["pins"].get(row["pin"]) == "input" and
                circuit.netlist.instances[row["instance"]].get(row["pin"]) is not None]
        if not pool or not captures:
            raise ValueError(f"no connected input pin fault of class {args.bad_class}, or no capture pattern")
        row = dict(random.Random(args.seed).choice(pool))
        row.update({"kinds": ["bad input"], "bad": True, "class": "DS", "pattern": str(captures[len(captures) // 2])})
        chosen = [row]
    print(f"fault list: {len(rows)} faults; DS or DI of each kind: "
          + ", ".join(f"{kind} {available[kind]}" for kind in KINDS), flush=True)

    sites = {}
    for row in chosen:
        row["run_pattern"] = detecting_pattern(row, patterns)
        if row["run_pattern"] is None or row["run_pattern"] >= len(patterns.patterns):
            raise ValueError(f"fault {row['id']}: no detecting pattern {row['pattern']}")
        sites.setdefault(site_of(row, circuit), []).append((row["id"], row["stuck"]))
    netlist = os.path.join(work, "injected.v")
    inject(args.netlist, netlist, sites, circuit.netlist.top)
    files = pattern_sim.write_files(work, args.models, netlist)
    folder = pattern_sim.build_two_state(work, files, "-DFAULT_INJECTION")
    print(f"{len(chosen)} faults at {len(sites)} sites injected and built in {time.time() - started:.0f} s", flush=True)

    # the copy with no fault selected passes every pattern used, then each fault on its own pattern
    started = time.time()
    used = sorted({row["run_pattern"] for row in chosen})
    path = shlex.quote(os.path.abspath(args.patterns))
    commands = [(pattern_sim.two_state_command(folder, f"+patterns={path} +first={p} +last={p} +fault=0"),
                 os.path.join(work, f"good_{p}.log")) for p in used]
    commands += [(pattern_sim.two_state_command(folder, f"+patterns={path} +first={row['run_pattern']} "
                                                        f"+last={row['run_pattern']} +fault={row['id']}"),
                  os.path.join(work, f"fault_{row['id']}.log")) for row in chosen]
    codes = pattern_sim.run_all(args.jobs, commands, work)
    results = [pattern_sim.read_log(log, code) for (command, log), code in zip(commands, codes)]
    failed = False
    good = results[:len(used)]
    for number, result in zip(used, good):
        if not result["passed"]:
            failed = True
            print(f"FAIL no fault selected, pattern {number}: {result.get('error') or result['problems'][:1]}")
    print(f"{'PASS' if not failed else 'FAIL'} injected copy with no fault selected: {len(used)} patterns pass",
          flush=True)

    caught = {kind: [0, 0] for kind in KINDS + ["bad input"]}
    hits = 0
    for row, result in zip(chosen, results[len(used):]):
        kind_of = patterns.patterns[row["run_pattern"]]["kind"]
        mismatches = [line for line in result["problems"] if line.startswith("MISMATCH")]
        detected = "error" not in result and not result["passed"] and bool(mismatches)
        where = mismatches[0].split(": ")[0].replace("MISMATCH ", "") if mismatches else \
            result.get("error", "no mismatch")
        label = (f"fault {row['id']} {row['instance']} {row['pin']} stuck-at-{row['stuck']} {row['class']} "
                 f"{row['found_by']} [{', '.join(row['kinds'])}] pattern {row['run_pattern']} ({kind_of})")
        if "error" in result:
            print(f"FAIL {label}: run failed: {result['error']}")
            failed = True
        elif detected:
            hits += 1
            print(f"CAUGHT {label}: {result['mismatches']} mismatches, first {where}")
        else:
            print(f"NOT CAUGHT {label}: its pattern passes")
            failed = True
        for kind in row["kinds"]:
            caught[kind][0] += 1
            caught[kind][1] += detected
    print("by kind (injected, caught): " + ", ".join(f"{kind} {n}/{c}" for kind, (n, c) in caught.items() if n))
    total = len(chosen)
    missing = [kind for kind in KINDS if available[kind] and not caught[kind][0] and not args.bad_class]
    if missing:
        print(f"FAIL no fault drawn of the kinds {missing}")
        failed = True
    print(f"{'PASS' if not failed else 'FAIL'} fault injection: {hits} of {total} faults caught at an unmasked bit "
          f"of their own pattern; runs {time.time() - started:.0f} s")
    return 1 if failed else 0


def hardwire(args):
    """A copy of the netlist with one fault held for good, for the pattern simulation's bad input; prints the
    detecting pattern."""
    patterns = pattern_file.PatternFile(args.patterns)
    rows = pattern_file.read_faults(args.faults)
    circuit = load_circuit(args)
    generator = random.Random(args.seed)
    pool = [row for row in rows if row["class"] == "DS" and row["found_by"] in ("random", "sat") and
            circuit.cells.get(row["cell"], {}).get("pins", {}).get(row["pin"]) == "output"]
    if not pool:
        raise ValueError("no detected stem fault")
    row = generator.choice(pool)
    inject(args.netlist, args.out, {site_of(row, circuit): [(row["id"], row["stuck"])]}, circuit.netlist.top,
           fixed=True)
    print(f"{detecting_pattern(row, patterns)} fault {row['id']} {row['instance']} {row['pin']} stuck-at-{row['stuck']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("run", "hardwire"):
        command = commands.add_parser(name)
        command.add_argument("--patterns", required=True)
        command.add_argument("--faults", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--liberty", required=True)
        command.add_argument("--lef", action="append", required=True, help="macro LEF views")
        command.add_argument("--seed", type=int, default=1)
        if name == "run":
            command.add_argument("--models", nargs="+", required=True)
            command.add_argument("--work", required=True)
            command.add_argument("--jobs", type=int, default=4)
            command.add_argument("--count", type=int, default=100)
            command.add_argument("--bad-class", help="run one fault of this class (UU, TI) alone as if detected")
        else:
            command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return run(args) if args.command == "run" else hardwire(args)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
