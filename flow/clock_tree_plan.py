#!/usr/bin/env python3
"""Plans the clock trees of the block from the sinks that flow/clock_tree.tcl lists.

Every sink reaches its clock pin through the same number of cells. Sinks are grouped by halving along the
longer side of their box until each group fits a driver's fanout and load, a buffer goes to the middle of
each group, and the buffers are grouped in turn. From the second level on, each buffer moves from the
middle of its group toward the clock pin as far as its load allows, so that the tree ends at the pin. A clock
gate counts as a node of the level that its own subtree gives it. An SRAM clock pin counts as a node of the
first level and joins the leaf buffers under a driver of the second, because the sign-off reads it at its
late arrival, about 0.4 ns after the midway at which the registers are read, and a leaf buffer of its own
would add a 0.3 ns stage for one pin. Behind a clock gate it counts the same, and the gate then takes the
place of that driver at the second level.
"""

import argparse
import math
import sys


def parse(path):
    clocks = {}
    blockages = []
    core = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "core":
                    core = tuple(float(value) for value in fields[1:5])
                elif kind == "blockage":
                    blockages.append(tuple(float(value) for value in fields[1:5]))
                elif kind in ("sink", "gate", "macro"):
                    clock, group, pin, x, y, cap = fields[1:7]
                    tree = clocks.setdefault(clock, {"root": [], "gates": {}})
                    node = {"pin": pin, "x": float(x), "y": float(y), "cap": float(cap),
                            "depth": 1 if kind == "macro" else 0, "macro": kind == "macro"}
                    if kind == "gate":
                        node["gate"] = fields[7]
                        node["drive"] = float(fields[8])
                    if group == "root":
                        tree["root"].append(node)
                    else:
                        tree["gates"].setdefault(group, []).append(node)
                elif kind == "pin":
                    clock, x, y = fields[1:4]
                    clocks.setdefault(clock, {"root": [], "gates": {}})["pin"] = (float(x), float(y))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError) as error:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if core is None:
        sys.exit(f"{path}: no core line")
    return core, blockages, clocks


class Planner:
    def __init__(self, core, blockages, args):
        self.core = core
        self.blockages = blockages
        self.args = args
        self.ops = []

    def outside(self, x, y, toward=None):
        """nearest point to (x, y) inside the core and clear of every blockage; with toward, the exit from a
        blockage that leaves the shortest way on to that point"""
        x0, y0, x1, y1 = self.core
        margin = self.args.margin
        x = min(max(x, x0 + margin), x1 - margin)
        y = min(max(y, y0 + margin), y1 - margin)
        for _ in range(8):
            moved = False
            for bx0, by0, bx1, by1 in self.blockages:
                if bx0 < x < bx1 and by0 < y < by1:
                    exits = [(x - bx0 + margin, bx0 - margin, y), (bx1 - x + margin, bx1 + margin, y),
                             (y - by0 + margin, x, by0 - margin), (by1 - y + margin, x, by1 + margin)]
                    exits = [exit for exit in exits if x0 < exit[1] < x1 and y0 < exit[2] < y1]
                    if toward is not None:
                        exits = [(shift + abs(ex - toward[0]) + abs(ey - toward[1]), ex, ey)
                                 for shift, ex, ey in exits]
                    _, x, y = min(exits)
                    moved = True
            if not moved:
                break
        return x, y

    def convergence(self, sinks, pin):
        """the point where the tree converges: the centre of its sinks, or where that lies on a macro, the
        point round the macro that makes the longest route, from the clock pin to it and on to a sink, the
        shortest"""
        weight = sum(node["cap"] for node in sinks)
        x = sum(node["x"] * node["cap"] for node in sinks) / weight
        y = sum(node["y"] * node["cap"] for node in sinks) / weight
        inside = [box for box in self.blockages if box[0] < x < box[2] and box[1] < y < box[3]]
        if not inside:
            return self.outside(x, y)
        margin = self.args.margin
        bx0, by0, bx1, by1 = inside[0]
        bx0, by0, bx1, by1 = bx0 - margin, by0 - margin, bx1 + margin, by1 + margin
        step = 10.0
        points = []
        for index in range(int((bx1 - bx0) / step) + 1):
            points += [(bx0 + index * step, by0), (bx0 + index * step, by1)]
        for index in range(int((by1 - by0) / step) + 1):
            points += [(bx0, by0 + index * step), (bx1, by0 + index * step)]
        points = [self.outside(px, py) for px, py in points]

        def longest(point):
            far = max(self.distance(point[0], point[1], node["x"], node["y"]) for node in sinks)
            return self.distance(pin[0], pin[1], *point) + far, point
        return min(longest(point) for point in points)[1]

    def distance(self, px, py, qx, qy):
        """route length between two points: Manhattan, and around a macro that lies across every L-shaped
        path between them, by its nearer side"""
        length = abs(px - qx) + abs(py - qy)
        low_x, high_x = min(px, qx), max(px, qx)
        low_y, high_y = min(py, qy), max(py, qy)
        for bx0, by0, bx1, by1 in self.blockages:
            if low_y < by0 and high_y > by1 and bx0 < low_x and high_x < bx1:
                length += 2 * min(low_x - bx0, bx1 - high_x)
            elif low_x < bx0 and high_x > bx1 and by0 < low_y and high_y < by1:
                length += 2 * min(low_y - by0, by1 - high_y)
        return length

    def load(self, nodes, x, y):
        """pin capacitance and an estimate of the wire, as a minimum spanning tree from the driver, with
        routes around the macros"""
        points = [(x, y)] + [(node["x"], node["y"]) for node in nodes]
        reached = [False] * len(points)
        distance = [math.inf] * len(points)
        distance[0] = 0.0
        length = 0.0
        for _ in points:
            index = min((i for i in range(len(points)) if not reached[i]), key=lambda i: distance[i])
            reached[index] = True
            length += distance[index]
            px, py = points[index]
            for other, (qx, qy) in enumerate(points):
                if not reached[other]:
                    distance[other] = min(distance[other], self.distance(px, py, qx, qy))
        return sum(node["cap"] for node in nodes) + length * self.args.wire_cap

    def centre(self, nodes, toward=None):
        weight = sum(node["cap"] for node in nodes)
        x = sum(node["x"] * node["cap"] for node in nodes) / weight
        y = sum(node["y"] * node["cap"] for node in nodes) / weight
        return self.outside(x, y, toward)

    def fits(self, nodes, fanout, cap):
        if len(nodes) > fanout:
            return False
        x, y = self.centre(nodes)
        return self.load(nodes, x, y) <= cap

    def split(self, nodes, fanout, cap):
        if len(nodes) == 1 or self.fits(nodes, fanout, cap):
            return [nodes]
        xs = [node["x"] for node in nodes]
        ys = [node["y"] for node in nodes]
        axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
        ordered = sorted(nodes, key=lambda node: (node[axis], node["pin"]))
        parts = math.ceil(len(nodes) / fanout)
        half = len(ordered) // 2 if parts < 2 else (parts // 2) * len(ordered) // parts
        half = min(max(half, 1), len(ordered) - 1)
        return self.split(ordered[:half], fanout, cap) + self.split(ordered[half:], fanout, cap)

    def toward(self, nodes, target, cap):
        """the group's centre, moved toward the tree's centre as far as the load allows"""
        x, y = self.centre(nodes)
        near, far = 0.0, 1.0
        for _ in range(12):
            step = (near + far) / 2
            px, py = self.outside(x + step * (target[0] - x), y + step * (target[1] - y))
            if self.load(nodes, px, py) <= cap:
                near = step
            else:
                far = step
        return self.outside(x + near * (target[0] - x), y + near * (target[1] - y))

    def buffer(self, clock, level, nodes, target=None, cap=None):
        if level > self.args.max_levels:
            sys.exit(f"clock {clock}: more than {self.args.max_levels} levels")
        if target is None or all(node["depth"] == 0 for node in nodes):
            x, y = self.centre(nodes)
        else:
            x, y = self.toward(nodes, target, cap)
        name = f"{clock}_tree_{level}_{len(self.ops)}"
        self.ops.append((name, self.args.cell, x, y, [node["pin"] for node in nodes]))
        return {"pin": f"@{name}", "x": x, "y": y, "cap": self.args.cell_cap, "depth": level, "macro": False}

    def level_limits(self, depth):
        if depth == 0:
            return self.args.leaf_fanout, self.args.leaf_cap
        return self.args.fanout, self.args.cap

    def subtree(self, clock, gate, sinks, target):
        """buffers under one clock gate, until the gate can drive what is left; returns the gate's depth

        As in the tree above the gates, the nodes of the lowest depth are buffered until every node under the
        gate has one depth and the gate can drive them all, so a gate that drives one macro pin stands at the
        second level. Above the leaves the buffers move toward the tree's centre as far as their load allows.
        A gate that drives its sinks directly stands in their middle; one that drives buffers moves to the
        middle of what it drives, and from there toward the tree's centre as far as its own load allows.
        """
        nodes = sinks
        depth = min(node["depth"] for node in nodes)
        while any(node["depth"] != depth for node in nodes) or \
                not self.fits(nodes, self.args.leaf_fanout if depth == 0 else self.args.fanout, gate["drive"]):
            fanout, cap = self.level_limits(depth)
            here = [node for node in nodes if node["depth"] == depth]
            later = [node for node in nodes if node["depth"] > depth]
            depth += 1
            # above the leaves, each buffer moves toward the tree's centre as in the tree above the gates, so
            # that a gate that drives a light load still stands where the tree above it reaches
            nodes = later + [self.buffer(clock, depth, group, target, cap) for group in self.split(here, fanout, cap)]
        if not any(node["pin"].startswith("@") for node in nodes):
            gate["x"], gate["y"] = self.centre(nodes)
        else:
            gate["x"], gate["y"] = self.toward(nodes, target, gate["drive"])
        self.ops.append((f"{gate['gate']}", "gate", gate["x"], gate["y"], [node["pin"] for node in nodes]))
        return depth + 1

    def tree(self, clock, tree, target):
        sinks = tree["root"] + [sink for group in tree["gates"].values() for sink in group]
        nodes = []
        for node in tree["root"]:
            if "gate" in node:
                sinks = tree["gates"].get(node["gate"], [])
                if not sinks:
                    sys.exit(f"clock gate {node['gate']} drives no sink")
                node["depth"] = self.subtree(clock, node, sinks, target) + self.args.gate_levels
            nodes.append(node)
        depth = 0
        pin_x, pin_y = self.outside(*tree["pin"])
        while True:
            deepest = max(node["depth"] for node in nodes)
            fanout, cap = self.level_limits(depth)
            if deepest == depth and len(nodes) == 1 and not nodes[0]["macro"] and depth > 0:
                top = nodes[0]
                if self.args.toward == "centre" or abs(top["x"] - pin_x) + abs(top["y"] - pin_y) <= self.args.reach:
                    return nodes, depth
            # The root drives the top level itself where its load stays within the root's: a driver of its
            # own there would add a stage for no shorter route.
            if deepest == depth and depth > 0 and self.args.root_cap and len(nodes) <= fanout and \
                    not any(node["macro"] for node in nodes) and self.load(nodes, pin_x, pin_y) <= self.args.root_cap:
                return nodes, depth
            here = [node for node in nodes if node["depth"] == depth]
            later = [node for node in nodes if node["depth"] > depth]
            groups = self.split(here, fanout, cap) if here else []
            nodes = later + [self.buffer(clock, depth + 1, group, target, cap) for group in groups]
            depth += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks")
    parser.add_argument("plan")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--cell-cap", type=float, required=True, help="input capacitance of the cell, pF")
    parser.add_argument("--leaf-fanout", type=int, default=24)
    parser.add_argument("--leaf-cap", type=float, default=0.10, help="pF")
    parser.add_argument("--fanout", type=int, default=12)
    parser.add_argument("--cap", type=float, default=0.20, help="pF, the most above the leaves")
    parser.add_argument("--min-cap", type=float, help="pF, the least above the leaves that is tried")
    parser.add_argument("--wire-cap", type=float, default=0.00022, help="pF per um")
    parser.add_argument("--margin", type=float, default=8.0, help="um from a blockage or the core edge")
    parser.add_argument("--max-levels", type=int, default=12)
    parser.add_argument("--gate-levels", type=int, default=0,
                        help="buffer levels that a clock gate stands for, beyond its own")
    parser.add_argument("--reach", type=float, default=60.0, help="um from the clock pin to the first cell")
    parser.add_argument("--toward", choices=("centre", "pin"), default="centre")
    parser.add_argument("--root-cap", type=float, help="pF, the most that the root may drive at the top level")
    args = parser.parse_args()

    # Each clock's tree takes the lightest load above the leaves, from --min-cap up to --cap in steps of
    # 0.01 pF, that still gives it the fewest levels: every level's stage is then as fast as the level count
    # allows.
    core, blockages, clocks = parse(args.sinks)
    steps = max(0, round((args.cap - (args.min_cap or args.cap)) / 0.01))
    caps = [round(args.cap - step * 0.01, 4) for step in range(steps, -1, -1)]
    ops = []
    summary = []
    for clock in sorted(clocks):
        if "pin" not in clocks[clock] or not clocks[clock]["root"]:
            sys.exit(f"clock {clock}: no pin or no sinks listed")
        # The tree converges on the centre of its sinks; where that lies on a macro, on the point round the
        # macro that makes the longest route from the pin to a sink the shortest, so that the latest sinks
        # are as early as the macro allows.
        sample = Planner(core, blockages, args)
        tree = parse(args.sinks)[2][clock]
        sinks = tree["root"] + [sink for group in tree["gates"].values() for sink in group]
        if args.toward == "centre":
            target = sample.convergence(sinks, sample.outside(*tree["pin"]))
        else:
            target = sample.outside(*tree["pin"])
        best = None
        for cap in caps:
            trial = argparse.Namespace(**dict(vars(args), cap=cap))
            tree = parse(args.sinks)[2][clock]
            planner = Planner(core, blockages, trial)
            try:
                tops, depth = planner.tree(clock, tree, target)
            except SystemExit:
                continue
            pin_x, pin_y = planner.outside(*tree["pin"])
            if len(tops) > 1 or abs(tops[0]["x"] - pin_x) + abs(tops[0]["y"] - pin_y) > args.reach:
                planner.ops.append((f"{clock}_root", args.cell, pin_x, pin_y, [top["pin"] for top in tops]))
                depth += 1
            if best is None or depth < best[0]:
                best = (depth, cap, planner.ops)
        if best is None:
            sys.exit(f"clock {clock}: more than {args.max_levels} levels at every load from {caps[0]} to {caps[-1]} pF")
        depth, cap, clock_ops = best
        ops += clock_ops
        summary.append(f"{clock}: {depth} levels at {cap:.2f} pF, converging at ({target[0]:.1f}, {target[1]:.1f})")
    with open(args.plan, "w") as handle:
        for name, cell, x, y, loads in ops:
            handle.write(f"{name} {cell} {x:.3f} {y:.3f} {' '.join(loads)}\n")
    buffers = sum(1 for op in ops if op[1] == args.cell)
    print(f"clock tree plan: {buffers} buffers, {'; '.join(summary)}")

if __name__ == "__main__":
    main()
