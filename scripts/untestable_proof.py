#!/usr/bin/env python3
"""Proves again a sample of the fault list's untestable verdicts: for each fault a miter of the good and the
faulty capture logic, three-valued on two rails, under the test conditions (or free, for the structural
classes), solved by an SMT solver. UNSAT confirms the verdict, SAT is a disagreement and anything else fails."""

import argparse
import heapq
import itertools
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time

import gate_model
import pattern_file

STRUCTURAL = ("RE", "BL", "TI", "UU")
CIRCUIT = None
SCAN_PATH = set()
CONSTANTS = {}


def rails_smt(tree, operand):
    """SMT-LIB terms of the two rails of a function tree, operand giving a pin's pair."""
    kind = tree[0]
    if kind == "var":
        return operand(tree[1])
    if kind == "const":
        return ("true", "false") if tree[1] else ("false", "true")
    if kind == "not":
        one, zero = rails_smt(tree[1], operand)
        return zero, one
    parts = [rails_smt(child, operand) for child in tree[1]]
    if kind == "and":
        return f"(and {' '.join(p[0] for p in parts)})", f"(or {' '.join(p[1] for p in parts)})"
    if kind == "or":
        return f"(or {' '.join(p[0] for p in parts)})", f"(and {' '.join(p[1] for p in parts)})"
    (a1, a0), (b1, b0) = parts
    return f"(or (and {a1} {b0}) (and {a0} {b1}))", f"(or (and {a1} {b1}) (and {a0} {b0}))"


def evaluate_bool(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_bool(tree[1], values)
    results = [evaluate_bool(child, values) for child in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return results[0] ^ results[1]


def passes(tree, varying, fixed):
    """Whether some assignment of the free other inputs lets the varying inputs change the function."""
    free = [pin for pin, value in fixed.items() if value is None]
    if not varying:
        return False
    if len(free) + len(varying) > 14:
        return True
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = {pin: value for pin, value in fixed.items() if value is not None}
        values.update(zip(free, bits))
        seen = set()
        for changing in itertools.product((0, 1), repeat=len(varying)):
            values.update(zip(varying, changing))
            seen.add(evaluate_bool(tree, values))
            if len(seen) > 1:
                return True
    return False


def mux_smt(select, when_one, when_zero):
    (s1, s0), (a1, a0), (b1, b0) = select, when_one, when_zero
    return (f"(or (and {s1} {a1}) (and {s0} {b1}) (and {a1} {b1}))",
            f"(or (and {s1} {a0}) (and {s0} {b0}) (and {a0} {b0}))")


class Miter:
    """Good and faulty capture logic around one fault, as SMT-LIB text."""

    def __init__(self, circuit, chained, fault, mode, reset_port=None):
        self.circuit = circuit
        self.netlist = circuit.netlist
        self.chained = chained
        self.instance, self.pin, self.stuck = fault
        self.mode = mode
        self.reset_port = reset_port
        self.lines = []
        self.killed_extra = set()
        self.names = {}
        self.free = {}
        self.count = 0

    def fresh(self, prefix):
        self.count += 1
        return f"{prefix}{self.count}"

    def define(self, one, zero):
        """Binds the two rails to names, so that later terms stay small."""
        names = self.fresh("a"), self.fresh("b")
        self.lines.append(f"(define-fun {names[0]} () Bool {one})")
        self.lines.append(f"(define-fun {names[1]} () Bool {zero})")
        return names

    def free_variable(self, key):
        if key not in self.free:
            name = f"v{len(self.free)}"
            self.free[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        name = self.free[key]
        return name, f"(not {name})"

    def constant(self, value):
        return ("true", "false") if value else ("false", "true")

    UNKNOWN = ("false", "false")

    def port(self, port):
        """A port's rails under the conditions."""
        test = self.mode in ("capture", "reset")
        if port in ("clk", "axil_clk"):
            return self.constant(0)
        if test:
            if port == "scan_mode":
                return self.constant(1)
            if port == "scan_en":
                return self.constant(self.mode == "reset")
            if port in ("rst_n", "axil_rst_n"):
                return self.constant(0 if port == self.reset_port else 1)
            if port.startswith("scan_in["):
                return self.UNKNOWN
        return self.free_variable(("port", port))

    def state(self, flop):
        if flop in self.chained or self.mode == "free":
            return self.free_variable(("state", flop))
        return self.UNKNOWN

    def fault_rails(self):
        return self.constant(self.stuck)

    # good and faulty values of nets, built on demand

    def value(self, net, faulty):
        key = (net, faulty and net in self.cone_nets)
        if key in self.names:
            return self.names[key]
        faulty = key[1]
        driver = self.netlist.driver.get(net)
        constant = CONSTANTS[(self.mode, self.reset_port)].get(net)
        if constant is not None and not faulty:
            rails = self.constant(constant)
        elif driver is None:
            rails = self.UNKNOWN
        elif driver[0] == "port":
            rails = self.port(driver[1])
        else:
            name, output = driver[0], driver[1]
            master = self.netlist.masters[name]
            cell = self.circuit.cells.get(master)
            if cell is None:
                rails = self.free_variable(("macro", net)) if self.mode == "free" else self.UNKNOWN
            elif faulty and name == self.instance and output == self.pin:
                rails = self.fault_rails()
            elif cell["ff"]:
                rails = self.flop_output(name, output, faulty)
            elif cell["clock_gate"]:
                rails = self.UNKNOWN
            else:
                tree = cell["functions"][output]
                pins = self.netlist.instances[name]

                def operand(pin):
                    if faulty and name == self.instance and pin == self.pin:
                        return self.fault_rails()
                    return self.value(pins.get(pin), faulty) if pins.get(pin) else self.UNKNOWN

                rails = self.define(*rails_smt(tree, operand))
        self.names[key] = rails
        return rails

    def flop_pin(self, flop, pin, faulty):
        if faulty and flop == self.instance and pin == self.pin:
            return self.fault_rails()
        net = self.netlist.instances[flop].get(pin)
        return self.value(net, faulty) if net else self.UNKNOWN

    def flop_output(self, flop, output, faulty):
        """A flip-flop's state, through its clear or preset where the fault reaches them."""
        ff = self.circuit.cells[self.netlist.masters[flop]]["ff"]
        state = self.state(flop)
        if flop in self.cleared:
            state = self.clears(flop, state, faulty)
        tree = self.circuit.cells[self.netlist.masters[flop]]["functions"][output]
        return state if tree == ("var", ff["state"]) else (state[1], state[0])

    def clears(self, flop, rails, faulty):
        ff = self.circuit.cells[self.netlist.masters[flop]]["ff"]

        def operand(pin):
            return self.flop_pin(flop, pin, faulty)

        if ff["clear"] is not None:
            rails = self.define(*mux_smt(rails_smt(ff["clear"], operand), self.constant(0), rails))
        if ff["preset"] is not None:
            rails = self.define(*mux_smt(rails_smt(ff["preset"], operand), self.constant(1), rails))
        return rails

    def gate_enable(self, gate, faulty):
        gate_rails = self.flop_pin(gate, "GATE", faulty)
        scan_rails = self.flop_pin(gate, "SCE", faulty)
        return self.define(f"(or {gate_rails[0]} {scan_rails[0]})", f"(and {gate_rails[1]} {scan_rails[1]})")

    def captured(self, flop, faulty):
        """The value that the unload reads from a scan flip-flop after the capture (or the reset pulse)."""
        if faulty and flop == self.instance and self.pin in self.circuit.cells[self.netlist.masters[flop]]["functions"]:
            return self.fault_rails()
        ff = self.circuit.cells[self.netlist.masters[flop]]["ff"]
        state = self.state(flop)
        if self.mode != "reset":
            if faulty and flop in self.killed:
                enable = self.constant(0)
            else:
                enable = self.constant(1)
                for gate in self.circuit.clock_path(flop)[1]:
                    gate_rails = self.flop_pin(gate, "GATE", faulty)
                    scan_rails = self.flop_pin(gate, "SCE", faulty)
                    enable = self.define(f"(and {enable[0]} (or {gate_rails[0]} {scan_rails[0]}))",
                                         f"(or {enable[1]} (and {gate_rails[1]} {scan_rails[1]}))")

            def operand(pin):
                return state if pin == ff["state"] else self.flop_pin(flop, pin, faulty)

            data = self.define(*rails_smt(ff["next"], operand))
            state = self.define(*mux_smt(enable, data, state))
        return self.clears(flop, state, faulty)

    def build(self):
        """The cone of the fault, its observation points and the SMT text; None where nothing observes it."""
        netlist, circuit = self.netlist, self.circuit
        cell = circuit.cells[netlist.masters[self.instance]]
        direction = cell["pins"][self.pin]
        constants = CONSTANTS[(self.mode, self.reset_port)]
        observed, killed, ports, macro_inputs, cleared = set(), set(), set(), set(), set()
        gate_flops = self.gate_flops()
        pins = netlist.instances[self.instance]
        stuck_equal = constants.get(pins.get(self.pin)) == self.stuck
        affected_gates = set()
        sources = set()
        if stuck_equal:
            pass
        elif cell["ff"]:
            if direction == "output":
                observed.add(self.instance)
                sources.add(pins.get(self.pin))
            elif self.pin == "CLK":
                killed.add(self.instance)
            elif self.pin in ("RESET_B", "SET_B"):
                sources.add(pins.get("Q"))
        elif cell["clock_gate"]:
            if self.pin in ("GATE", "SCE"):
                affected_gates.add(self.instance)
            else:
                killed.update(gate_flops.get(self.instance, ()))
        elif direction == "output":
            sources.add(pins.get(self.pin))
        if not stuck_equal:
            for flop, path in self.clock_users().items():
                if (self.instance, self.pin) in path:
                    killed.add(flop)

        # differences spread in topological order, through a cell only where some assignment of its other
        # inputs, within the conditions' constants, lets them change its output
        while True:
            cone_nets, flop_pins, gate_pins = self.spread(sources - {None}, constants, not stuck_equal)
            new = set()
            for flop, varying in flop_pins.items():
                if flop == self.instance or not (set(varying) & {"RESET_B", "SET_B"}):
                    continue
                new.add(netlist.instances[flop].get("Q"))
            if not new - sources - {None}:
                break
            sources |= new
        if cell["ff"] and direction == "input" and self.pin != "CLK" and not stuck_equal:
            flop_pins.setdefault(self.instance, []).append(self.pin)
        for flop, varying in flop_pins.items():
            ff = circuit.cells[netlist.masters[flop]]["ff"]
            if set(varying) & {"RESET_B", "SET_B"}:
                observed.add(flop)
                cleared.add(flop)
            elif self.mode != "reset" and passes(ff["next"], varying, self.fixed(flop, ff["next"], varying, constants)):
                observed.add(flop)
        for gate, varying in gate_pins.items():
            tree = ("or", [("var", "GATE"), ("var", "SCE")])
            if passes(tree, varying, self.fixed(gate, tree, varying, constants)):
                affected_gates.add(gate)
        if self.instance in affected_gates and cell["clock_gate"]:
            tree = ("or", [("var", "GATE"), ("var", "SCE")])
            if not passes(tree, [self.pin], self.fixed(self.instance, tree, [self.pin], constants)):
                affected_gates.discard(self.instance)
        for gate in affected_gates:
            observed.update(gate_flops.get(gate, ()))
        for net in cone_nets:
            if netlist.ports.get(net) == "output":
                ports.add(net)
            for reference in netlist.loads.get(net, []):
                if reference[0] in self.circuit.macro_set():
                    macro_inputs.add(net)
        killed |= self.killed_extra
        self.cone_nets = cone_nets
        self.killed = killed
        self.cleared = cleared
        if self.mode == "reset":
            killed.clear()
        points = []
        for flop in sorted((observed | killed) & self.chained):
            points.append((flop, "flop"))
        strobed = [port for port in sorted(ports) if self.mode == "free" or not port.startswith("scan_out[")]
        if self.mode == "reset":
            strobed = []
        points += [(port, "port") for port in strobed]
        if self.mode == "free":
            points += [(net, "macro input") for net in sorted(macro_inputs)]
        if self.mode == "free":
            # A macro clock is observed as the macro's own operation: a stuck pin on its path always shows,
            # and a clock gate on it shows through its enable.
            for (macro, pin), (path_pins, gates) in sorted(self.macro_clocks().items()):
                if (self.instance, self.pin) in path_pins and not stuck_equal and \
                        not (cell["clock_gate"] and self.pin in ("GATE", "SCE")):
                    points.append((f"{macro}/{pin}", "stuck clock"))
                for gate in gates:
                    if gate in affected_gates:
                        points.append((gate, "gate enable"))
        self.points = points
        if not points:
            return None
        differences = []
        for point, kind in points:
            if kind == "stuck clock":
                differences.append("true")
                continue
            if kind == "gate enable":
                good = self.gate_enable(point, False)
                bad = self.gate_enable(point, True)
                differences.append(f"(or (and {good[0]} {bad[1]}) (and {good[1]} {bad[0]}))")
                continue
            if kind == "flop":
                good, bad = self.captured(point, False), self.captured(point, True)
            else:
                good, bad = self.value(point, False), self.value(point, True)
            differences.append(f"(or (and {good[0]} {bad[1]}) (and {good[1]} {bad[0]}))")
        self.lines.append(f"(assert (or false {' '.join(differences)}))")
        self.lines.append("(check-sat)")
        return "\n".join(self.lines) + "\n"

    def fixed(self, name, tree, varying, constants):
        """The other inputs of a function at an instance: their constants, None where free."""
        pins = self.netlist.instances[name]
        fixed = {}
        for pin in gate_model.variables(tree):
            if pin in varying:
                continue
            net = pins.get(pin)
            fixed[pin] = constants.get(net) if isinstance(net, str) else None
        return fixed

    def spread(self, sources, constants, active):
        """Nets whose faulty value may differ, from the fault's own nets and pin, and the varying pins at
        flip-flops and clock gates."""
        netlist, circuit = self.netlist, self.circuit
        position = circuit.position()
        differing = set(sources)
        heap = []
        queued = set()

        def load(net):
            for reference in netlist.loads.get(net, []):
                name = reference[0]
                if name in circuit.combinational_set() and name not in queued:
                    queued.add(name)
                    heapq.heappush(heap, (position[name], name))

        for net in sources:
            load(net)
        if active and self.instance in circuit.combinational_set() and \
                circuit.cells[netlist.masters[self.instance]]["pins"][self.pin] == "input":
            queued.add(self.instance)
            heapq.heappush(heap, (position[self.instance], self.instance))
        while heap:
            _, name = heapq.heappop(heap)
            cell = circuit.cells[netlist.masters[name]]
            pins = netlist.instances[name]
            varying = [pin for pin, direction in cell["pins"].items()
                       if direction == "input" and pins.get(pin) in differing]
            if active and name == self.instance and self.pin not in varying:
                varying.append(self.pin)
            for output, tree in cell["functions"].items():
                net = pins.get(output)
                if net is None or net in differing:
                    continue
                if active and name == self.instance and output == self.pin:
                    continue
                if passes(tree, varying, self.fixed(name, tree, varying, constants)):
                    differing.add(net)
                    load(net)
        flop_pins, gate_pins = {}, {}
        for net in differing:
            for reference in netlist.loads.get(net, []):
                name, pin = reference[0], reference[1]
                if name in circuit.gate_set() and pin in ("GATE", "SCE"):
                    gate_pins.setdefault(name, []).append(pin)
                elif name in circuit.flop_set():
                    if pin == "CLK":
                        self.killed_extra.add(name)
                    else:
                        flop_pins.setdefault(name, []).append(pin)
                elif name in circuit.gate_set():
                    self.killed_extra.update(self.gate_flops().get(name, ()))
        return differing, flop_pins, gate_pins

    def gate_flops(self):
        if not hasattr(self.circuit, "_gate_flops"):
            found = {}
            for flop in self.circuit.flops:
                try:
                    gates = self.circuit.clock_path(flop)[1]
                except ValueError:
                    continue
                for gate in gates:
                    found.setdefault(gate, set()).add(flop)
            self.circuit._gate_flops = found
        return self.circuit._gate_flops

    def macro_clocks(self):
        """Clock paths of the macros' clock pins: (macro, pin) -> (pins on the path, clock gates)."""
        if not hasattr(self.circuit, "_macro_clocks"):
            found = {}
            for macro in self.circuit.macros:
                for pin, net in self.netlist.instances[macro].items():
                    if pin.startswith("clk") and isinstance(net, str):
                        path = self.circuit.trace_clock(macro, pin)
                        # a clock pin held by a tie is a plain macro input
                        if self.netlist.ports.get(path[0]) == "input":
                            found[(macro, pin)] = (set(path[3]), path[1])
            self.circuit._macro_clocks = found
        return self.circuit._macro_clocks

    def clock_users(self):
        if not hasattr(self.circuit, "_clock_users"):
            found = {}
            for flop in self.circuit.flops:
                try:
                    found[flop] = self.circuit.clock_pins(flop)
                except ValueError:
                    continue
            self.circuit._clock_users = found
        return self.circuit._clock_users


def constants(circuit):
    """The nets that the conditions of each mode hold constant, whatever the free inputs and states."""
    found = {}
    for mode, port in (("capture", None), ("reset", "rst_n"), ("reset", "axil_rst_n"), ("free", None)):
        miter = Miter(circuit, set(), (None, None, 0), mode, port)
        sources = {}
        for name, way in circuit.netlist.ports.items():
            if way == "input":
                rails = miter.port(name)
                sources[name] = (1, 0) if rails[0] == "true" else (0, 1) if rails[1] == "true" else (0, 0)
        values = circuit.evaluate(sources, 1)
        found[(mode, port)] = {net: one for net, (one, zero) in values.items() if one or zero}
    return found


def scan_path(circuit, chains):
    """Pins whose stuck value the chain flush always sees: every chained flip-flop's scan data input, output
    and clock path, and the buffers from each chain's scan_in to its first cell, between its cells and to its
    scan_out."""
    netlist = circuit.netlist
    chained = {name for chain in chains for name in chain["cells"]}
    pins = set()
    ends = {f"scan_out[{index}]" for index in range(len(chains))}

    def forward(net, seen):
        """Whether the net leads through buffers to a chained scan data input or scan_out; adds the pins."""
        if net in seen:
            return False
        seen.add(net)
        reached = net in ends
        for reference in netlist.loads.get(net, []):
            name, pin = reference[0], reference[1]
            if pin == "SCD" and name in chained:
                pins.add((name, pin))
                reached = True
            elif len(reference) == 2 and name not in chained and name not in circuit.gate_set():
                single = circuit.single_input(name)
                if single and single[1] is not None and forward(single[1], seen):
                    output = next(p for p, way in circuit.cells[netlist.masters[name]]["pins"].items() if way == "output")
                    pins.update({(name, pin), (name, output)})
                    reached = True
        return reached

    for index in range(len(chains)):
        forward(f"scan_in[{index}]", set())
    for name in chained:
        pins.add((name, "Q"))
        forward(netlist.instances[name]["Q"], set())
        pins.update(circuit.clock_pins(name))
    return pins


def solve(text, path, solver, timeout):
    with open(path, "w") as handle:
        handle.write(text)
        handle.write("(get-model)\n")
    try:
        result = subprocess.run([solver, f"-T:{timeout}", path], capture_output=True, text=True, timeout=timeout + 30)
    except subprocess.TimeoutExpired:
        return "timeout", ""
    lines = result.stdout.strip().splitlines()
    verdict = lines[0].strip() if lines else f"no answer ({result.stderr.strip()[:80]})"
    return verdict, result.stdout


def prove(task):
    """One fault: the capture miter (or the free one for structural classes), and for test classes the reset
    pulse of each reset port. Returns a result dictionary."""
    row, work, solver, timeout, chained = task
    circuit = CIRCUIT
    fault = (row["instance"], row["pin"], int(row["stuck"]))
    if (row["instance"], row["pin"]) in SCAN_PATH:
        return {"row": row, "verdict": "disagreed", "points": 0, "seconds": 0.0,
                "detail": ["on the scan path, which the chain flush sees at either stuck value"]}
    modes = [("free", None)] if row["class"] in STRUCTURAL else \
        [("capture", None), ("reset", "rst_n"), ("reset", "axil_rst_n")]
    started = time.time()
    result = {"row": row, "verdict": "confirmed", "detail": [], "points": 0}
    for mode, port in modes:
        miter = Miter(circuit, chained, fault, mode, port)
        text = miter.build()
        label = mode if port is None else f"reset {port}"
        result["points"] = max(result["points"], len(miter.points))
        if text is None:
            result["detail"].append(f"{label}: no observation point")
            continue
        path = os.path.join(work, f"fault_{row['id']}_{label.replace(' ', '_')}.smt2")
        verdict, output = solve(text, path, solver, timeout)
        if verdict == "unsat":
            result["detail"].append(f"{label}: unsat over {len(miter.points)} points")
            os.remove(path)
            continue
        if verdict == "sat":
            model = dict(re.findall(r"\(define-fun (v\d+) \(\) Bool\s+(true|false)\)", output))
            result["verdict"] = "disagreed"
            result["detail"].append(f"{label}: sat, " + describe(miter, model))
            if mode == "capture":
                result["detail"].append(replay(circuit, chained, miter, model, fault))
                result["witness"] = witness_sources(miter, model)
            else:
                # a structural verdict that fails: whether the test conditions detect the fault as well
                capture = Miter(circuit, chained, fault, "capture")
                text = capture.build()
                if text is not None:
                    verdict, output = solve(text, path.replace("_free.", "_capture."), solver, timeout)
                    if verdict == "sat":
                        model = dict(re.findall(r"\(define-fun (v\d+) \(\) Bool\s+(true|false)\)", output))
                        result["detail"].append("capture: sat, " + replay(circuit, chained, capture, model, fault))
                        result["witness"] = witness_sources(capture, model)
                    else:
                        result["detail"].append(f"capture: {verdict}")
        else:
            result["verdict"] = "undecided"
            result["detail"].append(f"{label}: {verdict}")
        break
    result["seconds"] = time.time() - started
    return result


def describe(miter, model):
    """The pattern in a model: the data inputs and state bits that the solver set, in short."""
    values = {key: model.get(name, "false") == "true" for key, name in miter.free.items()}
    ports = {key[1]: int(v) for key, v in values.items() if key[0] == "port"}
    states = {key[1]: int(v) for key, v in values.items() if key[0] == "state"}
    shown = ", ".join(f"{k}={v}" for k, v in sorted(ports.items())[:8])
    return f"pattern with {len(ports)} inputs ({shown}{', ...' if len(ports) > 8 else ''}) and {len(states)} state bits set"


def replay(circuit, chained, miter, model, fault):
    """The solver's pattern run in the checks' own three-valued fault simulation."""
    mask = 1
    sources = {}
    for port, way in circuit.netlist.ports.items():
        if way == "input":
            rails = miter.port(port)
            sources[port] = (mask, 0) if rails[0] == "true" else (0, mask) if rails[1] == "true" else (0, 0)
    for key, name in miter.free.items():
        bit = model.get(name, "false") == "true"
        rails = (mask, 0) if bit else (0, mask)
        if key[0] in ("port", "state"):
            sources[key[1]] = rails
    scan_cells = sorted(chained)
    for flop in scan_cells:
        sources.setdefault(flop, (0, mask))
    good = gate_model.observe(circuit, sources, scan_cells, mask)
    faulty = gate_model.observe(circuit, sources, scan_cells, mask, fault)
    outputs = {port: rails for port, rails in good[1].items() if not port.startswith("scan_out[")}
    found = gate_model.differences(good[0], faulty[0]) | gate_model.differences(outputs, {p: faulty[1][p] for p in outputs})
    return "the checks' own fault simulation of that pattern " + ("detects it" if found else "does not detect it")


def complete(circuit, rows):
    """What keeps the list from holding every pin of every cell at both stuck values exactly once."""
    expected = {(name, pin, stuck) for name, master in circuit.netlist.masters.items() if master in circuit.cells
                for pin, way in circuit.cells[master]["pins"].items() if way in ("input", "output")
                for stuck in "01"}
    listed = [(row["instance"], row["pin"], row["stuck"]) for row in rows]
    twice = len(listed) - len(set(listed))
    lacking = sorted(expected - set(listed))
    unknown = sorted(set(listed) - expected)
    if twice or lacking or unknown:
        return (f"{len(listed)} rows for {len(expected)} faults: {twice} repeated, {len(lacking)} missing "
                f"{lacking[:3]}, {len(unknown)} unknown {unknown[:3]}")
    return None


def witness_sources(miter, model):
    """The data inputs and scan cell states that the solver's model sets, as bits."""
    return {key[1]: model.get(name, "false") == "true" for key, name in miter.free.items() if key[0] in ("port", "state")}


def write_witness(circuit, chains, design, witnessed, folder):
    """Each disagreement found under the test conditions as a capture pattern of its own, with the values
    that the checks' three-valued simulation expects, and a fault list naming each fault's pattern, so that
    the fault injection can run them in the simulator."""
    import reference_patterns
    inputs, outputs = reference_patterns.data_ports(circuit.netlist)
    scan_cells = [name for chain in chains for name in chain["cells"]]
    count = len(witnessed)
    mask = (1 << count) - 1
    sources = {}
    for port, way in circuit.netlist.ports.items():
        if way == "input":
            sources[port] = (0, 0) if port.startswith("scan_in[") else (0, mask)
    for port, value in reference_patterns.HELD:
        sources[port] = (mask, 0)
    for name in scan_cells:
        sources[name] = (0, mask)
    for bit, (row, bits) in enumerate(witnessed):
        for key, value in bits.items():
            if key in sources and key not in dict(reference_patterns.HELD) and key not in ("scan_en", "clk", "axil_clk"):
                one, zero = sources[key]
                sources[key] = (one | (1 << bit), zero & ~(1 << bit)) if value else (one & ~(1 << bit), zero | (1 << bit))
    captured, values = gate_model.observe(circuit, sources, scan_cells, mask)
    character = reference_patterns.character
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{design}.patterns"), "w") as out:
        out.write(f"format lumbini_sync_patterns 1\ndesign {design}\nchains {len(chains)}\n")
        for index, chain in enumerate(chains):
            out.write(f"chain {index} {len(chain['cells'])} scan_in[{index}] scan_out[{index}]\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain["cells"]):
                out.write(f"cell {index} {position} {name}\n")
        out.writelines(f"input {number} {port}\n" for number, port in enumerate(inputs))
        out.writelines(f"output {number} {port}\n" for number, port in enumerate(outputs))
        out.writelines(f"hold {port} {value}\n" for port, value in reference_patterns.HELD)
        for bit in range(count):
            out.write(f"pattern {bit} capture\n")
            for index, chain in enumerate(chains):
                out.write(f"load {index} {''.join(character(sources[name], bit) for name in chain['cells'])}\n")
            out.write(f"pi {''.join(character(sources[port], bit) for port in inputs)}\n")
            out.write(f"po {''.join(character(values[port], bit) for port in outputs)}\n")
            for index, chain in enumerate(chains):
                out.write(f"unload {index} {''.join(character(captured[name], bit) for name in chain['cells'])}\n")
            out.write("end\n")
    with open(os.path.join(folder, f"{design}.faults.tsv"), "w") as out:
        out.write("\t".join(pattern_file.FAULT_COLUMNS) + "\n")
        for bit, (row, bits) in enumerate(witnessed):
            out.write("\t".join([row["id"], row["instance"], row["cell"], row["pin"], row["stuck"], "DS", "-", str(bit),
                                 "sat", row["id"], row["group"]]) + "\n")
    return count


def sample(rows, per_group, seed):
    groups = {}
    for row in rows:
        if row["class"] == "AU" or row["class"] in STRUCTURAL:
            groups.setdefault(f"{row['class']} {row['cause']}", []).append(row)
    generator = random.Random(seed)
    chosen = {}
    for group in sorted(groups):
        pool = sorted(groups[group], key=lambda row: int(row["id"]))
        chosen[group] = generator.sample(pool, min(per_group, len(pool)))
    return chosen, {group: len(pool) for group, pool in groups.items()}


def main():
    global CIRCUIT, SCAN_PATH
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--per-cause", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a proof")
    parser.add_argument("--witness", help="folder for the disagreements' own patterns and fault list")
    parser.add_argument("--design", help="design name of the witness patterns")
    parser.add_argument("--bad-detected", action="store_true",
                        help="prove instead one detected stem fault as if untestable; it must disagree")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    try:
        rows = pattern_file.read_faults(args.faults)
        CIRCUIT = gate_model.Circuit(gate_model.Netlist(args.netlist), gate_model.read_liberty(args.liberty),
                                     gate_model.read_macro_pins(args.lef))
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    chains = CIRCUIT.chains(pattern_file.CHAINS)
    chained = {name for chain in chains for name in chain["cells"]}
    SCAN_PATH = scan_path(CIRCUIT, chains)
    for row in rows:
        if CIRCUIT.netlist.masters.get(row["instance"]) != row["cell"]:
            print(f"FAIL fault {row['id']}: no instance {row['instance']} of {row['cell']} in the netlist")
            return 1
    missing = complete(CIRCUIT, rows)
    if missing:
        print(f"FAIL fault list: {missing}")
        return 1
    print(f"fault list: one row for each stuck value of each of the netlist's cell pins", flush=True)
    if args.bad_detected:
        pool = [row for row in rows if row["class"] == "DS" and row["found_by"] in ("random", "sat") and
                CIRCUIT.cells[row["cell"]]["pins"].get(row["pin"]) == "output" and
                not CIRCUIT.cells[row["cell"]]["ff"]]
        if not pool:
            print("FAIL no detected stem fault")
            return 1
        row = dict(random.Random(args.seed).choice(pool))
        row.update({"class": "AU", "cause": "detected_as_bad_input"})
        chosen, totals = {"AU detected_as_bad_input": [row]}, {"AU detected_as_bad_input": 1}
    else:
        chosen, totals = sample(rows, args.per_cause, args.seed)
    print(f"fault list: {len(rows)} faults; untestable groups: "
          + ", ".join(f"{group} {count}" for group, count in sorted(totals.items())), flush=True)
    # caches shared by the worker processes
    CIRCUIT.gate_set()
    probe = Miter(CIRCUIT, chained, (rows[0]["instance"], rows[0]["pin"], 0), "free")
    probe.gate_flops()
    probe.clock_users()
    probe.macro_clocks()
    CIRCUIT.position()
    CIRCUIT.flop_set()
    CIRCUIT.macro_set()
    CONSTANTS.update(constants(CIRCUIT))
    tasks = [(row, work, args.solver, args.timeout, chained) for group in sorted(chosen) for row in chosen[group]]
    print(f"model read in {time.time() - started:.0f} s; {len(tasks)} proofs on {args.jobs} processes", flush=True)
    started = time.time()
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = pool.map(prove, tasks, chunksize=1)
    failed = False
    summary = {}
    for result in results:
        row = result["row"]
        group = f"{row['class']} {row['cause']}"
        counts = summary.setdefault(group, {"sampled": 0, "confirmed": 0, "disagreed": 0, "undecided": 0, "solved": 0})
        counts["sampled"] += 1
        counts[result["verdict"]] += 1
        counts["solved"] += result["verdict"] == "confirmed" and any("unsat" in item for item in result["detail"])
        word = {"confirmed": "CONFIRMED", "disagreed": "DISAGREE", "undecided": "UNDECIDED"}[result["verdict"]]
        print(f"{word} fault {row['id']} {row['instance']} {row['pin']} stuck-at-{row['stuck']} {row['class']} "
              f"{row['cause']}: {'; '.join(result['detail'])} ({result['seconds']:.1f} s)")
        failed = failed or result["verdict"] != "confirmed"
    print("cause | in list | sampled | confirmed (by the solver, blocked before any observation point) | "
          "disagreed | undecided")
    for group in sorted(summary):
        counts = summary[group]
        print(f"{group} | {totals[group]} | {counts['sampled']} | {counts['confirmed']} ({counts['solved']}, "
              f"{counts['confirmed'] - counts['solved']}) | {counts['disagreed']} | {counts['undecided']}")
    witnessed = [(result["row"], result["witness"]) for result in results if "witness" in result]
    if args.witness and witnessed:
        count = write_witness(CIRCUIT, chains, args.design or CIRCUIT.netlist.top, witnessed, args.witness)
        print(f"witness: {count} disagreements under the test conditions written as patterns to {args.witness}")
    if not results:
        print("FAIL no untestable fault in the list")
        failed = True
    total = {key: sum(c[key] for c in summary.values()) for key in ("sampled", "confirmed", "disagreed", "undecided")}
    print(f"{'PASS' if not failed else 'FAIL'} untestable proof: {total['confirmed']} of {total['sampled']} verdicts "
          f"confirmed, {total['disagreed']} disagreed, {total['undecided']} undecided; {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
