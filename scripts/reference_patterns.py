#!/usr/bin/env python3
"""Writes a pattern file in the production test format from the checks' own three-valued simulation of a
netlist: a chain flush, random capture patterns and a reset pattern for each reset port."""

import argparse
import random
import sys

import gate_model

CLOCKS = ("clk", "axil_clk")
HELD = (("scan_mode", 1), ("rst_n", 1), ("axil_rst_n", 1))
CHAINS = 16


def load_circuit(args):
    cells = gate_model.read_liberty(args.liberty)
    netlist = gate_model.Netlist(args.netlist)
    return gate_model.Circuit(netlist, cells, gate_model.read_macro_pins(args.lef))


def data_ports(netlist):
    special = set(CLOCKS) | {port for port, _ in HELD} | {"scan_en"}
    inputs = [port for port, way in netlist.ports.items()
              if way == "input" and port not in special and not port.startswith("scan_in[")]
    outputs = [port for port, way in netlist.ports.items() if way == "output" and not port.startswith("scan_out[")]
    return inputs, outputs


def character(rails, bit):
    one, zero = rails
    return "1" if one >> bit & 1 else "0" if zero >> bit & 1 else "X"


def write_faults(args, circuit, sources, scan_cells, mask, generator):
    """A sample of faults: each capture-detected one as DS with its first pattern, the chained flip-flops' scan
    data and output pins and scan enable stuck-at-0 as DI, and spare cell inputs as UU."""
    netlist = circuit.netlist
    captures = ((1 << (args.captures + 1)) - 1) & ~1
    good = gate_model.observe(circuit, sources, scan_cells, mask)
    logic = [name for name in circuit.combinational + circuit.flops + circuit.gates if not name.startswith("spare_")]
    picks = set()
    for name in generator.sample(logic, args.fault_sample):
        pin = generator.choice(sorted(netlist.instances[name]))
        picks.add((name, pin, generator.randrange(2)))
    for pin_names, pool in ((("GATE", "SCE"), circuit.gates), (("RESET_B", "SET_B"), circuit.flops)):
        pool = [n for n in pool if not n.startswith("spare_") and set(pin_names) & set(netlist.instances[n])]
        for name in generator.sample(pool, 10):
            pins = [pin for pin in pin_names if pin in netlist.instances[name]]
            picks.add((name, generator.choice(pins), generator.randrange(2)))
    rows = []
    chained = set(scan_cells)
    for name, pin, stuck in sorted(picks):
        if name in chained and (pin in ("Q", "SCD") or (pin == "SCE" and stuck == 0)):
            rows.append((name, pin, stuck, "DI", "-", "-", "flush", "logic"))
            continue
        captured, outputs = gate_model.observe(circuit, sources, scan_cells, mask, (name, pin, stuck))
        found = (gate_model.differences(good[0], captured) | gate_model.differences(good[1], outputs)) & captures
        if found:
            first = (found & -found).bit_length() - 1
            rows.append((name, pin, stuck, "DS", "-", str(first), "random", "logic"))
    spares = [name for name in netlist.instances if name.startswith("spare_") and name in circuit.cells_of()]
    for name in generator.sample(spares, 10):
        pins = [pin for pin, way in circuit.cells[netlist.masters[name]]["pins"].items()
                if way == "input" and pin in netlist.instances[name]]
        if pins:
            rows.append((name, pins[0], 1, "UU", "unused", "-", "-", "spare"))
    with open(args.faults, "w") as out:
        out.write("id\tinstance\tcell\tpin\tstuck\tclass\tcause\tpattern\tfound_by\trepresentative\tgroup\n")
        for number, (name, pin, stuck, kind, cause, pattern, found_by, group) in enumerate(rows, 1):
            out.write(f"{number}\t{name}\t{netlist.masters[name]}\t{pin}\t{stuck}\t{kind}\t{cause}\t{pattern}\t"
                      f"{found_by}\t{number}\t{group}\n")
    print(f"wrote {len(rows)} faults to {args.faults}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--captures", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", help="also a fault list of a sample of faults, classed by this simulation")
    parser.add_argument("--fault-sample", type=int, default=300)
    args = parser.parse_args()

    circuit = load_circuit(args)
    netlist = circuit.netlist
    chains = circuit.chains(CHAINS)
    for index, chain in enumerate(chains):
        if any(chain["in_parity"]) or any(chain["out_parity"]):
            raise SystemExit(f"chain {index} inverts between cells, which this writer does not handle")
    inputs, outputs = data_ports(netlist)
    scan_cells = [name for chain in chains for name in chain["cells"]]
    count = args.captures + 3
    mask = (1 << count) - 1
    generator = random.Random(args.seed)

    def random_rails():
        value = generator.getrandbits(count)
        return value, ~value & mask

    constant = {0: (0, mask), 1: (mask, 0)}
    state = {name: random_rails() for name in scan_cells}
    sources = {port: random_rails() for port in inputs}
    sources.update({port: constant[value] for port, value in HELD})
    sources.update({port: constant[0] for port in CLOCKS})
    sources["scan_en"] = constant[0]
    sources.update(state)
    values = circuit.evaluate(sources, mask)
    captured = {name: circuit.next_state(values, name, state[name], mask) for name in scan_cells}

    # each reset pulsed low with the clocks stopped and scan_en high, until the clears settle
    reset_state = {}
    for port in ("rst_n", "axil_rst_n"):
        current = dict(state)
        for _ in range(8):
            pulse = dict(sources)
            pulse.update(current)
            pulse["scan_en"] = constant[1]
            pulse[port] = constant[0]
            values_reset = circuit.evaluate(pulse, mask)
            after = {name: circuit.next_state(values_reset, name, state[name], mask, clocked=False)
                     for name in scan_cells}
            if after == current:
                break
            current = after
        else:
            raise SystemExit(f"clears under {port} do not settle")
        reset_state[port] = current

    kinds = ["flush"] + ["capture"] * args.captures + ["reset rst_n", "reset axil_rst_n"]
    with open(args.out, "w") as out:
        out.write("format lumbini_sync_patterns 1\n")
        out.write(f"# written by scripts/reference_patterns.py, seed {args.seed}\n")
        out.write(f"design {args.design}\nchains {CHAINS}\n")
        for index, chain in enumerate(chains):
            out.write(f"chain {index} {len(chain['cells'])} scan_in[{index}] scan_out[{index}]\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain["cells"]):
                out.write(f"cell {index} {position} {name}\n")
        for number, port in enumerate(inputs):
            out.write(f"input {number} {port}\n")
        for number, port in enumerate(outputs):
            out.write(f"output {number} {port}\n")
        for port, value in HELD:
            out.write(f"hold {port} {value}\n")
        for bit, kind in enumerate(kinds):
            out.write(f"pattern {bit} {kind}\n")
            for index, chain in enumerate(chains):
                out.write(f"load {index} {''.join(character(state[name], bit) for name in chain['cells'])}\n")
            if kind == "capture":
                out.write(f"pi {''.join(character(sources[port], bit) for port in inputs)}\n")
                out.write(f"po {''.join(character(values[port], bit) for port in outputs)}\n")
            ending = state if kind == "flush" else captured if kind == "capture" else reset_state[kind.split()[1]]
            for index, chain in enumerate(chains):
                out.write(f"unload {index} {''.join(character(ending[name], bit) for name in chain['cells'])}\n")
            out.write("end\n")
    print(f"wrote {len(kinds)} patterns to {args.out}")
    if args.faults:
        write_faults(args, circuit, sources, scan_cells, mask, generator)
    return 0


if __name__ == "__main__":
    sys.exit(main())
