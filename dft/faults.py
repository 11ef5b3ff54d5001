"""Single stuck-at faults on every pin of every cell, their collapsing by cell function and the structural classes."""

from collections import defaultdict

import logic


class Fault:
    __slots__ = ("id", "instance", "cell", "pin", "stuck", "group", "stem", "branches", "clock", "output",
                 "representative", "fclass", "cause", "pattern", "found_by", "shift", "flush_unknown")

    def __init__(self, index, instance, cell, pin, stuck, group, output):
        self.id = index
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.stuck = stuck
        self.group = group
        self.output = output
        self.stem = -1
        self.branches = []
        self.clock = False
        self.representative = index
        self.fclass = None
        self.cause = "-"
        self.pattern = "-"
        self.found_by = "-"
        self.shift = False
        self.flush_unknown = False


def build(model):
    cells = model.cells
    pin_nodes = defaultdict(list)
    for index, node in enumerate(model.nodes):
        if node.instance is None or node.pins is None:
            continue
        for position, pin in enumerate(node.pins):
            if pin is not None:
                pin_nodes[(node.instance, pin)].append((index, position))
    faults = []
    by_pin = {}
    for master, name, pins in model.netlist.instances:
        if name in model.macros:
            continue
        cell = cells[master]
        group = "spare" if name in model.spares else "logic"
        for pin in cell.inputs + cell.outputs:
            output = pin in cell.outputs
            nets = pins.get(pin, [])
            for stuck in (0, 1):
                fault = Fault(len(faults), name, master, pin, stuck, group, output)
                if nets:
                    if nets[0] in model.clock_nets:
                        fault.clock = True
                    elif output:
                        fault.stem = model.net_index[nets[0]]
                    else:
                        fault.branches = pin_nodes.get((name, pin), [])
                by_pin[(name, pin, stuck)] = fault.id
                faults.append(fault)
    return faults, by_pin


def collapse(model, faults, by_pin):
    """Equivalence classes: an input stuck at a value that forces the output, and a net with one load."""
    parent = list(range(len(faults)))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            if a < b:
                parent[b] = a
            else:
                parent[a] = b

    cells = model.cells
    tables = {}
    for master, name, pins in model.netlist.instances:
        if name in model.macros:
            continue
        cell = cells[master]
        if cell.ff or cell.clock_gate or len(cell.outputs) != 1 or not cell.inputs:
            continue
        out = cell.outputs[0]
        if not pins.get(out):
            continue
        if master not in tables:
            tree = logic.parse(cell.functions[out])
            tables[master] = logic.truth_table(tree, cell.inputs)
        table = tables[master]
        for position, pin in enumerate(cell.inputs):
            if not pins.get(pin):
                continue
            for stuck in (0, 1):
                value = logic.forced(table, len(cell.inputs), position, stuck)
                if value is not None:
                    union(by_pin[(name, pin, stuck)], by_pin[(name, out, value)])
    ports = model.netlist.ports
    for net, readers in model.loads.items():
        if len(readers) != 1 or net in ports:
            continue
        reader, pin = readers[0]
        if reader in model.macros:
            continue
        driver = model.drivers.get(net)
        if driver is None or driver[0] == "<port>" or driver[0] in model.macros:
            continue
        for stuck in (0, 1):
            union(by_pin[(driver[0], driver[1], stuck)], by_pin[(reader, pin, stuck)])
    for fault in faults:
        fault.representative = find(fault.id)
    return sum(1 for fault in faults if fault.representative == fault.id)


def tie_constants(model, engine):
    """Values that the tie cells alone force, with every port, register and macro output unknown."""
    import numpy
    one, zero = engine.values()
    one[model.one] = numpy.uint64(0xFFFFFFFFFFFFFFFF)
    engine.simulate(one, zero)
    constant = {}
    full = numpy.uint64(0xFFFFFFFFFFFFFFFF)
    for net in range(engine.nets):
        if one[net] == full:
            constant[net] = 1
        elif zero[net] == full:
            constant[net] = 0
    return constant


def observability(model, constant, sinks):
    """Nets and node inputs from which some sink can be reached, blocked at inputs that tied values make idle."""
    observable = set(sinks)
    reaching = set()
    for index in range(len(model.nodes) - 1, -1, -1):
        node = model.nodes[index]
        if node.output not in observable:
            continue
        count = len(node.inputs)
        fixed = {p: constant[n] for p, n in enumerate(node.inputs) if n in constant}
        for position, net in enumerate(node.inputs):
            if position in fixed:
                continue
            if fixed:
                free = [p for p in range(count) if p not in fixed and p != position]
                sensitive = False
                base = sum(v << p for p, v in fixed.items())
                for assignment in range(1 << len(free)):
                    minterm = base + sum(((assignment >> k) & 1) << p for k, p in enumerate(free))
                    low = (node.function.table >> minterm) & 1
                    high = (node.function.table >> (minterm | (1 << position))) & 1
                    if low != high:
                        sensitive = True
                        break
                if not sensitive:
                    continue
            reaching.add((index, position))
            observable.add(net)
    return observable, reaching


def structural_classes(model, engine, faults):
    """UU (no path to any observation, even with the macros' inputs observed), TI (stuck at its tied value) and
    BL (every path blocked by tied values) for the representatives.

    A fault on a tied net at the other value undoes the constants that the tie gives, so it is never BL here
    and goes to the search."""
    constant = tie_constants(model, engine)
    sinks = set(model.flop_capture.values())
    sinks |= {model.gate_enable[name] for name in model.macro_gates}
    sinks |= {model.net_index[p] for p in model.outputs}
    for net, readers in model.loads.items():
        if any(reader in model.macros for reader, pin in readers):
            sinks.add(model.net_index[net])
    free, free_reaching = observability(model, {}, sinks)
    tied, tied_reaching = observability(model, constant, sinks)
    counts = defaultdict(int)
    for fault in faults:
        if fault.representative != fault.id or fault.clock:
            continue
        if fault.stem < 0 and not fault.branches:
            fault.fclass, fault.cause = "UU", "unconnected" if fault.group == "logic" else "spare"
        elif fault.stem >= 0:
            if fault.stem not in free:
                fault.fclass, fault.cause = "UU", "unobserved"
            elif constant.get(fault.stem) == fault.stuck:
                fault.fclass, fault.cause = "TI", "tie"
            elif fault.stem not in tied and fault.stem not in constant:
                fault.fclass, fault.cause = "BL", "tie"
        else:
            if not any(branch in free_reaching for branch in fault.branches):
                fault.fclass, fault.cause = "UU", "unobserved"
            elif all(constant.get(model.nodes[node].inputs[position]) == fault.stuck for node, position in fault.branches):
                fault.fclass, fault.cause = "TI", "tie"
            elif not any(branch in tied_reaching for branch in fault.branches) and \
                    not any(model.nodes[node].inputs[position] in constant for node, position in fault.branches):
                fault.fclass, fault.cause = "BL", "tie"
        if fault.fclass:
            counts[fault.fclass] += 1
    return constant, counts


def spread(faults):
    """Every fault takes its representative's verdict."""
    for fault in faults:
        if fault.representative != fault.id:
            head = faults[fault.representative]
            fault.fclass, fault.cause, fault.pattern, fault.found_by = head.fclass, head.cause, head.pattern, head.found_by
