"""Places the spare clusters so that every free point of the core has one within a given distance.

The input file holds the core ("core X0 Y0 X1 Y1") and the areas that no cell can take ("blockage X0 Y0 X1
Y1"), in micrometres. The free area is sampled on a square grid, and clusters are chosen one at a time
from the same grid, each where it covers the most samples that no cluster covers yet, until every sample
lies within the radius (Manhattan) of a cluster. Ties go to the sample nearest the south-west corner, so
the plan is the same on every run. The clusters are written one a line ("cluster INDEX X Y"), numbered
from south to north and west to east.

usage: python3 spare_plan.py AREAS PLAN --radius UM --step UM
"""

import argparse
import heapq
import sys


def read_areas(path):
    core = None
    blockages = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in ("core", "blockage") or len(words) != 5:
                sys.exit(f"spare plan: {path}:{number}: unreadable line: {line.rstrip()}")
            box = tuple(float(word) for word in words[1:])
            if words[0] == "core":
                core = box
            else:
                blockages.append(box)
    if core is None:
        sys.exit(f"spare plan: {path} gives no core")
    return core, blockages


def free(x, y, blockages):
    return not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blockages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("areas")
    parser.add_argument("plan")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--step", type=float, required=True)
    args = parser.parse_args()
    core, blockages = read_areas(args.areas)
    x0, y0, x1, y1 = core

    # free samples, at the centre of each grid square
    columns = int((x1 - x0) // args.step)
    rows = int((y1 - y0) // args.step)
    samples = {}
    for row in range(rows):
        for column in range(columns):
            x = x0 + (column + 0.5) * args.step
            y = y0 + (row + 0.5) * args.step
            if free(x, y, blockages):
                samples[(column, row)] = (x, y)
    if not samples:
        sys.exit("spare plan: no free sample in the core")

    # samples that each candidate covers, on the same grid
    reach = int(args.radius // args.step)
    covers = {}
    for (column, row) in samples:
        covered = []
        for dy in range(-reach, reach + 1):
            span = reach - abs(dy)
            for dx in range(-span, span + 1):
                if (column + dx, row + dy) in samples:
                    covered.append((column + dx, row + dy))
        covers[(column, row)] = covered

    # greedy cover; a candidate's gain only falls, so a stale entry is checked again when it comes up
    open_samples = set(samples)
    queue = [(-len(covered), key[1], key[0]) for key, covered in covers.items()]
    heapq.heapify(queue)
    chosen = []
    while open_samples and queue:
        _, row, column = heapq.heappop(queue)
        gain = [s for s in covers[(column, row)] if s in open_samples]
        entry = (-len(gain), row, column)
        if queue and entry > queue[0]:
            heapq.heappush(queue, entry)
            continue
        if not gain:
            break
        open_samples.difference_update(gain)
        chosen.append(samples[(column, row)])
    if open_samples:
        sys.exit(f"spare plan: {len(open_samples)} samples left that no cluster can cover")

    chosen.sort(key=lambda point: (round(point[1] / args.step), point[0]))
    with open(args.plan, "w") as handle:
        for index, (x, y) in enumerate(chosen):
            handle.write(f"cluster {index} {x:.3f} {y:.3f}\n")
    print(f"spare plan: {len(chosen)} clusters cover {len(samples)} free samples of {args.step:g} um "
          f"within {args.radius:g} um")


if __name__ == "__main__":
    main()
