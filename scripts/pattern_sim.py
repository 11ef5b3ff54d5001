#!/usr/bin/env python3
"""Runs every pattern of a production test pattern file on a routed netlist in the simulator (two-state, in
parallel ranges) and a sample of them in four states from X, where the masked bits must be exactly the unknown
ones; or writes a copy of a pattern file with one expected unload bit flipped."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

import gate_model
import pattern_file

BENCH_TOP = "pattern_sim_tb"
BENCH = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "pattern_sim_tb.sv"))
SUMMARY = re.compile(r"PATTERN SIM patterns (\d+) first (\d+) fault (\d+) unload compared (\d+) masked (\d+) "
                     r"outputs compared (\d+) masked (\d+)")
UNKNOWNS = re.compile(r"PATTERN SIM unknowns: (\d+) masked but known, (\d+) unmasked but unknown")
PROBLEM = re.compile(r"^(MISMATCH|MASKED KNOWN|UNMASKED UNKNOWN) .*")


def template(name):
    text = os.environ.get(name)
    if not text:
        raise SystemExit(f"{name} is not set")
    return text


def write_files(work, models, netlist):
    path = os.path.join(work, "files.f")
    with open(path, "w") as handle:
        for name in [*models, netlist, BENCH]:
            handle.write(os.path.abspath(name) + "\n")
    return path


def build_two_state(work, files, defines=""):
    """Builds the bench once in two states; the folder of the build."""
    folder = os.path.join(work, "two_state")
    command = template("TWO_STATE_BUILD").format(files=shlex.quote(files), top=BENCH_TOP, dir=shlex.quote(folder),
                                                 defines=defines)
    log = os.path.join(work, "two_state_build.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    binary = os.path.join(folder, f"V{BENCH_TOP}")
    if result.returncode != 0 or not os.path.exists(binary):
        tail = open(log).read().splitlines()[-15:]
        raise SystemExit("two-state build failed:\n" + "\n".join(tail))
    return folder


def two_state_command(folder, plusargs):
    return shlex.split(template("TWO_STATE_RUN").format(dir=shlex.quote(folder), top=BENCH_TOP, plusargs=plusargs))


def four_state_command(files, plusargs):
    return shlex.split(template("SIMULATOR").format(files=shlex.quote(files), top=BENCH_TOP, plusargs=plusargs))


def run_all(jobs, commands, cwd, timeout=3600):
    """Runs (command, log) pairs, at most jobs at once; the exit codes. A run past the time-out is stopped and
    fails."""
    codes = [None] * len(commands)
    running = []
    pending = list(enumerate(commands))
    while pending or running:
        while pending and len(running) < jobs:
            index, (command, log) = pending.pop(0)
            handle = open(log, "w")
            running.append((index, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd),
                            handle, time.time()))
        time.sleep(0.2)
        for item in list(running):
            index, process, handle, started = item
            if process.poll() is None and time.time() - started > timeout:
                process.kill()
                process.wait()
                handle.write(f"\nstopped after {timeout} s\n")
            if process.poll() is not None:
                handle.close()
                codes[index] = process.returncode
                running.remove(item)
    return codes


def read_log(path, code):
    """Counts and verdict of one run of the bench; a run without its summary and verdict fails."""
    text = open(path, errors="replace").read()
    summary = SUMMARY.search(text)
    unknowns = UNKNOWNS.search(text)
    verdicts = re.findall(r"^PATTERN SIM (PASS|FAIL)(.*)$", text, flags=re.M)
    result = {"log": path, "code": code, "problems": [line for line in text.splitlines() if PROBLEM.match(line)]}
    errors = [line for line in text.splitlines() if re.search(r"(%Error|\$fatal|fatal|Fatal)", line)]
    if summary is None or not verdicts:
        result["passed"] = False
        result["error"] = (errors or text.strip().splitlines()[-3:] or ["empty log"])[0]
        return result
    result.update(zip(("patterns", "first", "fault", "unload_compared", "unload_masked", "outputs_compared",
                       "outputs_masked"), map(int, summary.groups())))
    if unknowns:
        result["masked_known"], result["unmasked_unknown"] = map(int, unknowns.groups())
    result["passed"] = verdicts[-1][0] == "PASS" and code == 0
    counted = re.search(r"PATTERN SIM FAIL (\d+) mismatches", text)
    result["mismatches"] = int(counted.group(1)) if counted else 0
    if code != 0 and verdicts[-1][0] == "PASS":
        result["error"] = f"exit code {code}"
    return result


def check_header(patterns, netlist_path, liberty, lefs, design):
    """The file's chains, cells and data ports against the netlist's traced chains and ports."""
    problems = []
    if patterns.design != design:
        problems.append(f"design {patterns.design}, expected {design}")
    circuit = gate_model.Circuit(gate_model.Netlist(netlist_path), gate_model.read_liberty(liberty),
                                 gate_model.read_macro_pins(lefs))
    chains = circuit.chains(pattern_file.CHAINS)
    for index, chain in enumerate(chains):
        if any(chain["in_parity"]) or any(chain["out_parity"]):
            problems.append(f"chain {index} inverts between cells, which the bench does not handle")
        if patterns.cells[index] != chain["cells"]:
            differ = next((position for position, (a, b) in enumerate(zip(patterns.cells[index], chain["cells"]))
                           if a != b), min(len(patterns.cells[index]), len(chain["cells"])))
            problems.append(f"chain {index}: file lists {len(patterns.cells[index])} cells, netlist traces "
                            f"{len(chain['cells'])}, first difference at position {differ}")
        if patterns.chains.get(index) != len(chain["cells"]):
            problems.append(f"chain {index}: length {patterns.chains.get(index)}, traced {len(chain['cells'])}")
    special = {"clk", "axil_clk", "scan_en", *pattern_file.HELD}
    ports = circuit.netlist.ports
    inputs = {p for p, way in ports.items() if way == "input" and p not in special and not p.startswith("scan_in[")}
    outputs = {p for p, way in ports.items() if way == "output" and not p.startswith("scan_out[")}
    for kind, listed, present in (("input", patterns.inputs, inputs), ("output", patterns.outputs, outputs)):
        if len(set(listed)) != len(listed) or set(listed) != present:
            problems.append(f"{kind}s: {len(listed)} listed, missing {sorted(present - set(listed))[:4]}, "
                            f"unknown {sorted(set(listed) - present)[:4]}")
    if set(patterns.held) != set(pattern_file.HELD):
        problems.append(f"held ports {sorted(patterns.held)}")
    return problems


def sample_patterns(patterns, count):
    """count patterns spread over the file, and the first of each kind and reset port."""
    total = len(patterns.patterns)
    chosen = {round(index * (total - 1) / max(count - 1, 1)) for index in range(min(count, total))}
    seen = set()
    for pattern in patterns.patterns:
        key = (pattern["kind"], pattern["reset"])
        if key not in seen:
            seen.add(key)
            chosen.add(pattern["number"])
    return sorted(chosen)


def simulate(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    patterns = pattern_file.PatternFile(args.patterns)
    kinds = {}
    for pattern in patterns.patterns:
        kinds[pattern["kind"]] = kinds.get(pattern["kind"], 0) + 1
    print(f"pattern file: {len(patterns.patterns)} patterns ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"chains of {min(patterns.chains.values())} to {max(patterns.chains.values())} cells, "
          f"{len(patterns.inputs)} data inputs, {len(patterns.outputs)} outputs; read in {time.time() - started:.0f} s",
          flush=True)
    problems = check_header(patterns, args.header_netlist or args.netlist, args.liberty, args.lef, args.design)
    for problem in problems:
        print(f"FAIL header: {problem}")
    if problems:
        return 1
    print("header: chains, cells and data ports as the netlist's traced chains and ports", flush=True)

    first = args.first
    last = len(patterns.patterns) - 1 if args.last is None else min(args.last, len(patterns.patterns) - 1)
    files = write_files(work, args.models, args.netlist)
    failed = False

    # two states: every pattern, in ranges
    started = time.time()
    folder = build_two_state(work, files)
    built = time.time() - started
    count = last - first + 1
    ranges = min(args.jobs, count)
    bounds = [first + round(index * count / ranges) for index in range(ranges + 1)]
    commands = []
    for index in range(ranges):
        plusargs = f"+patterns={shlex.quote(os.path.abspath(args.patterns))} +first={bounds[index]} +last={bounds[index + 1] - 1}"
        commands.append((two_state_command(folder, plusargs), os.path.join(work, f"two_state_{index}.log")))
    codes = run_all(args.jobs, commands, work)
    results = [read_log(log, code) for (command, log), code in zip(commands, codes)]
    totals = {key: sum(r.get(key, 0) for r in results) for key in
              ("patterns", "unload_compared", "unload_masked", "outputs_compared", "outputs_masked")}
    shown = 0
    for result in results:
        for line in result["problems"]:
            if shown < 20:
                print(line)
            shown += 1
        if not result["passed"]:
            failed = True
            print(f"FAIL two-state run {result['log']}: {result.get('error', 'mismatches')}")
    if totals["patterns"] != count:
        failed = True
        print(f"FAIL two-state runs covered {totals['patterns']} of {count} patterns")
    masked = totals["unload_masked"] / max(totals["unload_compared"] + totals["unload_masked"], 1)
    print(f"{'PASS' if not failed else 'FAIL'} two-state: patterns {first} to {last} ({totals['patterns']} run) in "
          f"{ranges} ranges; {totals['unload_compared']} unload bits compared, {totals['unload_masked']} masked "
          f"({100 * masked:.2f}%); {totals['outputs_compared']} outputs compared, {totals['outputs_masked']} masked; "
          f"build {built:.0f} s, runs {time.time() - started - built:.0f} s", flush=True)

    # four states from X on a sample
    if args.sample:
        started = time.time()
        if args.sample < 0:
            # every pattern, in ranges
            spans = [(bounds[index], bounds[index + 1] - 1) for index in range(ranges)]
        else:
            spans = [(number, number) for number in sample_patterns(patterns, args.sample) if first <= number <= last]
        chosen = [low if low == high else f"{low}-{high}" for low, high in spans]
        commands = []
        for low, high in spans:
            plusargs = (f"+patterns={shlex.quote(os.path.abspath(args.patterns))} +first={low} +last={high} "
                        f"+exact_unknowns")
            commands.append((four_state_command(files, plusargs), os.path.join(work, f"four_state_{low}.log")))
        codes = run_all(args.jobs, commands, work)
        results = [read_log(log, code) for (command, log), code in zip(commands, codes)]
        sample_failed = False
        for number, result in zip(chosen, results):
            for line in result["problems"][:10]:
                print(line)
            if "masked_known" not in result or not result["passed"]:
                sample_failed = True
                detail = result.get("error") or (f"{result.get('masked_known')} masked but known, "
                                                 f"{result.get('unmasked_unknown')} unmasked but unknown, "
                                                 f"mismatches in {result['log']}")
                print(f"FAIL four-state patterns {number}: {detail}")
        compared = sum(r.get("unload_compared", 0) + r.get("outputs_compared", 0) for r in results)
        masked = sum(r.get("unload_masked", 0) + r.get("outputs_masked", 0) for r in results)
        known = sum(r.get("masked_known", 0) for r in results)
        unknown = sum(r.get("unmasked_unknown", 0) for r in results)
        print(f"{'PASS' if not sample_failed else 'FAIL'} four-state from X: patterns {chosen}; {compared} bits "
              f"compared, {masked} masked; {known} masked but known, {unknown} unmasked but unknown; "
              f"{time.time() - started:.0f} s", flush=True)
        failed = failed or sample_failed
    return 1 if failed else 0


def flip(args):
    """A copy with one unmasked unload bit of a capture pattern near the file's middle inverted; prints the
    mismatch line that the bench must give."""
    patterns = pattern_file.PatternFile(args.patterns)
    captures = [p["number"] for p in patterns.patterns if p["kind"] == "capture"]
    if not captures:
        raise SystemExit("no capture pattern to change")
    number = captures[len(captures) // 2]
    generator = random.Random(args.seed)
    target = None
    with open(args.patterns) as source, open(args.out, "w") as out:
        inside = False
        for line in source:
            words = line.split()
            if words and words[0] == "pattern":
                inside = words[1] == str(number)
            if inside and target is None and words and words[0] == "unload":
                chain, bits = int(words[1]), words[2]
                known = [position for position, value in enumerate(bits) if value != "X"]
                if chain == generator.randrange(pattern_file.CHAINS) or chain == pattern_file.CHAINS - 1:
                    if known:
                        position = generator.choice(known)
                        value = "0" if bits[position] == "1" else "1"
                        line = f"unload {chain} {bits[:position]}{value}{bits[position + 1:]}\n"
                        target = (chain, position, bits[position], value)
            out.write(line)
    if target is None:
        raise SystemExit(f"pattern {number} has no unmasked unload bit")
    chain, position, old, new = target
    print(f"{number} MISMATCH pattern {number} chain {chain} position {position} instance "
          f"{patterns.cells[chain][position]}: expected {new}, simulated {old}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("sim")
    run.add_argument("--patterns", required=True)
    run.add_argument("--netlist", required=True)
    run.add_argument("--design", required=True)
    run.add_argument("--liberty", required=True)
    run.add_argument("--lef", action="append", required=True, help="macro LEF views")
    run.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    run.add_argument("--work", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--sample", type=int, default=8, help="patterns run in four states; -1 runs all")
    run.add_argument("--header-netlist", help="netlist that the file's chains and ports are held to, if not --netlist")
    run.add_argument("--first", type=int, default=0)
    run.add_argument("--last", type=int)
    change = commands.add_parser("flip")
    change.add_argument("--patterns", required=True)
    change.add_argument("--out", required=True)
    change.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        return simulate(args) if args.command == "sim" else flip(args)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
