"""Test generation by satisfiability for the faults that random patterns leave.

The capture logic is encoded once in two rails a net (known 1, known 0), exactly as the simulator computes it, so
that a test found here detects in the three-valued simulation too. Macro outputs, the held ports and the macro
inputs' observation sit behind selector variables: the test conditions are assumptions, and the same solver
answers whether a fault without a test has one once the macros or the held ports are freed.
"""

import multiprocessing
from collections import defaultdict

from pysat.solvers import Solver

import model as test_model

SOLVER = "g4"


class Encoder:
    def __init__(self, model, constant_nets):
        self.model = model
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])
        nets = len(model.net_names)
        self.good_one = [None] * nets
        self.good_zero = [None] * nets
        self.sources = {}
        self.selector = {}
        for name in ("macro_x", "macro_observed", "scan_mode", "held", "scan_enable", "scan_in"):
            self.selector[name] = self.variable()
        self.definition = {}
        self.common = len(self.clauses)
        self._sources(constant_nets)
        for node in model.nodes:
            start = len(self.clauses)
            one, zero = self.node(node, self.good_one, self.good_zero)
            self.good_one[node.output] = one
            self.good_zero[node.output] = zero
            self.definition[node.output] = (start, len(self.clauses))
        self.base_size = self.count

    def variable(self):
        self.count += 1
        return self.count

    def _sources(self, constant_nets):
        model = self.model
        true, false = self.true, -self.true
        net_ports = model.netlist.ports
        for port, direction in net_ports.items():
            if direction != "input":
                continue
            n = model.net_index[port]
            if port in test_model.HELD:
                value = test_model.HELD[port]
                bit = self.variable()
                selector = self.selector["scan_mode" if port == "scan_mode" else "held"]
                self.definition[n] = (len(self.clauses), len(self.clauses) + 1)
                self.clauses.append([-selector, bit if value else -bit])
                self.good_one[n], self.good_zero[n] = bit, -bit
                self.sources[n] = bit
            elif port == test_model.SCAN_ENABLE:
                bit = self.variable()
                self.definition[n] = (len(self.clauses), len(self.clauses) + 1)
                self.clauses.append([-self.selector["scan_enable"], -bit])
                self.good_one[n], self.good_zero[n] = bit, -bit
                self.sources[n] = bit
            elif port in test_model.CLOCK_PORTS:
                self.good_one[n], self.good_zero[n] = false, true
            elif port.startswith("scan_in["):
                # unknown in capture, a free input once the test conditions are freed
                one, zero = self.variable(), self.variable()
                selector = self.selector["scan_in"]
                self.definition[n] = (len(self.clauses), len(self.clauses) + 4)
                self.clauses += [[-one, -zero], [-selector, -one], [-selector, -zero], [selector, one, zero]]
                self.good_one[n], self.good_zero[n] = one, zero
                self.sources[n] = one
            else:
                bit = self.variable()
                self.good_one[n], self.good_zero[n] = bit, -bit
                self.sources[n] = bit
        for n in (model.one, model.pulse):
            self.good_one[n], self.good_zero[n] = true, false
        for n in model.flop_state.values():
            bit = self.variable()
            self.good_one[n], self.good_zero[n] = bit, -bit
            self.sources[n] = bit
        selector = self.selector["macro_x"]
        for n in model.macro_outputs:
            one, zero = self.variable(), self.variable()
            self.definition[n] = (len(self.clauses), len(self.clauses) + 4)
            self.clauses += [[-one, -zero], [-selector, -one], [-selector, -zero], [selector, one, zero]]
            self.good_one[n], self.good_zero[n] = one, zero
            self.sources[n] = one
        for n in range(len(self.good_one)):
            if self.good_one[n] is None and n not in model.node_of_net:
                self.good_one[n], self.good_zero[n] = false, false

    def conjunction(self, literals):
        true, false = self.true, -self.true
        kept = []
        for literal in literals:
            if literal == false:
                return false
            if literal != true:
                kept.append(literal)
        if not kept:
            return true
        if len(kept) == 1:
            return kept[0]
        out = self.variable()
        for literal in kept:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in kept])
        return out

    def disjunction(self, literals):
        true, false = self.true, -self.true
        kept = []
        for literal in literals:
            if literal == true:
                return true
            if literal != false:
                kept.append(literal)
        if not kept:
            return false
        if len(kept) == 1:
            return kept[0]
        out = self.variable()
        for literal in kept:
            self.clauses.append([out, -literal])
        self.clauses.append([-out] + kept)
        return out

    def node(self, node, rail_one, rail_zero, forced=None):
        ones = [rail_one[n] for n in node.inputs]
        zeros = [rail_zero[n] for n in node.inputs]
        if forced is not None:
            position, value = forced
            ones[position] = self.true if value else -self.true
            zeros[position] = -self.true if value else self.true
        result = []
        for cubes in (node.function.ones, node.function.zeros):
            terms = []
            for mask, value in cubes:
                terms.append(self.conjunction([ones[i] if (value >> i) & 1 else zeros[i]
                                               for i in range(len(node.inputs)) if (mask >> i) & 1]))
            result.append(self.disjunction(terms))
        return result


class Target:
    """The faulty copy of a fault's fanout cone with its detection clause, behind an activation variable."""

    def __init__(self, encoder, fault, observed, macro_inputs, fanout):
        model = encoder.model
        self.activation = encoder.variable()
        start = len(encoder.clauses)
        faulty_one, faulty_zero = {}, {}
        true = encoder.true
        value = fault.stuck
        frontier = []
        if fault.stem >= 0:
            faulty_one[fault.stem] = true if value else -true
            faulty_zero[fault.stem] = -true if value else true
            frontier.append(fault.stem)
        cone = set()
        forced = {}
        for node_index, position in fault.branches:
            forced[node_index] = (position, value)
            cone.add(node_index)
        queue = list(frontier) + [model.nodes[i].output for i in forced]
        seen_nets = set(queue)
        while queue:
            n = queue.pop()
            for reader in fanout[n]:
                if reader not in cone:
                    cone.add(reader)
                    out = model.nodes[reader].output
                    if out not in seen_nets:
                        seen_nets.add(out)
                        queue.append(out)

        class Rail:
            def __init__(self, faulty, good):
                self.faulty = faulty
                self.good = good

            def __getitem__(self, n):
                return self.faulty.get(n, self.good[n])

        rail_one = Rail(faulty_one, encoder.good_one)
        rail_zero = Rail(faulty_zero, encoder.good_zero)
        for node_index in sorted(cone):
            node = model.nodes[node_index]
            one, zero = encoder.node(node, rail_one, rail_zero, forced.get(node_index))
            faulty_one[node.output] = one
            faulty_zero[node.output] = zero
        detections = []
        self.points = []
        for n in faulty_one:
            kind = observed.get(n)
            if kind is None and n not in macro_inputs:
                continue
            good_one, good_zero = encoder.good_one[n], encoder.good_zero[n]
            bad_one, bad_zero = faulty_one[n], faulty_zero[n]
            if good_one == bad_one and good_zero == bad_zero:
                continue
            either = encoder.disjunction([encoder.conjunction([good_one, bad_zero]),
                                          encoder.conjunction([good_zero, bad_one])])
            if either == -true:
                continue
            if kind is None:
                either = encoder.conjunction([either, encoder.selector["macro_observed"]])
            detections.append(either)
            self.points.append((n, either))
        encoder.clauses.append([-self.activation] + detections)
        reads = set()
        for node_index in cone:
            reads.update(model.nodes[node_index].inputs)
        reads.update(n for n, literal in self.points)
        if fault.stem >= 0:
            reads.add(fault.stem)
        self.reads = reads
        self.clauses = encoder.clauses[start:]
        del encoder.clauses[start:]
        self.empty = not detections


def fanout_map(model):
    fanout = defaultdict(list)
    for index, node in enumerate(model.nodes):
        for n in node.inputs:
            fanout[n].append(index)
    return fanout


_worker = {}


def _start(model, base_clauses, base_count, good, sources, selectors, definition, faults, budget):
    encoder = Encoder.__new__(Encoder)
    encoder.model = model
    encoder.clauses = []
    encoder.count = base_count
    encoder.true = 1
    encoder.good_one, encoder.good_zero = good
    encoder.sources = sources
    encoder.selector = selectors
    encoder.definition = definition
    observed = {model.flop_capture[name]: 0 for name in model.scan_flops}
    for port in model.observed_outputs:
        observed[model.net_index[port]] = 1
    macro_inputs = {model.gate_enable[name] for name in model.macro_gates}
    for n, readers in model.loads.items():
        if any(reader in model.macros for reader, pin in readers):
            macro_inputs.add(model.net_index[n])
    _worker.update(encoder=encoder, base_clauses=base_clauses, base_count=base_count, observed=observed,
                   macro_inputs=macro_inputs, fanout=fanout_map(model), faults=faults, budget=budget)


RELAXATIONS = (("macro_x", {"macro_x": False}), ("macro_input", {"macro_observed": True}),
               ("scan_mode", {"scan_mode": False}), ("held_port", {"held": False}),
               ("scan_in", {"scan_in": False}), ("scan_enable", {"scan_enable": False}))
FREED = {"macro_x": False, "macro_observed": True, "scan_mode": False, "held": False, "scan_enable": False,
         "scan_in": False}


def assumptions(selectors, changes=None):
    values = {"macro_x": True, "macro_observed": False, "scan_mode": True, "held": True, "scan_enable": True,
              "scan_in": True}
    values.update(changes or {})
    return [selectors[name] if value else -selectors[name] for name, value in values.items()]


class Session:
    """One solver holding the good logic of the cones of the faults that it has been given."""

    def __init__(self):
        self.solver = Solver(name=SOLVER)
        self.local = {1: 1}
        self.solver.add_clause([1])
        self.included = set()
        self.model = None
        _worker["encoder"].count = _worker["base_count"]

    def translate(self, clauses):
        # the solver sees its own compact numbering, so that it never allocates the whole design's variables
        local = self.local
        result = []
        for clause in clauses:
            mapped = []
            for literal in clause:
                variable = literal if literal > 0 else -literal
                number = local.get(variable)
                if number is None:
                    number = len(local) + 1
                    local[variable] = number
                mapped.append(number if literal > 0 else -number)
            result.append(mapped)
        return result

    def value(self, literal):
        """The last model's value of a literal of the design's numbering (False where the solver never saw it)."""
        variable = literal if literal > 0 else -literal
        number = self.local.get(variable)
        if number is None or number > len(self.model):
            return False
        return (self.model[number - 1] > 0) == (literal > 0)

    def include(self, nets):
        model = _worker["encoder"].model
        definition = _worker["encoder"].definition
        base = _worker["base_clauses"]
        clauses = []
        stack = [n for n in nets if n not in self.included]
        self.included.update(stack)
        while stack:
            n = stack.pop()
            span = definition.get(n)
            if span:
                clauses.extend(base[span[0]:span[1]])
            node = model.node_of_net.get(n)
            if node is None:
                continue
            for m in model.nodes[node].inputs:
                if m not in self.included:
                    self.included.add(m)
                    stack.append(m)
        if clauses:
            self.solver.append_formula(self.translate(clauses))

    def target(self, index):
        encoder = _worker["encoder"]
        target = Target(encoder, _worker["faults"][index], _worker["observed"], _worker["macro_inputs"],
                        _worker["fanout"])
        self.include(target.reads)
        self.solver.append_formula(self.translate(target.clauses))
        return target

    def solve(self, assumed):
        self.solver.conf_budget(_worker["budget"])  # set per batch
        answer = self.solver.solve_limited(assumptions=self.translate([assumed])[0])
        if answer:
            self.model = self.solver.get_model()
        return answer

    def retire(self, target):
        self.solver.add_clause(self.translate([[-target.activation]])[0])

    def close(self):
        self.solver.delete()


def _verdict(session, target, selectors):
    """Class of a fault without a test under the test conditions."""
    everything = assumptions(selectors, FREED)
    answer = session.solve(everything + [target.activation])
    if answer is None:
        result = ("ND", "aborted")
    elif not answer:
        result = ("RE", "redundant")
    else:
        result = None
        for name, change in RELAXATIONS:
            if session.solve(assumptions(selectors, change) + [target.activation]):
                result = ("AU", name)
                break
        if result is None:
            # the conditions that every test needs freed: those without which the freed search fails
            needed = []
            for name, change in RELAXATIONS:
                kept = dict(FREED)
                kept.update({key: not value for key, value in change.items()})
                if session.solve(assumptions(selectors, kept) + [target.activation]) is False:
                    needed.append(name)
            result = ("AU", "+".join(needed) if needed else "mixed")
    return result


def _task(batch):
    """A group of faults: tests with several targets a pattern, and verdicts for those without a test."""
    encoder = _worker["encoder"]
    selectors = encoder.selector
    test = assumptions(selectors)
    merge_tries = batch["merge"]
    _worker["budget"] = batch["conflicts"]
    pending = list(batch["faults"])
    patterns, verdicts = [], {}
    while pending:
        index = pending.pop(0)
        session = Session()
        target = session.target(index)
        if target.empty:
            session.close()
            verdicts[index] = ("AU", "unobservable")
            continue
        answer = session.solve(test + [target.activation])
        if not answer:
            verdicts[index] = ("ND", "aborted") if answer is None else _verdict(session, target, selectors)
            session.close()
            continue
        chosen = [target]
        model_values = session.model
        kept = []
        for candidate_index in pending[:merge_tries]:
            candidate = session.target(candidate_index)
            if candidate.empty:
                session.retire(candidate)
                continue
            answer = session.solve(test + [t.activation for t in chosen] + [candidate.activation])
            if answer:
                chosen.append(candidate)
                kept.append(candidate_index)
                model_values = session.model
            else:
                session.retire(candidate)
        for candidate_index in kept:
            pending.remove(candidate_index)
        session.model = model_values
        values = {}
        for n, variable in encoder.sources.items():
            if n in session.included:
                values[n] = 1 if session.value(variable) else 0
        points = []
        for t in chosen:
            for n, literal in t.points:
                if session.value(literal):
                    points.append(n)
                    break
        patterns.append({"values": values, "targets": [index] + kept, "points": points})
        session.close()
    return patterns, verdicts


class Searcher:
    def __init__(self, model, faults, threads, budget, constant_nets=None):
        self.encoder = Encoder(model, constant_nets or {})
        self.model = model
        encoder = self.encoder
        arguments = (model, encoder.clauses, encoder.count, (encoder.good_one, encoder.good_zero), encoder.sources,
                     encoder.selector, encoder.definition, faults, budget)
        context = multiprocessing.get_context("fork")
        self.pool = context.Pool(threads, initializer=_start, initargs=arguments)

    def run(self, batches):
        return self.pool.map(_task, batches, chunksize=1)

    def close(self):
        self.pool.close()
        self.pool.join()
