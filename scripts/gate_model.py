"""Flat gate netlist with the cell functions of a Liberty library, in three values, for the pattern checks."""

import re

# three values on two rails: a net is (one, zero), where one means "known 1" and zero "known 0", and neither is
# unknown; every rail is a Python integer, one bit a pattern, so that many patterns are evaluated at once


def parse_function(text):
    """Boolean function of a Liberty pin as a tree of ('var', name), ('const', v), ('not', e), ('and', [e]),
    ('or', [e]) and ('xor', [a, b])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[()!&|^*+']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token} in {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", [node, primary()])
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("|", "+"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


def read_liberty(path, wanted=None):
    """Cells as {name: {"pins": {pin: direction}, "functions": {output: tree}, "ff": {...} or None,
    "clock_gate": bool}}; only the cells in wanted, if given."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if wanted is not None and name not in wanted:
            continue
        body = group_body(text, match.end() - 1)
        body = cut_groups(body, "test_cell")
        cell = {"pins": {}, "functions": {}, "ff": None, "clock_gate": "clock_gating_integrated_cell" in body}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = group_body(body, pin.end() - 1)
            pin_body = cut_groups(pin_body, "timing", "internal_power")
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body).group(1)
            cell["pins"][pin.group(1)] = direction
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction == "output" and function:
                cell["functions"][pin.group(1)] = parse_function(function.group(1))
        ff = re.search(r'\n\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
        if ff:
            ff_body = group_body(body, ff.end() - 1)
            fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', ff_body))
            cell["ff"] = {"state": ff.group(1), "inverted_state": ff.group(2),
                          "clock": parse_function(fields["clocked_on"]),
                          "next": parse_function(fields["next_state"]),
                          "clear": parse_function(fields["clear"]) if "clear" in fields else None,
                          "preset": parse_function(fields["preset"]) if "preset" in fields else None}
        elif re.search(r'\n\s*(latch|statetable)\s*\(', body) and not cell["clock_gate"]:
            cell["sequential_unknown"] = True
        cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def cut_groups(body, *names):
    """The body without its nested groups of the given names."""
    pattern = re.compile(r"\b(" + "|".join(names) + r")\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(body)
        if not match:
            return body
        inner = group_body(body, match.end() - 1)
        body = body[:match.start()] + body[match.end() + len(inner) + 1:]


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(text):
    """A net reference as the netlist's own name: escaped names keep their backslash, without the trailing
    space."""
    text = text.strip()
    match = re.fullmatch(r"(\\\S+)\s*", text)
    if match:
        return match.group(1)
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?", text)
    if match:
        return match.group(1) + (re.sub(r"\s", "", match.group(2)) if match.group(2) else "")
    raise ValueError(f"unparsed net reference {text!r}")


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """One flat module: ports with directions, instances with their pin connections (a bus pin as a list of
    nets, most significant first), and for every net its driver and loads."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule\b", text, flags=re.S)
        if len(modules) != 1:
            raise ValueError(f"expected one flat module in {path}, found {len(modules)}")
        self.top = modules[0][0]
        self.ports = {}
        self.instances = {}
        self.masters = {}
        for statement in split_statements(modules[0][1]):
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement,
                                 re.S)
                for port in match.group(4).split(","):
                    port = port.strip()
                    if match.group(2) is None:
                        self.ports[port] = match.group(1)
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{port}[{bit}]"] = match.group(1)
                continue
            if words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            if words[0] == "assign":
                raise ValueError(f"assign statements are not handled: {statement[:80]}")
            match = re.match(rf"({NAME})\s+({NAME})\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement in {path}: {statement[:120]}")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", match.group(3)):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    pins[pin] = [net_name(part) for part in value[1:-1].split(",")]
                else:
                    pins[pin] = net_name(value)
            name = instance_name(match.group(2))
            if name in self.instances:
                raise ValueError(f"instance {name} twice")
            self.instances[name] = pins
            self.masters[name] = match.group(1)

    def connect(self, cells, macros):
        """Drivers and loads of every net, from the Liberty pin directions of the cells and the macros' pin
        directions ({master: {pin: direction}})."""
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, pins in self.instances.items():
            master = self.masters[name]
            if master in cells:
                directions = cells[master]["pins"]
            elif master in macros:
                directions = macros[master]
            else:
                raise ValueError(f"no pin directions for {master} ({name})")
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise ValueError(f"{name} ({master}) has no pin {pin}")
                for bit, net in enumerate(nets if isinstance(nets, list) else [nets]):
                    reference = (name, pin) if not isinstance(nets, list) else (name, pin, len(nets) - 1 - bit)
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = reference
                    else:
                        self.loads.setdefault(net, []).append(reference)


def split_statements(body):
    statements, start, depth = [], 0, 0
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == ";" and depth == 0:
            statement = body[start:index].strip()
            if statement:
                statements.append(statement)
            start = index + 1
        index += 1
    if body[start:].strip():
        raise ValueError("text after the last statement")
    return statements


def read_macro_pins(lef_paths):
    """Pin directions of the macros' LEF views, {master: {pin: direction}} with directions in lower case."""
    macros = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1(?=\s)", text, flags=re.S):
            pins = {}
            for pin in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", match.group(2), flags=re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                name = re.sub(r"\[\d+\]$", "", pin.group(1))
                pins[name] = direction.group(1).lower() if direction else "inout"
            macros[match.group(1)] = pins
    return macros


def rails_code(tree, operands, emit):
    """Python expressions for the two rails of a function tree; operands maps a pin to its rail names and
    emit takes a statement that binds a temporary."""
    kind = tree[0]
    if kind == "var":
        return operands[tree[1]]
    if kind == "const":
        return ("M", "0") if tree[1] else ("0", "M")
    if kind == "not":
        one, zero = rails_code(tree[1], operands, emit)
        return zero, one
    parts = [rails_code(child, operands, emit) for child in tree[1]]
    if kind == "and":
        return emit(" & ".join(p[0] for p in parts)), emit(" | ".join(p[1] for p in parts))
    if kind == "or":
        return emit(" | ".join(p[0] for p in parts)), emit(" & ".join(p[1] for p in parts))
    if kind == "xor":
        (a1, a0), (b1, b0) = parts
        return emit(f"({a1} & {b0}) | ({a0} & {b1})"), emit(f"({a1} & {b1}) | ({a0} & {b0})")
    raise ValueError(kind)


def compile_rails(tree, inputs):
    """A Python function (M, one and zero of each input in order) -> (one, zero) for a function tree."""
    lines, count = [], [0]

    def emit(expression):
        count[0] += 1
        lines.append(f"    t{count[0]} = {expression}")
        return f"t{count[0]}"

    operands = {pin: (f"{pin}_1", f"{pin}_0") for pin in inputs}
    one, zero = rails_code(tree, operands, emit)
    arguments = ", ".join(f"{pin}_1, {pin}_0" for pin in inputs)
    source = f"def rails(M{', ' if inputs else ''}{arguments}):\n" + "\n".join(lines) + f"\n    return {one}, {zero}\n"
    scope = {}
    exec(source, scope)
    return scope["rails"]


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] in ("not",):
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for child in tree[1]:
            variables(child, found)
    return found


class Circuit:
    """The capture logic of a netlist: combinational cells in order, flip-flops, clock gates and macros, with
    every scan flip-flop's clock path and the chains."""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        netlist.connect(cells, macros)
        self.flops, self.gates, self.macros, self.combinational = [], [], [], []
        for name, master in netlist.masters.items():
            cell = cells.get(master)
            if cell is None:
                self.macros.append(name)
            elif cell.get("sequential_unknown"):
                raise ValueError(f"sequential cell without a flip-flop model: {master}")
            elif cell["clock_gate"]:
                self.gates.append(name)
            elif cell["ff"]:
                self.flops.append(name)
            else:
                self.combinational.append(name)
        self.order = self.levelize()
        self.compiled = {}

    def levelize(self):
        """Combinational outputs in an order in which every input is ready; sources are ports, flip-flop and
        clock gate outputs and macro outputs."""
        netlist = self.netlist
        pending = {}
        users = {}
        for name in self.combinational:
            pins = netlist.instances[name]
            inputs = [net for pin, net in pins.items() if self.cells[netlist.masters[name]]["pins"][pin] == "input"]
            waiting = 0
            for net in set(inputs):
                driver = netlist.driver.get(net)
                if driver is not None and driver[0] in self.combinational_set():
                    users.setdefault(driver[0], []).append(name)
                    waiting += 1
            pending[name] = waiting
        ready = [name for name, waiting in pending.items() if waiting == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.combinational):
            loop = [name for name, waiting in pending.items() if waiting > 0][:5]
            raise ValueError(f"combinational loop through {loop}")
        return order

    def combinational_set(self):
        if not hasattr(self, "_combinational_set"):
            self._combinational_set = set(self.combinational)
        return self._combinational_set

    def function(self, master, output):
        key = (master, output)
        if key not in self.compiled:
            tree = self.cells[master]["functions"][output]
            inputs = sorted(variables(tree))
            self.compiled[key] = (compile_rails(tree, inputs), inputs)
        return self.compiled[key]

    def single_input(self, name):
        """For a buffer or inverter, (input net, output net, inverting); None otherwise."""
        master = self.netlist.masters[name]
        cell = self.cells.get(master)
        if cell is None or cell["ff"] or cell["clock_gate"] or len(cell["functions"]) != 1:
            return None
        output, tree = next(iter(cell["functions"].items()))
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        if len(inputs) != 1:
            return None
        pins = self.netlist.instances[name]
        if tree == ("var", inputs[0]):
            return pins.get(inputs[0]), pins.get(output), False
        if tree == ("not", ("var", inputs[0])):
            return pins.get(inputs[0]), pins.get(output), True
        return None

    def clock_path(self, flop):
        if not hasattr(self, "_clock_paths"):
            self._clock_paths = {}
        if flop not in self._clock_paths:
            self._clock_paths[flop] = self.trace_clock(flop)
        return self._clock_paths[flop]

    def trace_clock(self, flop, clock_pin="CLK"):
        """The clock path of a flip-flop (or of a macro's clock pin) back to a port: (port, clock gates from the
        flip-flop up, every net and (instance, pin) on the way, inversion parity)."""
        net = self.netlist.instances[flop].get(clock_pin)
        gates, nets, pins, parity = [], [], [(flop, clock_pin)], False
        while True:
            if net is None:
                raise ValueError(f"{flop}: clock path ends open")
            nets.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise ValueError(f"{flop}: clock net {net} has no driver")
            if driver[0] == "port":
                return net, gates, nets, pins, parity
            name = driver[0]
            pins.append((name, driver[1]))
            if name in self.gate_set():
                gates.append(name)
                pins.append((name, "CLK"))
                net = self.netlist.instances[name].get("CLK")
                continue
            single = self.single_input(name)
            cell = self.cells.get(self.netlist.masters[name])
            if single is None and cell and not any(d == "input" for d in cell["pins"].values()):
                return net, gates, nets, pins, parity
            if single is None:
                raise ValueError(f"{flop}: clock path through {name} ({self.netlist.masters[name]})")
            pins.append((name, next(pin for pin, d in self.cells[self.netlist.masters[name]]["pins"].items()
                                     if d == "input")))
            net, parity = single[0], parity ^ single[2]

    def clock_pins(self, flop):
        if not hasattr(self, "_clock_pins"):
            self._clock_pins = {}
        if flop not in self._clock_pins:
            self._clock_pins[flop] = set(self.clock_path(flop)[3])
        return self._clock_pins[flop]

    def position(self):
        if not hasattr(self, "_position"):
            self._position = {name: index for index, name in enumerate(self.order)}
        return self._position

    def flop_set(self):
        if not hasattr(self, "_flop_set"):
            self._flop_set = set(self.flops)
        return self._flop_set

    def macro_set(self):
        if not hasattr(self, "_macro_set"):
            self._macro_set = set(self.macros)
        return self._macro_set

    def cells_of(self):
        return {name for name, master in self.netlist.masters.items() if master in self.cells}

    def gate_set(self):
        if not hasattr(self, "_gate_set"):
            self._gate_set = set(self.gates)
        return self._gate_set

    def chains(self, count):
        """Scan chains from scan_in[c] to scan_out[c]: per chain the flip-flops in order and, per flip-flop,
        the inversions between scan_in and its state and between its state and scan_out."""
        flops = set(self.flops)
        result = []
        for index in range(count):
            net, parity, members, parities = f"scan_in[{index}]", False, [], []
            while True:
                found, ends, queue, seen = [], [], [(net, parity)], set()
                while queue:
                    current, bit = queue.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    if current == f"scan_out[{index}]":
                        ends.append(bit)
                    for reference in self.netlist.loads.get(current, []):
                        name, pin = reference[0], reference[1]
                        if pin == "SCD" and name in flops:
                            found.append((name, bit))
                        elif len(reference) == 2 and name not in flops and name not in self.gate_set():
                            single = self.single_input(name)
                            if single and single[1] is not None:
                                queue.append((single[1], bit ^ single[2]))
                if not found and ends:
                    out_parity = ends[0]
                    break
                if len(found) != 1:
                    raise ValueError(f"chain {index}: after {len(members)} flip-flops {len(found)} scan inputs")
                name, parity = found[0]
                if name in members:
                    raise ValueError(f"chain {index}: {name} twice")
                members.append(name)
                parities.append(parity)
                net = self.netlist.instances[name].get("Q")
                if net is None:
                    raise ValueError(f"chain {index}: {name} has no Q net")
            # inversion from a cell's state to scan_out: the whole path's parity less the part up to the cell
            result.append({"cells": members, "in_parity": parities,
                           "out_parity": [out_parity ^ p for p in parities]})
        return result

    # three-valued evaluation, bit-parallel over patterns

    def evaluate(self, sources, mask, fault=None):
        """Every net's rails from the rails of the sources (input ports, flip-flop states by instance name);
        macro outputs, clock gate outputs and whatever is not given are unknown. A fault (instance, pin,
        stuck value) holds that pin."""
        netlist = self.netlist
        fault_instance, fault_pin, stuck = fault if fault else (None, None, None)
        held = ((mask, 0) if stuck else (0, mask)) if fault else None
        values = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                values[port] = sources.get(port, (0, 0))
        for flop in self.flops:
            state = sources.get(flop, (0, 0))
            for output, tree in self.cells[netlist.masters[flop]]["functions"].items():
                net = netlist.instances[flop].get(output)
                if net is not None:
                    values[net] = state if tree == ("var", self.cells[netlist.masters[flop]]["ff"]["state"]) \
                        else (state[1], state[0])
                    if flop == fault_instance and output == fault_pin:
                        values[net] = held
        for name in self.order:
            master = netlist.masters[name]
            pins = netlist.instances[name]
            for output in self.cells[master]["functions"]:
                net = pins.get(output)
                if net is None:
                    continue
                rails, inputs = self.function(master, output)
                arguments = []
                for pin in inputs:
                    if name == fault_instance and pin == fault_pin:
                        arguments.extend(held)
                    else:
                        arguments.extend(values.get(pins.get(pin), (0, 0)))
                values[net] = held if name == fault_instance and output == fault_pin else rails(mask, *arguments)
        self.fault, self.fault_rails = (fault, held)
        return values

    def pin_rails(self, values, name, pin):
        fault = getattr(self, "fault", None)
        if fault and fault[0] == name and fault[1] == pin:
            return self.fault_rails
        return values.get(self.netlist.instances[name].get(pin), (0, 0))

    def evaluate_tree(self, tree, operand, mask):
        kind = tree[0]
        if kind == "var":
            return operand(tree[1])
        if kind == "const":
            return (mask, 0) if tree[1] else (0, mask)
        if kind == "not":
            one, zero = self.evaluate_tree(tree[1], operand, mask)
            return zero, one
        parts = [self.evaluate_tree(child, operand, mask) for child in tree[1]]
        if kind == "and":
            one, zero = mask, 0
            for a1, a0 in parts:
                one, zero = one & a1, zero | a0
            return one, zero
        if kind == "or":
            one, zero = 0, mask
            for a1, a0 in parts:
                one, zero = one | a1, zero & a0
            return one, zero
        (a1, a0), (b1, b0) = parts
        return (a1 & b0) | (a0 & b1), (a1 & b1) | (a0 & b0)

    def capture_enable(self, values, flop, mask):
        """A clock pulse at the port reaches the flip-flop where every clock gate on its path is enabled."""
        one, zero = mask, 0
        fault = getattr(self, "fault", None)
        if fault and (fault[0], fault[1]) in self.clock_pins(flop):
            return 0, mask
        for gate in self.clock_path(flop)[1]:
            gate_1, gate_0 = self.pin_rails(values, gate, "GATE")
            scan_1, scan_0 = self.pin_rails(values, gate, "SCE")
            one, zero = one & (gate_1 | scan_1), zero | (gate_0 & scan_0)
        return one, zero

    def next_state(self, values, flop, state, mask, clocked=True):
        """The state after one clock pulse at the ports (or none, clocked False), with clears and presets."""
        ff = self.cells[self.netlist.masters[flop]]["ff"]

        def operand(pin):
            return state if pin == ff["state"] else self.pin_rails(values, flop, pin)

        if clocked:
            enable = self.capture_enable(values, flop, mask)
            data = self.evaluate_tree(ff["next"], operand, mask)
            result = mux(enable, data, state)
        else:
            result = state
        if ff["clear"] is not None:
            result = mux(self.evaluate_tree(ff["clear"], operand, mask), (0, mask), result)
        if ff["preset"] is not None:
            result = mux(self.evaluate_tree(ff["preset"], operand, mask), (mask, 0), result)
        return result


def mux(select, when_one, when_zero):
    s1, s0 = select
    a1, a0 = when_one
    b1, b0 = when_zero
    return (s1 & a1) | (s0 & b1) | (a1 & b1), (s1 & a0) | (s0 & b0) | (a0 & b0)


def observe(circuit, sources, scan_cells, mask, fault=None):
    """Rails after one capture: every scan flip-flop's captured value as unloaded and every output port."""
    values = circuit.evaluate(sources, mask, fault)
    captured = {}
    for name in scan_cells:
        if fault and fault[0] == name and fault[1] == "Q":
            captured[name] = circuit.fault_rails
        else:
            captured[name] = circuit.next_state(values, name, sources[name], mask)
    outputs = {port: values.get(port, (0, 0)) for port, way in circuit.netlist.ports.items() if way == "output"}
    circuit.fault = None
    return captured, outputs


def differences(good, faulty):
    """Bits (patterns) where good and faulty values are both known and differ."""
    found = 0
    for key, (one, zero) in good.items():
        other_one, other_zero = faulty[key]
        found |= (one & other_zero) | (zero & other_one)
    return found
