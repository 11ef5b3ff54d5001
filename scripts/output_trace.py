#!/usr/bin/env python3
"""Runs the bench on the RTL and on a copy with one change, and compares every output of the core."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Every run of the design's bench must pass, the changed copy's multiplier named by --excite must have out_valid
# at 1 under its reset at one clk edge at least while the design's never has, and both traces of each run must
# be equal change for change, with the values within a time step taken at its end.
#
# Seen to fail on bad inputs (make output-trace runs both after the check):
#   no patch, so that the second copy is the design: the change is never reached;
#   the down-chirp search's fraction clamp giving 0 in place of 128: outputs differ.

PERIOD = "+period_ns=13.333"


def fields_of(source):
    """Names and widths of the traced vector, in its order, from the trace module's own text."""
    text = open(source).read()
    module = re.search(r"\bmodule\s+ls_output_trace\s*\((.*?)\);", text, re.S)
    concat = re.search(r"assign\s+outputs\s*=\s*\{(.*?)\};", text, re.S)
    vector = re.search(r"logic\s*\[(\d+):0\]\s*outputs\s*;", text)
    if not module or not concat or not vector:
        raise SystemExit(f"{source}: the trace module's ports, vector or concatenation were not found")
    widths = {}
    for port in module.group(1).split(","):
        match = re.fullmatch(r"\s*input\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*", port)
        if not match:
            raise SystemExit(f"{source}: unparsed port '{port.strip()}'")
        widths[match.group(2)] = int(match.group(1)) + 1 if match.group(1) else 1
    fields = []
    for name in concat.group(1).split(","):
        name = name.strip()
        if name not in widths:
            raise SystemExit(f"{source}: '{name}' in the traced vector is no port of the trace module")
        fields.append((name, widths[name]))
    total = sum(width for _, width in fields)
    if total != int(vector.group(1)) + 1:
        raise SystemExit(f"{source}: the traced vector is {int(vector.group(1)) + 1} bits, its fields {total}")
    return fields


def read_trace(path, digits):
    """(time in ps, value) at the end of each time step in which the value changed."""
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        return None, f"no trace in {path}"
    steps = []
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"(\d+) ([0-9a-fA-FxXzZ]{%d})" % digits, line.rstrip("\n"))
        if not match:
            return None, f"unparsed line {number} of {path}: {line.strip()[:80]}"
        time, value = int(match.group(1)), match.group(2)
        if steps and time < steps[-1][0]:
            return None, f"line {number} of {path} goes back in time"
        if steps and steps[-1][0] == time:
            steps[-1] = (time, value)
        else:
            steps.append((time, value))
    changes = []
    for time, value in steps:
        if not changes or changes[-1][1] != value:
            changes.append((time, value))
    return changes, None


def bits(value):
    out = []
    for digit in value:
        if digit in "xXzZ":
            out.extend([digit.lower()] * 4)
        else:
            out.extend(format(int(digit, 16), "04b"))
    return out


def differing_fields(fields, first, second):
    total = sum(width for _, width in fields)
    one, two = bits(first)[-total:], bits(second)[-total:]
    names, position = [], 0
    for name, width in fields:
        if one[position:position + width] != two[position:position + width]:
            names.append(name)
        position += width
    return names


def simulate(template, top, files, plusargs, log_name, timeout):
    command = shlex.split(template.format(files=shlex.quote(files), top=top, plusargs=plusargs))
    with open(log_name, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(error, file=log)
            return None
    return result.returncode


def verdict(log_name):
    lines = [line.strip() for line in open(log_name) if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    return lines[-1] if lines else "no verdict"


def reset_edges(log_name):
    counts = {}
    for line in open(log_name):
        match = re.fullmatch(r"valid under reset: (\S+)\.u_valid_under_reset: (\d+) clk edges", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--design-json", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--rtl", nargs="+", required=True, help="the design's RTL files, in order")
    parser.add_argument("--trace", default="tb/output_trace.sv")
    parser.add_argument("--patch", required=True, help="patch of the second copy (patch -p1), or none")
    parser.add_argument("--prefix", default="", help="instance prefix of the core, such as u_core.")
    parser.add_argument("--excite", required=True, help="spectrum multiplier whose change must be reached")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    template = os.environ.get("SIMULATOR")
    if not template:
        raise SystemExit("SIMULATOR is not set")
    fields = fields_of(args.trace)
    digits = (sum(width for _, width in fields) + 3) // 4
    bench = json.load(open(args.design_json))["bench"]
    runs = bench["plusargs"]
    if not runs:
        raise SystemExit(f"{args.design_json}: no bench runs")

    shutil.rmtree(args.work, ignore_errors=True)
    copies = {}
    for copy in ("design", "changed"):
        folder = os.path.join(args.work, copy)
        os.makedirs(os.path.join(folder, "rtl"))
        for source in args.rtl:
            if not source.startswith("rtl/"):
                raise SystemExit(f"{source}: RTL files are taken from rtl/")
            shutil.copy(source, os.path.join(folder, source))
        if copy == "changed" and args.patch != "none":
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", folder, "-i",
                                     os.path.abspath(args.patch)], capture_output=True, text=True)
            if result.returncode != 0:
                print(result.stdout + result.stderr)
                print(f"OUTPUT TRACE FAIL: {args.patch} does not apply")
                return 1
        files = os.path.join(folder, "files.f")
        with open(files, "w") as out:
            out.write("\n".join(args.models + [os.path.join(folder, source) for source in args.rtl] +
                                bench["files"] + [args.trace]) + "\n")
        copies[copy] = (folder, files)

    jobs = []
    for number, plusargs in enumerate(runs, 1):
        for copy, (folder, files) in copies.items():
            trace = os.path.join(folder, f"run_{number}.trace")
            log_name = os.path.join(folder, f"run_{number}.log")
            jobs.append((number, copy, trace, log_name,
                         f"{plusargs} {PERIOD} +output_trace={shlex.quote(trace)}", files))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(lambda job: simulate(template, bench["top"], job[5], job[4], job[3], args.timeout),
                              jobs))
    results = {(job[0], job[1]): (job[2], job[3], code) for job, code in zip(jobs, codes)}

    failures = []
    target = f"lumbini_sync_tb.dut.{args.prefix}{args.excite}"
    reached = 0
    for number, plusargs in enumerate(runs, 1):
        line = [f"run {number} ({plusargs}):"]
        traces = {}
        counts = {}
        for copy in copies:
            trace, log_name, code = results[(number, copy)]
            if code is None:
                failures.append(f"run {number}: {copy}: the simulator did not finish ({log_name})")
            elif code != 0:
                failures.append(f"run {number}: {copy}: the simulator exited {code} ({log_name})")
            result = verdict(log_name)
            line.append(f"{copy} {result},")
            if copy == "design" and result != "BENCH PASS":
                failures.append(f"run {number}: design: {result}")
            counts[copy] = reset_edges(log_name)
            if len(counts[copy]) != 2 or target not in counts[copy]:
                failures.append(f"run {number}: {copy}: valid-under-reset lines {sorted(counts[copy])}, "
                                f"not both multipliers with {target}")
            traces[copy], problem = read_trace(trace, digits)
            if problem:
                failures.append(f"run {number}: {copy}: {problem}")
        design_edges = sum(counts["design"].values())
        if design_edges:
            failures.append(f"run {number}: the design's out_valid is 1 under reset at {design_edges} edges")
        edges = counts["changed"].get(target, 0)
        reached += edges
        line.append(f"{args.excite}.out_valid at 1 under reset at {edges} edges of the changed copy,")
        if traces["design"] is not None and traces["changed"] is not None:
            first, second = traces["design"], traces["changed"]
            difference = next((index for index, (one, two) in enumerate(zip(first, second)) if one != two), None)
            if difference is None and len(first) != len(second):
                difference = min(len(first), len(second))
            if difference is None:
                line.append(f"{len(first)} output changes, the same")
            else:
                one = first[difference] if difference < len(first) else (None, None)
                two = second[difference] if difference < len(second) else (None, None)
                where = f"change {difference + 1} (design at {one[0]} ps, changed copy at {two[0]} ps)"
                names = differing_fields(fields, one[1], two[1]) if one[1] and two[1] else ["trace length"]
                line.append(f"outputs differ at {where}: {', '.join(names) or 'time only'}")
                failures.append(f"run {number}: outputs differ at {where}")
        print(" ".join(line), flush=True)

    if reached == 0:
        failures.append(f"the change was never reached: {target}.out_valid was never 1 under reset")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"OUTPUT TRACE FAIL: {len(failures)} failures in {len(runs)} runs")
        return 1
    print(f"OUTPUT TRACE PASS: {len(runs)} runs, the change reached at {reached} clk edges, every output the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
