#!/usr/bin/env python3
"""Times the hand-off SDCs from a copy of the hand-off folder alone and holds them to the sign-off's timing."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_sdc.tcl")
TOLERANCE_NS = 0.001
TIMEOUT_S = 1200
STAND_ALONE_SOURCE = "[file join [file dirname [info script]] "


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def figure(text, where):
    """A slack in ns, or a word for none (no path) or a port held constant."""
    if text == "none" or re.fullmatch(r"held_[01]", text):
        return text
    return number(text, where)


# sign-off's own figures

def signoff_figures(signoff, mode, corner):
    """Ports, output slacks and internal worst slacks from the sign-off's endpoint list of one mode and corner."""
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    ports = {}
    outputs = {}
    internal = {"setup": [], "hold": []}
    from_port = {"setup": [], "hold": []}
    ended = False
    rows = []
    for number_of_line, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if fields[0] == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                raise Unreadable(f"{where}: port line not understood")
            ports[fields[1]] = fields[2]
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise Unreadable(f"{where}: slack line not understood")
            rows.append((fields, where))
        elif fields[0] == "end":
            ended = True
    if not ended or not ports or not rows:
        raise Unreadable(f"{path}: no end line, ports or slacks")
    for fields, where in rows:
        side, role, at_port, value, end, start = fields[1:]
        value = number(value, where)
        check = "setup" if side == "max" else "hold"
        if role in ("output setup", "output hold"):
            if at_port != "1" or ports.get(end) != "output":
                raise Unreadable(f"{where}: {role} at {end}, which is no output port")
            if (end, check) in outputs:
                raise Unreadable(f"{where}: second {role} slack at {end}")
            outputs[(end, check)] = value
        elif role in ("setup", "hold"):
            if role != check or at_port != "0":
                raise Unreadable(f"{where}: {role} slack on the {side} side at {end}")
            (from_port if start in ports else internal)[check].append(value)
        elif role not in ("recovery", "removal"):
            raise Unreadable(f"{where}: check role '{role}' not understood")

    # The list holds each endpoint's worst path only. Its worst from a register is the worst internal slack where
    # no endpoint whose worst path starts at a port is worse, since no internal path behind one can then be worse.
    worst = {}
    for check in ("setup", "hold"):
        if internal[check] and (not from_port[check] or min(internal[check]) <= min(from_port[check])):
            worst[check] = min(internal[check])
    return ports, outputs, worst


# sessions

def run_session(label, command, cwd, environment, report, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return f"{label}: session timed out after {TIMEOUT_S} s"
    except OSError as error:
        return f"{label}: session did not start: {error}"
    text = read_lines(log)
    failed = [line for line in text if line.startswith("session failed:")]
    if status != 0 or failed:
        return f"{label}: {failed[0] if failed else 'session ended with status %d' % status}"
    noted = [line for line in text if re.match(r"^(Warning|Error)\b", line)]
    if noted:
        return f"{label}: session printed: {noted[0]}"
    return None


def read_report(path):
    checks = []
    ports = {}
    internal = {}
    ended = False
    for number_of_line, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if fields[0] == "check_setup" and len(fields) == 2:
            continue
        if fields[0] == "check_setup_item" and len(fields) == 4:
            checks.append(tuple(fields[1:]))
        elif fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = (fields[2], figure(fields[3], where), figure(fields[4], where))
        elif fields[0] == "internal" and len(fields) == 3 and fields[1] in ("setup", "hold"):
            internal[fields[1]] = figure(fields[2], where)
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            raise Unreadable(f"{where}: line not understood")
    if not ended or not ports or len(internal) != 2:
        raise Unreadable(f"{path}: incomplete")
    return checks, ports, internal


# what check_setup may report: what sign-off's own check accepts
ACCEPTED = [
    (re.compile(r"^There (?:are \d+|is 1) unclocked register/latch pins?\.$"), {"constant"},
     "register clock pins held constant"),
    (re.compile(r"^There (?:are \d+|is 1) input ports? missing set_input_delay\.$"), {"constant", "bounded"},
     "inputs held constant or bounded by set_max_delay"),
    (re.compile(r"^There (?:are \d+|is 1) unconstrained endpoints?\.$"), {"bounded"},
     "endpoints bounded by set_max_delay"),
]


def finding_kind(heading):
    """A check_setup heading without its count: 'There are 2 unconstrained endpoints.' is 'unconstrained endpoint'."""
    return re.sub(r"s\b", "", re.sub(r"^There (?:are \d+|is 1) (.*)\.$", r"\1", heading))


def judge_checks(checks):
    faults = []
    accepted = {}
    for heading, item, state in checks:
        for pattern, states, reason in ACCEPTED:
            if pattern.match(heading):
                if state in states:
                    accepted[reason] = accepted.get(reason, 0) + 1
                else:
                    faults.append(f"check_setup: {heading} {item} ({state})")
                break
        else:
            faults.append(f"check_setup: {heading} {item}")
    return faults, accepted


def difference(first, second):
    """The difference in ns of two figures, or None where they are not alike."""
    if isinstance(first, float) and isinstance(second, float):
        return abs(first - second)
    return 0.0 if first == second else None


def show(value):
    return f"{value:.6f} ns" if isinstance(value, float) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF"),
                        help="a sign-off configuration and its output folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--graded-modes", nargs="*", default=[], help="modes with an SDC for each grade")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell-liberty", required=True, help="the kit's cell Liberty, with CORNER for the corner")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="the kit's SRAM Liberty files")
    parser.add_argument("--sdc-dir", help="an sdc folder to check in place of the hand-off's own")
    parser.add_argument("--only", nargs="*", default=[], help="GRADE:MODE:CORNER sessions to run, all by default")
    parser.add_argument("--work", required=True, help="folder for the session reports and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tool", default="sta")
    arguments = parser.parse_args()

    faults = []
    summary = []
    os.makedirs(arguments.work, exist_ok=True)
    scratch = tempfile.mkdtemp(prefix="handoff_sdc_")
    try:
        # a new user's copy: the hand-off folder alone, without make's own work folder
        copy = os.path.join(scratch, "handoff")
        shutil.copytree(arguments.handoff, copy, ignore=lambda folder, names: ["work"] if folder == arguments.handoff else [])
        if arguments.sdc_dir:
            shutil.rmtree(os.path.join(copy, "sdc"))
            shutil.copytree(arguments.sdc_dir, os.path.join(copy, "sdc"))

        # no file of the sdc folder may reach outside it
        for name in sorted(os.listdir(os.path.join(copy, "sdc"))):
            for number_of_line, line in enumerate(read_lines(os.path.join(copy, "sdc", name)), 1):
                command = re.match(r"^\s*(source|read_sdc|include)\s+(.*)$", line)
                if command and not command.group(2).startswith(STAND_ALONE_SOURCE):
                    faults.append(f"sdc/{name}:{number_of_line}: reads a file outside the hand-off folder: {line.strip()}")
                if "/opt/" in line:
                    faults.append(f"sdc/{name}:{number_of_line}: names the installation: {line.strip()}")

        runs = []
        for grade, signoff in arguments.grade:
            for mode in arguments.modes:
                sdc = f"sdc/{grade}_{mode}.sdc" if mode in arguments.graded_modes else f"sdc/lumbini_sync_{mode}.sdc"
                for corner in arguments.corners:
                    if arguments.only and f"{grade}:{mode}:{corner}" not in arguments.only:
                        continue
                    runs.append((grade, signoff, mode, corner, sdc))
        if not runs:
            raise Unreadable("no session selected")

        # each run: the hand-off session in the copy, and one on sign-off's constraints as read
        environment = {name: os.environ[name] for name in ("PATH", "HOME", "LANG", "TMPDIR") if name in os.environ}
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            for grade, signoff, mode, corner, sdc in runs:
                liberty = " ".join([arguments.cell_liberty.replace("CORNER", corner)] + arguments.macro_liberty)
                for kind in ("handoff", "signoff"):
                    stem = os.path.join(os.path.abspath(arguments.work), f"{kind}_{grade}_{mode}_{corner}")
                    session = dict(environment, LIBERTY=liberty, TOP=arguments.top, REPORT=f"{stem}.tsv")
                    if kind == "handoff":
                        session.update(NETLIST=f"{arguments.top}.v", SPEF=f"spef/{arguments.top}_{corner}.spef", SDC=sdc)
                        folder = copy
                    else:
                        session.update(NETLIST=os.path.abspath(os.path.join(arguments.handoff, f"{arguments.top}.v")),
                                       SPEF=os.path.abspath(os.path.join(signoff, "parasitics", f"{corner}.spef")),
                                       SDC=os.path.abspath(os.path.join(signoff, "timing", mode, corner, "effective.sdc")),
                                       SIGNOFF_CONSTRAINTS="1")
                        folder = scratch
                    if os.path.exists(session["REPORT"]):
                        os.remove(session["REPORT"])
                    label = f"{grade} {mode} {corner}" + (" (sign-off's constraints as read)" if kind == "signoff" else "")
                    command = [arguments.tool, "-no_splash", "-exit", SESSION]
                    sessions[(grade, mode, corner, kind)] = (
                        pool.submit(run_session, label, command, folder, session, session["REPORT"], f"{stem}.log"),
                        session["REPORT"])

        for grade, signoff, mode, corner, sdc in runs:
            label = f"{grade} {mode} {corner}"
            results = {}
            for kind in ("handoff", "signoff"):
                future, report = sessions[(grade, mode, corner, kind)]
                problem = future.result()
                if problem:
                    faults.append(problem)
                    continue
                try:
                    results[kind] = read_report(report)
                except Unreadable as error:
                    faults.append(f"{label}: {error}")
            try:
                ports, outputs, internal = signoff_figures(signoff, mode, corner)
            except Unreadable as error:
                faults.append(f"{label}: {error}")
                continue
            if len(results) != 2:
                continue
            handoff_checks, handoff_ports, handoff_internal = results["handoff"]
            signoff_checks, reference_ports, reference_internal = results["signoff"]
            before = len(faults)

            # check_setup, as sign-off's own check accepts it, and as on sign-off's constraints
            check_faults, accepted = judge_checks(handoff_checks)
            faults += [f"{label}: {fault}" for fault in check_faults]
            for fault in judge_checks(signoff_checks)[0]:
                faults.append(f"{label}: on sign-off's constraints as read, {fault}")
            handoff_findings = {(finding_kind(heading), item) for heading, item, _ in handoff_checks}
            signoff_findings = {(finding_kind(heading), item) for heading, item, _ in signoff_checks}
            for finding in sorted(handoff_findings ^ signoff_findings):
                side = "hand-off" if finding in handoff_findings else "sign-off's constraints"
                faults.append(f"{label}: check_setup finding with the {side} only: {finding[0]}: {finding[1]}")

            # The sign-off lists each output's own slacks and, where it settles it, the worst internal one. An
            # input's worst slack it does not list, nor the internal worst where an endpoint's worst path starts
            # at a port: those come from the session on its constraints as read, after that session has matched
            # every figure that the sign-off does list.
            if set(reference_ports) != set(ports) or set(handoff_ports) != set(ports):
                faults.append(f"{label}: the sessions' ports differ from the sign-off's")
                continue
            expected = {}
            for port, direction in ports.items():
                if reference_ports[port][0] != direction:
                    faults.append(f"{label}: port {port} is {reference_ports[port][0]}, sign-off has {direction}")
                for at, check in ((1, "setup"), (2, "hold")):
                    value = reference_ports[port][at]
                    if (port, check) in outputs:
                        gap = difference(value, outputs[(port, check)])
                        if gap is None or gap > TOLERANCE_NS:
                            faults.append(f"{label}: port {port} {check}: session on sign-off's constraints "
                                          f"{show(value)}, sign-off {show(outputs[(port, check)])}")
                        value = outputs[(port, check)]
                    expected[(port, check)] = value
            for check in ("setup", "hold"):
                if check in internal:
                    gap = difference(reference_internal[check], internal[check])
                    if gap is None or gap > TOLERANCE_NS:
                        faults.append(f"{label}: internal {check}: session on sign-off's constraints "
                                      f"{show(reference_internal[check])}, sign-off {show(internal[check])}")
                    expected[("internal", check)] = internal[check]
                else:
                    expected[("internal", check)] = reference_internal[check]

            largest = (0.0, "")
            for (port, check), value in sorted(expected.items()):
                if port == "internal":
                    found = handoff_internal[check]
                else:
                    found = handoff_ports[port][1 if check == "setup" else 2]
                gap = difference(found, value)
                name = "internal" if port == "internal" else f"port {port}"
                if gap is None or gap > TOLERANCE_NS:
                    faults.append(f"{label}: {name} {check}: hand-off {show(found)}, sign-off {show(value)}")
                elif gap >= largest[0]:
                    largest = (gap, f"{name} {check}")
            timed = sum(1 for port in ports if isinstance(expected[(port, "setup")], float)
                        or isinstance(expected[(port, "hold")], float))
            verdict = "matches" if len(faults) == before else "FAILS"
            origin = ", ".join(f"{check} from " + ("sign-off" if check in internal else "the session on its constraints")
                               for check in ("setup", "hold"))
            findings = ", ".join(f"{count} {reason}" for reason, count in accepted.items()) or "none"
            summary.append(f"{label}: {verdict}; {len(ports)} ports ({timed} timed), internal setup "
                           f"{show(handoff_internal['setup'])}, hold {show(handoff_internal['hold'])} ({origin}); "
                           f"largest difference {largest[0] * 1000:.3f} ps ({largest[1] or 'none'}); "
                           f"check_setup findings accepted: {findings}")
    except Unreadable as error:
        faults.append(str(error))
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    for line in summary:
        print(line)
    for fault in faults:
        print(fault)
    if faults:
        print(f"hand-off SDC check: FAIL, {len(faults)} faults")
        return 1
    print(f"hand-off SDC check: pass, {len(summary)} sessions of the hand-off within {TOLERANCE_NS * 1000:.0f} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
