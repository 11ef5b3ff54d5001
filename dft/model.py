"""The test model of a routed netlist: capture logic as nodes over nets, clocks, scan chains and stuck-at faults."""

import re
from collections import defaultdict

import logic
from netlist import Unsupported

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
CHAINS = 16
CLOCK_PORTS = ("clk", "axil_clk")
RESET_PORTS = ("rst_n", "axil_rst_n")
HELD = {"scan_mode": 1, "rst_n": 1, "axil_rst_n": 1}
SCAN_ENABLE = "scan_en"


class Function:
    def __init__(self, table, count):
        self.table = table
        self.count = count
        full = (1 << (1 << count)) - 1
        self.ones = logic.primes(table, count)
        self.zeros = logic.primes(full ^ table, count)


class Node:
    __slots__ = ("output", "inputs", "function", "instance", "pins", "kind", "level")

    def __init__(self, output, inputs, function, instance, pins, kind):
        self.output = output
        self.inputs = inputs
        self.function = function
        self.instance = instance
        self.pins = pins
        self.kind = kind
        self.level = 0


class Model:
    pass


def _function_cache():
    cache = {}

    def get(table, count):
        key = (table, count)
        if key not in cache:
            cache[key] = Function(table, count)
        return cache[key]
    return get


def build(netlist, cells, macro_directions, prefix=""):
    model = Model()
    model.netlist = netlist
    function_of = _function_cache()
    model.functions = function_of

    net_index = {}
    net_names = []

    def net(name):
        if name not in net_index:
            net_index[name] = len(net_names)
            net_names.append(name)
        return net_index[name]

    model.net_index = net_index
    model.net_names = net_names
    ports = netlist.ports
    for port in sorted(ports):
        net(port)

    instances = {}
    drivers = {}
    loads = defaultdict(list)
    macros = {}
    for master, name, pins in netlist.instances:
        if name in instances:
            raise Unsupported(f"instance {name} appears twice")
        instances[name] = (master, pins)
        if master in cells:
            cell = cells[master]
            for pin, nets in pins.items():
                if len(nets) > 1:
                    raise Unsupported(f"{name}.{pin}: a bus on a cell pin")
                if not nets:
                    continue
                if pin in cell.outputs:
                    if nets[0] in drivers:
                        raise Unsupported(f"net {nets[0]} has two drivers")
                    drivers[nets[0]] = (name, pin)
                elif pin in cell.inputs:
                    loads[nets[0]].append((name, pin))
                else:
                    raise Unsupported(f"{name}: {master} has no pin {pin} in the library")
        elif master in macro_directions:
            macros[name] = master
            for pin, nets in pins.items():
                direction = macro_directions[master].get(pin)
                if direction is None:
                    raise Unsupported(f"{name}: macro pin {pin} has no direction in the LEF")
                for bit, net_name in enumerate(nets):
                    if direction == "OUTPUT":
                        drivers[net_name] = (name, pin)
                    else:
                        loads[net_name].append((name, pin))
        else:
            raise Unsupported(f"{name}: no library cell or macro view for {master}")
    model.instances = instances
    model.drivers = drivers
    model.loads = loads
    model.macros = macros
    for name in ports:
        if ports[name] == "input":
            if name in drivers:
                raise Unsupported(f"input port {name} is driven inside")
            drivers[name] = ("<port>", name)

    # classes of cells
    spares = {name for name in instances if SPARE_NAME.match(name[len(prefix):] if name.startswith(prefix) else name)}
    flops, gates, latches = [], [], []
    for name, (master, pins) in instances.items():
        if master not in cells:
            continue
        cell = cells[master]
        if cell.latch:
            latches.append(name)
        elif cell.ff:
            flops.append(name)
        elif cell.clock_gate:
            gates.append(name)
        elif cell.statetable:
            latches.append(name)
    if latches:
        raise Unsupported(f"latches are not modelled: {latches[:5]}")
    model.spares = spares
    scan_flops = [name for name in flops if name not in spares]
    spare_flops = [name for name in flops if name in spares]
    for name in scan_flops:
        cell = cells[instances[name][0]]
        if cell.ff["clocked_on"] != "CLK" or "SCD" not in cell.inputs:
            raise Unsupported(f"{name}: {cell.name} is not a rising-edge scan flip-flop ({cell.ff['clocked_on']})")
        if cell.ff["clear"] and cell.ff["preset"]:
            raise Unsupported(f"{name}: clear and preset together are not modelled")
    model.cells = cells

    # clock network: from the clock ports through buffers, inverters and clock gates
    def single_input(cell):
        if len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        tree = logic.parse(cell.functions[cell.outputs[0]])
        if tree == ("var", cell.inputs[0]):
            return 0
        if tree == ("not", ("var", cell.inputs[0])):
            return 1
        return None

    clock_nets = {}
    clock_cells = set()
    gate_of_output = {}
    stack = [(port, port, 0, ()) for port in CLOCK_PORTS]
    while stack:
        name, root, parity, path = stack.pop()
        if name in clock_nets:
            raise Unsupported(f"clock net {name} is reached twice")
        clock_nets[name] = (root, parity, path)
        for instance, pin in loads.get(name, []):
            if instance in macros:
                continue
            master, pins = instances[instance]
            cell = cells[master]
            if cell.ff:
                if pin != "CLK":
                    raise Unsupported(f"clock net {name} reaches {instance}.{pin}, a data pin")
                continue
            if cell.clock_gate:
                if pin != cell.gate_pins.get("clock_gate_clock_pin"):
                    raise Unsupported(f"clock net {name} reaches {instance}.{pin}, a clock gate's enable")
                if parity:
                    raise Unsupported(f"clock gate {instance} sees an inverted clock")
                clock_cells.add(instance)
                output = pins.get(cell.gate_pins["clock_gate_out_pin"], [])
                gate_of_output[instance] = output[0] if output else None
                if output:
                    stack.append((output[0], root, parity, path + (instance,)))
                continue
            inversion = single_input(cell)
            if inversion is None:
                raise Unsupported(f"clock net {name} reaches {instance} ({master}), which is neither buffer, inverter "
                                  f"nor clock gate")
            clock_cells.add(instance)
            output = pins.get(cell.outputs[0], [])
            if output:
                stack.append((output[0], root, parity ^ inversion, path))
    model.clock_nets = clock_nets
    model.clock_cells = clock_cells

    flop_clock = {}
    for name in scan_flops:
        master, pins = instances[name]
        clock = pins.get("CLK", [None])[0]
        if clock not in clock_nets:
            raise Unsupported(f"{name}: clock {clock} does not come from a clock port through buffers and gates")
        root, parity, path = clock_nets[clock]
        if parity:
            raise Unsupported(f"{name}: clocked on the falling edge of {root}")
        flop_clock[name] = (root, path)
    for name in gates:
        master, pins = instances[name]
        clock = pins.get(cells[master].gate_pins["clock_gate_clock_pin"], [None])[0]
        if clock not in clock_nets:
            raise Unsupported(f"{name}: clock gate's clock {clock} does not come from a clock port")
    model.flop_clock = flop_clock

    # scan registers below each clock net; a clock gate with none below clocks only SRAMs
    below = defaultdict(int)
    for name in scan_flops:
        net_name = instances[name][1]["CLK"][0]
        while True:
            below[net_name] += 1
            driver = drivers.get(net_name)
            if driver is None or driver[0] == "<port>":
                break
            master, pins = instances[driver[0]]
            cell = cells[master]
            source = cell.gate_pins.get("clock_gate_clock_pin") if cell.clock_gate else cell.inputs[0]
            net_name = pins[source][0]
    model.clock_flops_below = {name: below.get(name, 0) for name in clock_nets}
    model.macro_gates = [name for name in gates
                         if model.clock_flops_below.get(instances[name][1][cells[instances[name][0]].gate_pins["clock_gate_out_pin"]][0], 0) == 0]
    model.scan_flops = scan_flops
    model.spare_flops = spare_flops
    model.gates = gates

    # nodes of the capture logic
    nodes = []
    one = net("@one")
    pulse = net("@pulse")
    model.one = one
    model.pulse = pulse

    def cell_output_nodes(name):
        master, pins = instances[name]
        cell = cells[master]
        for pin in cell.outputs:
            nets = pins.get(pin, [])
            if not nets:
                continue
            tree = logic.parse(cell.functions[pin])
            names = [p for p in cell.inputs if p in logic.variables(tree)]
            extra = [v for v in logic.variables(tree) if v not in cell.inputs]
            if extra:
                raise Unsupported(f"{name}: function of {pin} uses {extra}")
            inputs = []
            for p in names:
                connected = pins.get(p, [])
                if not connected:
                    raise Unsupported(f"{name}.{p} is unconnected")
                inputs.append(net(connected[0]))
            nodes.append(Node(net(nets[0]), inputs, function_of(logic.truth_table(tree, names), len(names)),
                              name, names, "cell"))

    for master, name, pins in netlist.instances:
        if name in macros or name in clock_cells:
            continue
        cell = cells[master]
        if cell.ff or cell.clock_gate:
            continue
        if name in spares:
            continue
        cell_output_nodes(name)

    # clock gate enables: the latch's transparent state from its statetable
    gate_enable = {}
    for name in gates:
        master, pins = instances[name]
        cell = cells[master]
        (inputs_text, state), table = cell.statetable
        columns = inputs_text.split()
        clock_pin = cell.gate_pins["clock_gate_clock_pin"]
        data = [c for c in columns if c != clock_pin]
        truth = 0
        for row in table.split(","):
            fields = [part.split() for part in row.split(":")]
            values = dict(zip(columns, fields[0]))
            if values[clock_pin] != "L":
                continue
            if any(values[c] not in ("L", "H") for c in data) or fields[2][0] not in ("L", "H"):
                raise Unsupported(f"{cell.name}: statetable row {row!r} is not a plain level row")
            minterm = sum((values[c] == "H") << bit for bit, c in enumerate(data))
            if fields[2][0] == "H":
                truth |= 1 << minterm
        inputs = [net(pins[c][0]) for c in data]
        output = net(f"@enable:{name}")
        nodes.append(Node(output, inputs, function_of(truth, len(data)), name, data, "enable"))
        gate_enable[name] = output
    model.gate_enable = gate_enable

    # path enable of each flip-flop and its capture
    path_enable = {}
    flop_capture = {}
    flop_state = {}
    for name in scan_flops:
        root, path = flop_clock[name]
        if not path:
            enable = one
        elif len(path) == 1:
            enable = gate_enable[path[0]]
        else:
            if path not in path_enable:
                output = net("@path:" + "/".join(path))
                truth = 1 << ((1 << len(path)) - 1)
                nodes.append(Node(output, [gate_enable[g] for g in path], function_of(truth, len(path)),
                                  None, None, "path"))
                path_enable[path] = output
            enable = path_enable[path]
        master, pins = instances[name]
        cell = cells[master]
        ff = cell.ff
        next_tree = logic.parse(ff["next_state"])
        clear_tree = logic.parse(ff["clear"]) if ff["clear"] else ("const", 0)
        preset_tree = logic.parse(ff["preset"]) if ff["preset"] else ("const", 0)
        state = ff["state"]
        pins_used = []
        for tree in (next_tree, clear_tree, preset_tree):
            for variable in logic.variables(tree):
                if variable != state and variable not in pins_used:
                    if variable not in cell.inputs:
                        raise Unsupported(f"{cell.name}: {variable} in its flip-flop is not an input")
                    pins_used.append(variable)
        names = ["@pulse", "@enable"] + pins_used + [state]
        table = 0
        for minterm in range(1 << len(names)):
            values = {n: (minterm >> bit) & 1 for bit, n in enumerate(names)}
            if logic.evaluate(clear_tree, values):
                result = 0
            elif logic.evaluate(preset_tree, values):
                result = 1
            elif values["@pulse"] and values["@enable"]:
                result = logic.evaluate(next_tree, values)
            else:
                result = values[state]
            table |= result << minterm
        q = pins.get("Q", [])
        if not q:
            raise Unsupported(f"scan flip-flop {name} has no Q net")
        inputs = [pulse, enable]
        for p in pins_used:
            connected = pins.get(p, [])
            if not connected:
                raise Unsupported(f"{name}.{p} is unconnected")
            inputs.append(net(connected[0]))
        inputs.append(net(q[0]))
        output = net(f"@capture:{name}")
        nodes.append(Node(output, inputs, function_of(table, len(names)), name, [None, None] + pins_used + [None],
                          "capture"))
        flop_capture[name] = output
        flop_state[name] = net(q[0])
    model.flop_capture = flop_capture
    model.flop_state = flop_state

    # sources and levels
    for name in list(drivers) + list(loads):
        net(name)
    driven = {node.output for node in nodes}
    sources = set()
    for node in nodes:
        for n in node.inputs:
            if n not in driven:
                sources.add(n)
    model.macro_outputs = sorted(net_index[n] for n, (inst, pin) in drivers.items() if inst in macros and n in net_index)
    model.inputs = [net_index[p] for p in sorted(ports) if ports[p] == "input"]
    model.outputs = [p for p in _port_bits(netlist) if ports[p] == "output"]
    model.observed_outputs = [p for p in model.outputs if not p.startswith("scan_out[")]
    model.scan_outputs = [p for p in model.outputs if p.startswith("scan_out[")]
    not_data = set(CLOCK_PORTS) | set(HELD) | {SCAN_ENABLE}
    model.data_inputs = [p for p in _port_bits(netlist) if ports[p] == "input" and p not in not_data
                         and not p.startswith("scan_in[")]
    state_nets = set(flop_state.values())
    known_sources = set(model.inputs) | state_nets | set(model.macro_outputs) | {one, pulse}
    undriven = sorted(net_names[n] for n in sources - known_sources)
    model.undriven = undriven
    undriven_real = [n for n in undriven if not n.startswith("@") and n not in drivers]
    spare_driven = [n for n in undriven if n in drivers and drivers[n][0] in spares]
    clock_driven = [n for n in undriven if n in clock_nets]
    others = sorted(set(undriven) - set(undriven_real) - set(spare_driven) - set(clock_driven))
    if others:
        raise Unsupported(f"nets read by the capture logic with no modelled driver: {others[:5]}")
    if clock_driven:
        raise Unsupported(f"clock nets read as data: {clock_driven[:5]}")
    model.undriven_real = undriven_real

    order = _levelize(nodes, len(net_names))
    model.nodes = order
    model.node_of_net = {node.output: index for index, node in enumerate(order)}
    return model


def _port_bits(netlist):
    bits = []
    for port in netlist.port_order:
        if port in netlist.ports:
            bits.append(port)
        else:
            found = sorted((int(name[len(port) + 1:-1]), name) for name in netlist.ports
                           if name.startswith(port + "[") and name.endswith("]"))
            bits.extend(name for index, name in found)
    return bits


def _levelize(nodes, net_count):
    producer = {}
    for index, node in enumerate(nodes):
        producer[node.output] = index
    readers = defaultdict(list)
    pending = []
    for index, node in enumerate(nodes):
        count = 0
        for n in node.inputs:
            if n in producer:
                readers[producer[n]].append(index)
                count += 1
        pending.append(count)
    ready = [index for index, count in enumerate(pending) if count == 0]
    order = []
    level = [0] * len(nodes)
    while ready:
        index = ready.pop()
        order.append(index)
        for reader in readers[index]:
            level[reader] = max(level[reader], level[index] + 1)
            pending[reader] -= 1
            if pending[reader] == 0:
                ready.append(reader)
    if len(order) != len(nodes):
        loop = [nodes[i].instance for i, count in enumerate(pending) if count][:5]
        raise Unsupported(f"combinational loop through {loop}")
    order.sort(key=lambda i: level[i])
    result = []
    for index in order:
        nodes[index].level = level[index]
        result.append(nodes[index])
    return result


def trace_chains(model):
    """Chains from scan_in[c] to scan_out[c] through buffers and inverters: cells in order with inversion parity."""
    instances, cells, loads = model.instances, model.cells, model.loads
    scan = set(model.scan_flops)
    chains = []
    chained = set()
    path_cells = set()

    def follow(start):
        found, ends, queue, seen = [], [], [(start, 0)], set()
        while queue:
            name, parity = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            if model.netlist.ports.get(name) == "output":
                ends.append((name, parity))
            for instance, pin in loads.get(name, []):
                if instance in model.macros:
                    continue
                master, pins = instances[instance]
                cell = cells[master]
                if pin == "SCD" and instance in scan:
                    found.append((instance, parity))
                elif len(cell.inputs) == 1 and len(cell.outputs) == 1 and not cell.ff:
                    tree = logic.parse(cell.functions[cell.outputs[0]])
                    inversion = {("var", cell.inputs[0]): 0, ("not", ("var", cell.inputs[0])): 1}.get(tree)
                    output = pins.get(cell.outputs[0], [])
                    if inversion is not None and output:
                        queue.append((output[0], parity ^ inversion))
        return found, ends, seen

    for index in range(CHAINS):
        name = f"scan_in[{index}]"
        if model.netlist.ports.get(name) != "input":
            raise Unsupported(f"no input port {name}")
        members, parities, parity = [], [], 0
        while True:
            found, ends, seen = follow(name)
            ends = [e for e in ends if e[0] == f"scan_out[{index}]"]
            if ends and not found:
                out_parity = parity ^ ends[0][1]
                break
            if len(found) != 1:
                raise Unsupported(f"chain {index}: after {len(members)} cells the path reaches {len(found)} scan inputs")
            flop, bit = found[0]
            if flop in chained or flop in members:
                raise Unsupported(f"chain {index}: {flop} is reached twice")
            parity ^= bit
            members.append(flop)
            parities.append(parity)
            name = instances[flop][1]["Q"][0]
        chains.append({"cells": members, "parity": parities, "out_parity": out_parity})
        chained.update(members)
    if chained != scan:
        raise Unsupported(f"{len(scan - chained)} scan flip-flops on no chain")
    return chains
