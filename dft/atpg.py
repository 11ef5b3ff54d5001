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
import report  # noqa: E402
import sat  # noqa: E402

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
        self.unconfirmed = 0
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

    # Faults on the shift path: a one-cycle shift from random states that changes some cell's next value picks
    # them, and the chain flush simulated with each of them, from an unknown state, settles them. Faults of the
    # clock tree stop every register below them, so each such register, and every later cell of its chain, unloads
    # one constant value while the flush data holds both values in every chain.
    def shift_path(self):
        candidates = [f.id for f in self.faults if f.representative == f.id and f.fclass is None and not f.clock]
        states = self.random_words(len(self.flops))
        one, zero = self.sources(states, self.random_words(len(self.data_nets)), "shift")
        for port in self.model.netlist.ports:
            if port.startswith("scan_in["):
                word = self.random_words(1)[0]
                one[self.model.net_index[port]] = word
                zero[self.model.net_index[port]] = ~word
        self.engine.simulate(one, zero)
        packed = simulator.pack_faults(self.faults, candidates)
        changed = self.engine.fault_simulate(one, zero, packed, simulator.OBSERVE_CAPTURE | simulator.OBSERVE_SCAN_OUT,
                                             FULL, self.args.threads)
        shifting = [index for index, mask in zip(candidates, changed) if mask]
        for index in shifting:
            self.faults[index].shift = True
        clock = macro_clock = 0
        for fault in self.faults:
            if fault.representative == fault.id and fault.clock and fault.fclass is None:
                if self.clock_fault_registers(fault):
                    fault.fclass, fault.found_by, fault.pattern = "DI", "flush", "-"
                    clock += 1
                else:
                    fault.fclass, fault.cause = "AU", "macro_input"
                    macro_clock += 1
        proven = [index for index in shifting if self.single_cell_constant(self.faults[index])]
        for index in proven:
            fault = self.faults[index]
            fault.fclass, fault.found_by, fault.pattern = "DI", "flush", "-"
        self.log(f"shift path: {len(shifting)} faults change a shift from random states, {clock} on the clock tree "
                 f"above scan registers, {macro_clock} on clocks of SRAMs alone, "
                 f"{len(proven)} hold one cell's scan data at a constant")
        self.flush_simulation([index for index in shifting if self.faults[index].fclass is None])

    def clock_fault_registers(self, fault):
        """Scan registers whose clock a clock-tree fault stops: those of the cell's output clock, or the register
        itself for its clock pin."""
        model = self.model
        master, pins = model.instances[fault.instance]
        cell = model.cells[master]
        if cell.ff:
            return 1 if fault.instance in model.flop_clock else 0
        output = cell.gate_pins["clock_gate_out_pin"] if cell.clock_gate else cell.outputs[0]
        nets = pins.get(output, [])
        return model.clock_flops_below.get(nets[0], 0) if nets else 0

    def single_cell_constant(self, fault):
        """True where the fault reaches, of the pins that shift uses, only one cell's scan data (or one scan output)
        through buffers and inverters alone: that cell then loads one constant at every shift, and so does every
        later cell of its chain, while the flush data holds both values in every chain."""
        model = self.model
        nodes = model.nodes
        fanout = self.__dict__.get("node_fanout")
        if fanout is None:
            fanout = [[] for _ in range(len(model.net_names))]
            for index, node in enumerate(nodes):
                for n in node.inputs:
                    fanout[n].append(index)
            self.node_fanout = fanout
            self.scan_output_nets = {model.net_index[p] for p in model.scan_outputs}
        faulty = set()
        plain = set()
        hits = []
        stack = []
        if fault.stem >= 0:
            faulty.add(fault.stem)
            plain.add(fault.stem)
            stack.append(fault.stem)
        for index, position in fault.branches:
            node = nodes[index]
            if node.kind != "capture" or node.pins[position] != "SCD":
                return False
            hits.append(index)
        while stack:
            n = stack.pop()
            for index in fanout[n]:
                node = nodes[index]
                positions = [p for p, m in enumerate(node.inputs) if m == n]
                if node.kind == "capture":
                    for p in positions:
                        pin = node.pins[p]
                        if pin == "SCD":
                            if n not in plain:
                                return False
                            hits.append(index)
                        elif pin is None and p == len(node.inputs) - 1:
                            continue
                        elif pin not in ("D", "DE"):
                            return False
                    continue
                if node.kind == "enable":
                    gate_pin = model.cells[model.instances[node.instance][0]].gate_pins["clock_gate_enable_pin"]
                    if any(node.pins[p] != gate_pin for p in positions):
                        return False
                    continue
                if node.kind == "path":
                    return False
                if node.output in faulty:
                    continue
                faulty.add(node.output)
                if n in plain and len(node.inputs) == 1 and node.function.table in (1, 2):
                    plain.add(node.output)
                stack.append(node.output)
        outputs = [n for n in faulty if n in self.scan_output_nets]
        if any(n not in plain for n in outputs):
            return False
        return len(set(hits)) + len(outputs) == 1

    def flush_simulation(self, indices):
        from concurrent.futures import ThreadPoolExecutor
        model = self.model
        states = numpy.zeros(len(self.flops), dtype=numpy.uint64)
        one, zero = self.sources(states, None, "shift")
        one[self.state_nets] = ZERO
        zero[self.state_nets] = ZERO
        load = self.flush_load()
        ins = numpy.array([model.net_index[f"scan_in[{c}]"] for c in range(len(self.chains))], dtype=numpy.int32)
        outs = numpy.array([model.net_index[f"scan_out[{c}]"] for c in range(len(self.chains))], dtype=numpy.int32)
        lengths = numpy.array([len(chain["cells"]) for chain in self.chains], dtype=numpy.int32)
        offsets = numpy.concatenate([[0], numpy.cumsum(lengths)[:-1]]).astype(numpy.int32)
        chains = (ins, outs, lengths, offsets, load.astype(numpy.uint8))
        state_nets = self.state_nets.astype(numpy.int32)
        capture_nets = self.capture_nets.astype(numpy.int32)
        groups = [indices[i:i + 63] for i in range(0, len(indices), 63)]
        shift_needs = self.shift_needs()

        def run(group):
            needed = shift_needs(group)
            return group, self.engine.shift_simulate(one, zero, state_nets, capture_nets, chains,
                                                     simulator.pack_faults(self.faults, group), needed)

        detected = unknown = 0
        with ThreadPoolExecutor(self.args.threads) as pool:
            for group, (found, missing) in pool.map(run, groups or [[]]):
                for lane, index in enumerate(group):
                    fault = self.faults[index]
                    if found >> lane & 1:
                        fault.fclass, fault.found_by, fault.pattern = "DI", "flush", "-"
                        detected += 1
                    elif missing >> lane & 1:
                        fault.flush_unknown = True
                        unknown += 1
        self.log(f"chain flush simulated with {len(indices)} shift-path faults: {detected} detected, {unknown} "
                 f"unload an unknown bit, {len(indices) - detected - unknown} unload the flush data")

    def shift_needs(self):
        """The nodes that a chain flush must evaluate for a group of faults, in level order. With scan enable high
        and the clock gates open, a register takes its scan data, so the logic behind its D and DE inputs and
        behind a clock gate's enable is left unknown unless a fault of the group reaches that register's scan
        enable, clear or clock gate, where the exact three-valued functions make those unknown inputs harmless."""
        model = self.model
        nodes = model.nodes
        fanout = [[] for _ in range(len(model.net_names))]
        for index, node in enumerate(nodes):
            for n in node.inputs:
                fanout[n].append(index)
        skipped = {}
        for index, node in enumerate(nodes):
            if node.kind == "capture":
                skipped[index] = {p for p, pin in enumerate(node.pins) if pin in ("D", "DE")}
            elif node.kind == "enable":
                skipped[index] = {p for p, pin in enumerate(node.pins)
                                  if model.cells[model.instances[node.instance][0]].gate_pins["clock_gate_enable_pin"] == pin}
        roots = [model.net_index[p] for p in model.scan_outputs] + [int(n) for n in self.capture_nets]

        def closure(opened):
            needed = set()
            stack = [model.node_of_net[n] for n in roots if n in model.node_of_net]
            while stack:
                index = stack.pop()
                if index in needed:
                    continue
                needed.add(index)
                skip = skipped.get(index, ()) if index not in opened else ()
                for position, n in enumerate(nodes[index].inputs):
                    if position in skip:
                        continue
                    producer = model.node_of_net.get(n)
                    if producer is not None and producer not in needed:
                        stack.append(producer)
            return needed

        base = closure(set())

        def needs(group):
            reached = set()
            stack = []
            for index in group:
                fault = self.faults[index]
                if fault.stem >= 0:
                    stack.extend(fanout[fault.stem])
                stack.extend(node for node, position in fault.branches)
            while stack:
                index = stack.pop()
                if index in reached:
                    continue
                reached.add(index)
                stack.extend(fanout[nodes[index].output])
            opened = {index for index in reached if index in skipped}
            needed = base | closure(opened) if opened else base
            return numpy.array(sorted(needed), dtype=numpy.int32)

        self.log(f"chain flush: {len(base)} of {len(nodes)} nodes carry the shift")
        return needs

    def flush_load(self):
        return numpy.array([int("0011"[position % 4]) for chain in self.chains for position in range(len(chain["cells"]))],
                           dtype=numpy.int8)

    def lane_bits(self, one, zero, nets, lane):
        shift = numpy.uint64(lane)
        high = ((one[nets] >> shift) & numpy.uint64(1)).astype(numpy.int8)
        low = ((zero[nets] >> shift) & numpy.uint64(1)).astype(numpy.int8)
        return numpy.where(high == 1, 1, numpy.where(low == 1, 0, 2)).astype(numpy.int8)

    def flush_pattern(self):
        load = self.flush_load()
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

    def fanin_sources(self, net):
        """Flip-flop and data input positions in the fan-in of a net, cached."""
        cache = self.__dict__.setdefault("fanin_cache", {})
        if net in cache:
            return cache[net]
        model = self.model
        if "source_position" not in self.__dict__:
            self.source_position = {}
            for index, n in enumerate(self.state_nets):
                self.source_position[int(n)] = ("state", index)
            for index, n in enumerate(self.data_nets):
                self.source_position[int(n)] = ("data", index)
        states, data = set(), set()
        stack, seen = [net], {net}
        while stack:
            n = stack.pop()
            where = self.source_position.get(n)
            if where:
                (states if where[0] == "state" else data).add(where[1])
            node = model.node_of_net.get(n)
            if node is None:
                continue
            for m in model.nodes[node].inputs:
                if m not in seen:
                    seen.add(m)
                    stack.append(m)
        result = (numpy.array(sorted(states), dtype=numpy.int64), numpy.array(sorted(data), dtype=numpy.int64))
        cache[net] = result
        return result

    def sat_patterns(self):
        args = self.args
        # faults that change the shift stay with the flush's verdict
        targets = [index for index in self.targets() if not self.faults[index].shift]
        order = self.random.permutation(len(targets))
        targets = [targets[i] for i in order]
        self.log(f"test search: {len(targets)} faults left after the random patterns")
        searcher = sat.Searcher(self.model, self.faults, args.threads, args.conflicts)
        self.log("test search: solvers loaded")
        unconfirmed = 0
        verdict_count = 0
        step = args.search_step
        passes = [(start, targets[start:start + step], args.conflicts) for start in range(0, len(targets), step)]
        while passes:
            start, chunk, conflicts = passes.pop(0)
            chunk = [index for index in chunk if self.faults[index].fclass is None]
            # the retry's few hard faults are spread over every worker
            size = args.batch if conflicts == args.conflicts else max(1, -(-len(chunk) // (4 * args.threads)))
            merge = args.merge if conflicts == args.conflicts else 0
            batches = [{"faults": chunk[i:i + size], "merge": merge, "conflicts": conflicts}
                       for i in range(0, len(chunk), size)]
            found = []
            for patterns, verdicts in searcher.run(batches):
                found.extend(patterns)
                for index, (fclass, cause) in verdicts.items():
                    fault = self.faults[index]
                    if fault.fclass is None:
                        fault.fclass, fault.cause = fclass, cause
                        verdict_count += 1
            targeted = []
            for block in range(0, len(found), 64):
                group = found[block:block + 64]
                states = self.random_words(len(self.flops))
                data = self.random_words(len(self.data_nets))
                for lane, pattern in enumerate(group):
                    bit = numpy.uint64(1) << numpy.uint64(lane)
                    keep_states, keep_data = set(), set()
                    for point in pattern["points"]:
                        s, d = self.fanin_sources(point)
                        keep_states.update(s.tolist())
                        keep_data.update(d.tolist())
                    for index in keep_states:
                        value = pattern["values"][int(self.state_nets[index])]
                        states[index] = (states[index] | bit) if value else (states[index] & ~bit)
                    for index in keep_data:
                        value = pattern["values"][int(self.data_nets[index])]
                        data[index] = (data[index] | bit) if value else (data[index] & ~bit)
                lanes = FULL if len(group) == 64 else (numpy.uint64(1) << numpy.uint64(len(group))) - numpy.uint64(1)
                self.capture_block(states, data, lanes, "sat")
                for pattern in group:
                    targeted.extend(pattern["targets"])
            for index in targeted:
                fault = self.faults[index]
                if fault.fclass is None:
                    fault.fclass, fault.cause = "ND", "unconfirmed"
                    unconfirmed += 1
            self.log(f"test search: {min(start + step, len(targets))} of {len(targets)} searched at {conflicts} conflicts, "
                     f"{len(found)} tests, {len(self.patterns)} patterns, {unconfirmed} tests not confirmed")
            if not passes and conflicts == args.conflicts:
                aborted = [f.id for f in self.faults if f.fclass == "ND" and f.cause == "aborted"]
                for index in aborted:
                    self.faults[index].fclass, self.faults[index].cause = None, "-"
                if aborted:
                    self.faults_retried = len(aborted)
                    passes.append((len(targets), aborted, args.conflicts * args.retry_factor))
        searcher.close()
        self.unconfirmed = unconfirmed

    def self_check(self):
        """Every saved pattern simulated again without faults gives exactly the expected values of the file."""
        if self.args.corrupt:
            # a deliberately wrong expected bit, to see the check fail
            last = [p for p in self.patterns if p["kind"] == "capture"][-1]
            last["unload"][0] = 1 - last["unload"][0] if last["unload"][0] < 2 else 0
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

    def settle(self):
        """Faults that change the shift keep no capture verdict: without a detection they are possibly detected
        where the flush unloads an unknown bit in their place, and not detected otherwise."""
        for fault in self.faults:
            if fault.representative != fault.id:
                continue
            if fault.shift and fault.fclass not in ("DS", "DI"):
                fault.fclass, fault.cause = ("PT", "flush_x") if fault.flush_unknown else ("ND", "shift")
                fault.pattern, fault.found_by = "-", "-"
            elif fault.fclass is None:
                fault.fclass, fault.cause = "ND", "untargeted"
        fault_list.spread(self.faults)

    def write(self, out, name, timing):
        os.makedirs(out, exist_ok=True)
        path = os.path.join(out, f"{name}.patterns")
        pattern_file.write_patterns(path, name, self)
        problems = pattern_file.check_written(path, name, self)
        if problems:
            os.replace(path, path + ".bad")
            raise SystemExit(f"self-check: the written pattern file differs from the patterns: {problems[:5]}")
        self.log(f"self-check: {path} read back, every record equal")
        pattern_file.write_faults(os.path.join(out, f"{name}.faults.tsv"), self.faults)
        report.write(os.path.join(out, f"{name}.coverage.rst"), self, timing)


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
    parser.add_argument("--conflicts", type=int, default=2000)
    parser.add_argument("--retry-factor", type=int, default=5)
    parser.add_argument("--no-search", action="store_true", help="random patterns only")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit before the self-check")
    parser.add_argument("--batch", type=int, default=32)
    parser.add_argument("--merge", type=int, default=16)
    parser.add_argument("--search-step", type=int, default=2048)
    args = parser.parse_args()
    timing = []
    mark = time.time()

    def step(name, action):
        nonlocal mark
        action()
        timing.append((name, time.time() - mark))
        mark = time.time()

    generator = None

    def start():
        nonlocal generator
        generator = Generator(args)

    step("netlist, library, model and fault list", start)
    step("shift path and chain flush simulation", generator.shift_path)
    step("flush and reset patterns", lambda: (generator.flush_pattern(), generator.reset_patterns()))
    step("random patterns", generator.random_patterns)
    if not args.no_search:
        step("test search", generator.sat_patterns)
    step("self-check", generator.self_check)
    generator.settle()
    timing.append(("total before writing", time.time() - generator.started))
    generator.write(args.out, args.design, timing)
    generator.log(f"written to {args.out}")


if __name__ == "__main__":
    main()
