#!/usr/bin/env python3
"""Stuck-at test patterns of a routed netlist: chain flush, reset and capture patterns, every fault classified."""

import argparse
import os
import re
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine as simulator  # noqa: E402
import faults as fault_list  # noqa: E402
import model as test_model  # noqa: E402
import netlist as reader  # noqa: E402
import patterns as pattern_file  # noqa: E402

FULL = numpy.uint64(0xFFFFFFFFFFFFFFFF)
ZERO = numpy.uint64(0)


def lef_directions(path):
    directions, pin = {}, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = re.sub(r"\[.*", "", words[1])
        elif words[0] == "DIRECTION" and pin:
            directions[pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not directions:
        raise SystemExit(f"no pins in {path}")
    return directions


class Generator:
    def __init__(self, args):
        self.args = args
        self.started = time.time()
        self.random = numpy.random.default_rng(args.seed)
        netlist = reader.read_verilog(args.netlist)
        masters = {master for master, name, pins in netlist.instances}
        macro_views = {os.path.basename(path)[:-4]: path for path in args.macro_lef}
        macros = {master: lef_directions(macro_views[master]) for master in masters if master in macro_views}
        cells = reader.read_liberty(args.liberty, masters - set(macros))
        self.model = test_model.build(netlist, cells, macros, prefix=args.prefix)
        self.chains = test_model.trace_chains(self.model)
        self.engine = simulator.Engine(self.model, args.library)
        self.faults, self.by_pin = fault_list.build(self.model)
        self.collapsed = fault_list.collapse(self.model, self.faults, self.by_pin)
        self.constant, _ = fault_list.structural_classes(self.model, self.engine, self.faults)
        model = self.model
        self.flops = [cell for chain in self.chains for cell in chain["cells"]]
        self.state_nets = numpy.array([model.flop_state[name] for name in self.flops], dtype=numpy.int64)
        self.capture_nets = numpy.array([model.flop_capture[name] for name in self.flops], dtype=numpy.int64)
        self.data_nets = numpy.array([model.net_index[p] for p in model.data_inputs], dtype=numpy.int64)
        self.output_nets = numpy.array([model.net_index[p] for p in model.observed_outputs], dtype=numpy.int64)
        self.patterns = []
        self.log(f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(model.macros)} macros, "
                 f"{len(self.flops)} scan cells in {len(self.chains)} chains, {len(model.gates)} clock gates, "
                 f"{len(model.nodes)} capture nodes, {self.engine.levels} levels")

    def log(self, text):
        print(f"[{time.time() - self.started:7.1f} s] {text}", flush=True)

    # sources of one simulation block
    def sources(self, states, data, mode, reset_port=None):
        model = self.model
        one, zero = self.engine.values()

        def put(net, value):
            if value is None:
                return
            one[net] = FULL if value else ZERO
            zero[net] = ZERO if value else FULL

        for port in model.netlist.ports:
            if model.netlist.ports[port] != "input":
                continue
            net = model.net_index[port]
            if port in test_model.HELD:
                put(net, test_model.HELD[port])
            elif port == test_model.SCAN_ENABLE:
                put(net, 0 if mode == "capture" else 1)
            elif port in test_model.CLOCK_PORTS:
                put(net, 0)
        if reset_port:
            put(model.net_index[reset_port], 0)
        put(model.one, 1)
        put(model.pulse, 1 if mode in ("capture", "shift") else 0)
        one[self.state_nets] = states
        zero[self.state_nets] = ~states
        if data is not None:
            one[self.data_nets] = data
            zero[self.data_nets] = ~data
        return one, zero

    def random_words(self, count):
        return numpy.frombuffer(self.random.bytes(8 * count), dtype=numpy.uint64).copy()

    def targets(self):
        return [f.id for f in self.faults if f.representative == f.id and f.fclass is None]

    # faults on the shift path: a one-cycle shift from random states that changes some cell's next value
    def shift_path(self):
        candidates = [f.id for f in self.faults if f.representative == f.id and f.fclass is None]
        states = self.random_words(len(self.flops))
        one, zero = self.sources(states, self.random_words(len(self.data_nets)), "shift")
        for port in self.model.netlist.ports:
            if port.startswith("scan_in["):
                word = self.random_words(1)[0]
                one[self.model.net_index[port]] = word
                zero[self.model.net_index[port]] = ~word
        self.engine.simulate(one, zero)
        packed = simulator.pack_faults(self.faults, candidates)
        detected = self.engine.fault_simulate(one, zero, packed, simulator.OBSERVE_CAPTURE | simulator.OBSERVE_SCAN_OUT,
                                              FULL, self.args.threads)
        count = 0
        for index, mask in zip(candidates, detected):
            if mask:
                fault = self.faults[index]
                fault.fclass, fault.cause, fault.found_by, fault.pattern = "DI", "-", "flush", 0
                count += 1
        clock = 0
        for fault in self.faults:
            if fault.representative == fault.id and fault.clock and fault.fclass is None:
                fault.fclass, fault.cause, fault.found_by, fault.pattern = "DI", "-", "flush", 0
                clock += 1
        self.log(f"shift path: {count} faults change a shift, {clock} on the clock tree")

    def lane_bits(self, one, zero, nets, lane):
        shift = numpy.uint64(lane)
        high = ((one[nets] >> shift) & numpy.uint64(1)).astype(numpy.int8)
        low = ((zero[nets] >> shift) & numpy.uint64(1)).astype(numpy.int8)
        return numpy.where(high == 1, 1, numpy.where(low == 1, 0, 2)).astype(numpy.int8)

    def flush_pattern(self):
        load = numpy.array([int("0011"[position % 4]) for chain in self.chains for position in range(len(chain["cells"]))],
                           dtype=numpy.int8)
        self.patterns.append({"kind": "flush", "load": load, "unload": load.copy()})

    def reset_patterns(self):
        model = self.model
        for port in test_model.RESET_PORTS:
            load = numpy.zeros(len(self.flops), dtype=numpy.int8)
            for index, name in enumerate(self.flops):
                ff = model.cells[model.instances[name][0]].ff
                load[index] = 1 if ff["clear"] else 0 if ff["preset"] else self.random.integers(0, 2)
            states = numpy.where(load == 1, FULL, ZERO).astype(numpy.uint64)
            one, zero = self.sources(states, None, "reset", reset_port=port)
            self.engine.simulate(one, zero)
            unload = self.lane_bits(one, zero, self.capture_nets, 0)
            number = len(self.patterns)
            self.patterns.append({"kind": "reset", "port": port, "load": load, "unload": unload})
            targets = self.targets()
            packed = simulator.pack_faults(self.faults, targets)
            detected = self.engine.fault_simulate(one, zero, packed, simulator.OBSERVE_CAPTURE, numpy.uint64(1),
                                                  self.args.threads)
            found = 0
            for index, mask in zip(targets, detected):
                if mask:
                    fault = self.faults[index]
                    fault.fclass, fault.found_by, fault.pattern = "DS", "reset", number
                    found += 1
            self.log(f"reset pattern {number} ({port}): {found} faults")

    def capture_block(self, states, data, lanes, found_by):
        """Fault simulation of up to 64 capture patterns; keeps the lanes that detect a fault first."""
        one, zero = self.sources(states, data, "capture")
        self.engine.simulate(one, zero)
        targets = self.targets()
        packed = simulator.pack_faults(self.faults, targets)
        detected = self.engine.fault_simulate(one, zero, packed, simulator.OBSERVE_CAPTURE | simulator.OBSERVE_OUTPUT,
                                              lanes, self.args.threads)
        first = {}
        for index, mask in zip(targets, detected):
            mask = int(mask)
            if mask:
                lane = (mask & -mask).bit_length() - 1
                first.setdefault(lane, []).append(index)
        for lane in sorted(first):
            number = len(self.patterns)
            self.patterns.append({
                "kind": "capture",
                "load": ((states >> numpy.uint64(lane)) & numpy.uint64(1)).astype(numpy.int8),
                "pi": ((data >> numpy.uint64(lane)) & numpy.uint64(1)).astype(numpy.int8),
                "po": self.lane_bits(one, zero, self.output_nets, lane),
                "unload": self.lane_bits(one, zero, self.capture_nets, lane),
                "found_by": found_by})
            for index in first[lane]:
                fault = self.faults[index]
                fault.fclass, fault.found_by, fault.pattern = "DS", found_by, number
        return sum(len(v) for v in first.values()), len(targets)

    def random_patterns(self):
        block, quiet = 0, 0
        while block < self.args.random_blocks:
            states = self.random_words(len(self.flops))
            data = self.random_words(len(self.data_nets))
            found, left = self.capture_block(states, data, FULL, "random")
            block += 1
            if block % 8 == 1 or found == 0:
                self.log(f"random block {block}: {found} of {left} faults detected, {len(self.patterns)} patterns")
            quiet = quiet + 1 if found < self.args.random_stop else 0
            if quiet >= 4:
                break
        self.log(f"random patterns: {block} blocks, {len(self.patterns)} patterns kept")

    def self_check(self):
        """Every saved pattern simulated again without faults gives exactly the expected values of the file."""
        captures = [p for p in self.patterns if p["kind"] == "capture"]
        for start in range(0, len(captures), 64):
            group = captures[start:start + 64]
            states = numpy.zeros(len(self.flops), dtype=numpy.uint64)
            data = numpy.zeros(len(self.data_nets), dtype=numpy.uint64)
            for lane, pattern in enumerate(group):
                states |= pattern["load"].astype(numpy.uint64) << numpy.uint64(lane)
                data |= pattern["pi"].astype(numpy.uint64) << numpy.uint64(lane)
            one, zero = self.sources(states, data, "capture")
            self.engine.simulate(one, zero)
            for lane, pattern in enumerate(group):
                if not numpy.array_equal(self.lane_bits(one, zero, self.capture_nets, lane), pattern["unload"]) or \
                        not numpy.array_equal(self.lane_bits(one, zero, self.output_nets, lane), pattern["po"]):
                    raise SystemExit(f"self-check: capture pattern {start + lane} does not reproduce its expected values")
        for pattern in self.patterns:
            if pattern["kind"] == "reset":
                states = numpy.where(pattern["load"] == 1, FULL, ZERO).astype(numpy.uint64)
                one, zero = self.sources(states, None, "reset", reset_port=pattern["port"])
                self.engine.simulate(one, zero)
                if not numpy.array_equal(self.lane_bits(one, zero, self.capture_nets, 0), pattern["unload"]):
                    raise SystemExit("self-check: a reset pattern does not reproduce its unload")
            if pattern["kind"] == "flush" and not numpy.array_equal(pattern["load"], pattern["unload"]):
                raise SystemExit("self-check: the flush pattern's unload differs from its load")
        self.log(f"self-check: {len(self.patterns)} patterns simulated again, expected values equal")

    def write(self, out, name):
        os.makedirs(out, exist_ok=True)
        fault_list.spread(self.faults)
        for fault in self.faults:
            if fault.fclass is None:
                fault.fclass, fault.cause = "ND", "untargeted"
        pattern_file.write_patterns(os.path.join(out, f"{name}.patterns"), name, self)
        pattern_file.write_faults(os.path.join(out, f"{name}.faults.tsv"), self.faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--library", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-blocks", type=int, default=400)
    parser.add_argument("--random-stop", type=int, default=8)
    args = parser.parse_args()
    generator = Generator(args)
    generator.shift_path()
    generator.flush_pattern()
    generator.reset_patterns()
    generator.random_patterns()
    generator.self_check()
    generator.write(args.out, args.design)
    generator.log("written")


if __name__ == "__main__":
    main()
