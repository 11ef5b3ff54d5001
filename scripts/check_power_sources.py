#!/usr/bin/env python3
"""Holds the IR feed points of a sign-off configuration to those that flow/power_sources.tcl prints from the
design's own floorplan database: every point of each supply, in order, within 0.005 um."""

import argparse
import re
import sys
import tomllib

POINT = re.compile(r'\["(met\d)", (-?[\d.]+), (-?[\d.]+)\]')


def printed(path):
    text = open(path).read()
    points = {}
    for name in ("VDD", "VSS"):
        match = re.search(r"^sources\." + name + r" = \[\n(.*?)^\]", text, re.M | re.S)
        if not match:
            sys.exit(f"{path}: no sources.{name} list")
        points[name] = [(layer, float(x), float(y)) for layer, x, y in POINT.findall(match.group(1))]
        if not points[name]:
            sys.exit(f"{path}: sources.{name} holds no point")
    return points


def configured(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        with open(name, "rb") as handle:
            for supply, points in tomllib.load(handle).get("power", {}).get("sources", {}).items():
                if supply in sources:
                    sys.exit(f"{path}: sources.{supply} given twice, in {name} too")
                sources[supply] = points
    if not sources:
        sys.exit(f"{path}: no [power] sources")
    return {name: [(layer, float(x), float(y)) for layer, x, y in sources.get(name, [])] for name in ("VDD", "VSS")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--printed", required=True, help="output of flow/power_sources.tcl on the floorplan")
    parser.add_argument("--config", required=True, help="the design's sign-off configuration")
    args = parser.parse_args()
    want = printed(args.printed)
    have = configured(args.config)
    failed = 0
    for name in ("VDD", "VSS"):
        differ = [index for index, (a, b) in enumerate(zip(want[name], have[name]))
                  if a[0] != b[0] or abs(a[1] - b[1]) > 0.005 or abs(a[2] - b[2]) > 0.005]
        if len(want[name]) != len(have[name]) or differ:
            failed += 1
            first = differ[0] if differ else min(len(want[name]), len(have[name]))
            print(f"FAIL {name}: {len(have[name])} points in {args.config}, {len(want[name])} on the floorplan, "
                  f"first difference at point {first}")
        else:
            print(f"PASS {name}: {len(have[name])} points, as on the floorplan")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
