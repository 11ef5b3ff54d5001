"""Boolean functions of the cell library: expressions to truth tables and prime implicants."""

import re

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!&|*+^()'])")


class FunctionError(Exception):
    pass


def parse(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', bit), ('not', x), ('and'|'or'|'xor', a, b)."""
    parts = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise FunctionError(f"cannot read function {text!r} at {position}")
        parts.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return parts[index] if index < len(parts) else None

    def take():
        nonlocal index
        index += 1
        return parts[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise FunctionError(f"unbalanced parentheses in {text!r}")
            node = inner
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise FunctionError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("&", "*") or (peek() is not None and (peek() in ("(", "!") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(parts):
        raise FunctionError(f"trailing text in {text!r}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, names):
    """Bit m of the result is the function at input combination m (bit i of m is names[i])."""
    table = 0
    for minterm in range(1 << len(names)):
        values = {name: (minterm >> bit) & 1 for bit, name in enumerate(names)}
        if evaluate(tree, values):
            table |= 1 << minterm
    return table


def primes(table, count):
    """Prime implicants of a truth table as (care mask, value) pairs."""
    size = 1 << count
    full = (1 << count) - 1
    current = {(full, minterm) for minterm in range(size) if (table >> minterm) & 1}
    found = set()
    while current:
        merged = set()
        used = set()
        ordered = sorted(current)
        by_mask = {}
        for cube in ordered:
            by_mask.setdefault(cube[0], []).append(cube)
        for mask, cubes in by_mask.items():
            present = set(cube[1] for cube in cubes)
            for value in present:
                for bit in range(count):
                    if (mask >> bit) & 1 and not (value >> bit) & 1:
                        partner = value | (1 << bit)
                        if partner in present:
                            merged.add((mask & ~(1 << bit), value))
                            used.add((mask, value))
                            used.add((mask, partner))
        found |= current - used
        current = merged
    return sorted(found)


def forced(table, count, position, value):
    """The constant the function takes when input position is held at value, or None."""
    seen = set()
    for minterm in range(1 << count):
        if ((minterm >> position) & 1) == value:
            seen.add((table >> minterm) & 1)
    return seen.pop() if len(seen) == 1 else None
