"""Readers for the flat gate netlist and the cell library's functions."""

import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Unsupported(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_order = []
        self.instances = []


def read_verilog(path):
    """One flat module: ports with directions (bits expanded) and instances as (master, name, {pin: [nets]})."""
    stream = list(tokens(open(path).read()))
    position = 0
    netlist = Netlist()
    widths = {}

    def take(kind=None, value=None):
        nonlocal position
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise Unsupported(f"{path}: expected {value or kind}, found {token[1]!r} near token {position}")
        position += 1
        return token[1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def net_reference():
        name = take("id")
        if peek() == "[":
            take()
            bit = take("num")
            if peek() == ":":
                raise Unsupported(f"{path}: part select of {name} in a connection")
            take("sym", "]")
            return [f"{name}[{bit}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        if peek() == "{":
            take()
            nets = []
            while True:
                nets.extend(expression())
                if peek() == ",":
                    take()
                    continue
                take("sym", "}")
                return nets
        if stream[position][0] == "const":
            raise Unsupported(f"{path}: constant {peek()} in a connection")
        return net_reference()

    take("id", "module")
    netlist.name = take("id")
    take("sym", "(")
    while peek() != ")":
        netlist.port_order.append(take("id"))
        if peek() == ",":
            take()
    take()
    take("sym", ";")
    while peek() != "endmodule":
        word = take("id")
        if word in ("input", "output", "inout", "wire"):
            if peek() == "wire":
                take()
            span = None
            if peek() == "[":
                take()
                high = int(take("num"))
                take("sym", ":")
                low = int(take("num"))
                take("sym", "]")
                span = (high, low)
            while True:
                name = take("id")
                if span:
                    widths[name] = span
                if word != "wire":
                    if span:
                        for bit in range(min(span), max(span) + 1):
                            netlist.ports[f"{name}[{bit}]"] = word
                    else:
                        netlist.ports[name] = word
                if peek() == ",":
                    take()
                    continue
                take("sym", ";")
                break
            continue
        if word == "assign":
            raise Unsupported(f"{path}: assign statements are not modelled")
        master = word
        name = take("id")
        take("sym", "(")
        pins = {}
        while peek() != ")":
            take("sym", ".")
            pin = take("id")
            take("sym", "(")
            pins[pin] = [] if peek() == ")" else expression()
            take("sym", ")")
            if peek() == ",":
                take()
        take()
        take("sym", ";")
        netlist.instances.append((master, name, pins))
    return netlist


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.ff = None
        self.latch = False
        self.statetable = None
        self.clock_gate = None
        self.gate_pins = {}


def _groups(text, start, end):
    """Top-level groups of text[start:end] as (keyword, argument, body start, body end)."""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        cursor = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, cursor)
            depth += 1 if text[brace.start()] == "{" else -1
            cursor = brace.end()
        yield match.group(1), match.group(2).replace('"', "").strip(), match.end(), cursor - 1
        position = cursor


def _attributes(text):
    nested = re.sub(r"\w+\s*\([^)]*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", "", text)
    return dict(re.findall(r'(\w+)\s*:\s*"?([^";\n]*)"?\s*;', nested))


def read_liberty(path, wanted):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        if match.group(1) not in wanted:
            continue
        depth, cursor = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, cursor)
            depth += 1 if text[brace.start()] == "{" else -1
            cursor = brace.end()
        body_start, body_end = match.end(), cursor - 1
        cell = LibertyCell(match.group(1))
        attributes = _attributes(text[body_start:body_end])
        cell.clock_gate = attributes.get("clock_gating_integrated_cell")
        for keyword, argument, start, end in _groups(text, body_start, body_end):
            body = text[start:end]
            if keyword == "pin":
                pin_attributes = _attributes(body)
                direction = pin_attributes.get("direction")
                if direction == "input":
                    cell.inputs.append(argument)
                elif direction == "output":
                    cell.outputs.append(argument)
                    if "function" in pin_attributes:
                        cell.functions[argument] = pin_attributes["function"]
                    if "state_function" in pin_attributes:
                        cell.functions[argument] = pin_attributes["state_function"]
                for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    if pin_attributes.get(flag) == "true":
                        cell.gate_pins[flag] = argument
            elif keyword == "ff":
                ff_attributes = _attributes(body)
                state = [part.strip() for part in argument.split(",")]
                cell.ff = {"state": state[0], "next_state": ff_attributes.get("next_state"),
                           "clocked_on": ff_attributes.get("clocked_on"), "clear": ff_attributes.get("clear"),
                           "preset": ff_attributes.get("preset")}
            elif keyword in ("latch", "latch_bank", "ff_bank"):
                cell.latch = True
            elif keyword == "statetable":
                table = re.search(r'table\s*:\s*"([^"]*)"', body.replace("\\\n", " "))
                cell.statetable = ([part.strip() for part in argument.split(",")], table.group(1))
        cells[cell.name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Unsupported(f"{path}: no cell {missing[:5]}")
    return cells

