#!/usr/bin/env python3
"""Writes the hand-off SDCs, which load from the hand-off folder alone, from the repository's constraints."""

import argparse
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
GRADE_SCRIPT = "constraints/long_life_grade.tcl"
SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"
CORNER_VARIABLE = "LUMBINI_SYNC_CORNER"
CELL_LIBRARY = "sky130_fd_sc_hd__"

# the grade's period, which the repository's functional constraints take from the environment
PERIOD_BLOCK = re.compile(r"# The speed grade sets the period.*?\nset core_period \$::env\(CORE_CLOCK_PERIOD\)\n", re.S)
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\n", re.M)
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]")
PORT_DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\]")


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{path}: {error}")


def reference_pins(signoff, mode, corner):
    """{clock: pin} of the port budgets in sign-off's constraints as read, one pin a clock."""
    path = os.path.join(signoff, "timing", mode, corner, "effective.sdc")
    pins = {}
    delays = 0
    for line in read(path).splitlines():
        delay = PORT_DELAY.match(line)
        if not delay:
            continue
        delays += 1
        reference = REFERENCE.search(line)
        if not reference:
            pins.setdefault(delay.group(2), set()).add(None)
            continue
        pins.setdefault(reference.group(1), set()).add(reference.group(2))
    if delays == 0:
        raise Failure(f"{path}: no port delay")
    chosen = {}
    for clock, found in pins.items():
        if len(found) != 1 or None in found:
            names = ", ".join(sorted("none" if pin is None else pin for pin in found))
            raise Failure(f"{path}: the delays of clock {clock} have the reference pins {names}, not one")
        chosen[clock] = found.pop()
    return chosen


def substitute(text, pattern, replacement, what, source):
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise Failure(f"{source}: {what} found {count} times, not once")
    return text


def without_layout_settings(text, source):
    """The constraints as the sign-off reads them, with no LAYOUT_* variable set: each top-level
    'if {[info exists ::env(LAYOUT_...)]}' block gives way to its else branch, or to nothing."""
    lines = text.split("\n")
    kept = []
    names = []
    at = 0
    while at < len(lines):
        start = re.match(r"^if \{\[info exists ::env\((LAYOUT_\w+)\)\]\} \{$", lines[at])
        if not start:
            kept.append(lines[at])
            at += 1
            continue
        names.append(start.group(1))
        branch = None
        at += 1
        while True:
            if at >= len(lines):
                raise Failure(f"{source}: the block of {start.group(1)} does not end")
            if lines[at] == "}":
                break
            if lines[at] == "} else {":
                branch = []
            elif lines[at] and not lines[at].startswith("  "):
                raise Failure(f"{source}: line {at + 1} in the block of {start.group(1)} is not indented")
            elif branch is not None:
                branch.append(lines[at][2:])
            at += 1
        kept += branch or []
        at += 1
    return "\n".join(kept), names


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise Failure(f"name {text!r} cannot be written as a braced word")
    return "{" + text + "}"


def stand_alone(source, mode, signoffs, grade=None, period=None):
    """The hand-off copy of one mode's constraints; signoffs lists the sign-off folders whose pins it takes."""
    text = read(source)
    if text.startswith("# Generated"):
        raise Failure(f"{source}: is itself generated")

    # period of the grade
    if PERIOD_BLOCK.search(text):
        if period is None:
            raise Failure(f"{source}: takes the grade's period, but no grade was given")
        text = substitute(text, PERIOD_BLOCK, f"# period of this speed grade\nset core_period {period}\n",
                          "the period block", source)
    elif period is not None:
        raise Failure(f"{source}: takes no period, but grade {grade} was given one")

    # settings of the layout flow alone
    text, layout_names = without_layout_settings(text, source)

    # grade script beside the SDC
    text = substitute(text, re.compile(rf"^source {re.escape(GRADE_SCRIPT)}\n", re.M),
                      "source [file join [file dirname [info script]] long_life_grade.tcl]\n",
                      f"source {GRADE_SCRIPT}", source)

    # reference pins by corner
    arrivals = ARRIVAL.findall(text)
    if not arrivals:
        raise Failure(f"{source}: no at_mean_arrival")
    clocks = [clock for _, clock in arrivals]
    table = {}
    for corner in CORNERS:
        pins = None
        for signoff in signoffs:
            found = reference_pins(signoff, mode, corner)
            missing = [clock for clock in clocks if clock not in found]
            if missing:
                raise Failure(f"{signoff}: no reference pin of {', '.join(missing)} in mode {mode} at {corner}")
            found = {clock: found[clock] for clock in clocks}
            if pins is not None and found != pins:
                raise Failure(f"{', '.join(signoffs)}: the configurations chose different reference pins in mode "
                              f"{mode} at {corner}, so one SDC cannot serve them")
            pins = found
        table[corner] = pins

    lines = [
        "# reference pins of the port budgets",
        "# Sign-off counts each port budget from the clock pin of the register nearest the mean clock arrival of its",
        "# clock, which it chose for this layout at each corner. The pins below are those it chose. The corner is that",
        f"# of the one {CELL_LIBRARY}* library that the session has loaded, unless {CORNER_VARIABLE} names it, as a",
        "# session with several corners loaded must.",
        "set reference_pins {",
    ]
    for corner in CORNERS:
        lines.append(f"  {corner} {{")
        lines += [f"    {clock} {tcl_word(pin)}" for clock, pin in table[corner].items()]
        lines.append("  }")
    lines += [
        "}",
        f"if {{[info exists ::env({CORNER_VARIABLE})]}} {{",
        f"  set corner $::env({CORNER_VARIABLE})",
        "} else {",
        f"  set corner [lmap library [get_libs -quiet {CELL_LIBRARY}*] {{",
        f"    string range [get_name $library] {len(CELL_LIBRARY)} end",
        "  }]",
        "}",
        "if {![dict exists $reference_pins $corner]} {",
        "  error \"no reference pins for the corner '$corner': load the cell library of one of\\",
        f"    [join [dict keys $reference_pins] {{, }}], or name the corner in {CORNER_VARIABLE}\"",
        "}",
        "set reference_pins [dict get $reference_pins $corner]",
        "",
        "# The clock trees are built, and sign-off times every clock propagated, on chip variation.",
        "set_propagated_clock [all_clocks]",
        "set_operating_conditions -analysis_type on_chip_variation",
        "",
        "",
    ]
    text = substitute(text, re.compile(rf"^source {re.escape(SIGNOFF_PROCEDURES)}\n", re.M), "\n".join(lines).replace("\\", "\\\\"),
                      f"source {SIGNOFF_PROCEDURES}", source)

    for variable, clock in arrivals:
        reference = f"{variable}_reference"
        text = substitute(text, re.compile(rf"^set {variable} \[at_mean_arrival {clock}\]\n", re.M),
                          f"set {reference} [get_pins -quiet [dict get $reference_pins {clock}]]\n"
                          f"if {{[llength ${reference}] != 1}} {{\n"
                          f"  error \"reference pin of {clock} not found: [dict get $reference_pins {clock}]\"\n"
                          f"}}\n",
                          f"set {variable} [at_mean_arrival {clock}]", source)
        text, count = re.subn(rf"\{{\*\}}\${variable}(?=\s)", f"-clock {clock} -reference_pin ${reference}", text)
        if count == 0:
            raise Failure(f"{source}: no port budget counts from {variable}")

    for left in ["at_mean_arrival", "mean_clock_arrival", SIGNOFF_PROCEDURES, "/opt/", GRADE_SCRIPT, "constraints/"]:
        if left in text:
            raise Failure(f"{source}: the hand-off copy still holds '{left}'")
    variables = set(re.findall(r"::env\((\w+)\)", text)) - {CORNER_VARIABLE}
    if variables:
        raise Failure(f"{source}: the hand-off copy still reads {', '.join(sorted(variables))} from the environment")
    return text, layout_names


def header(source, note, layout_names=()):
    text = f"# Generated by scripts/handoff_sdc.py from {source}{note}.\n"
    if layout_names:
        text += (f"# The settings of the layout flow alone ({', '.join(layout_names)}) are left out, as the\n"
                 "# sign-off reads the constraints without them.\n")
    return text + "# make handoff writes it again, so edit the source, not this copy.\n\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the hand-off's sdc folder")
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("NAME", "PERIOD", "SIGNOFF"),
                        help="a sign-off configuration, its core clock period and its sign-off output folder")
    parser.add_argument("--modes", nargs="+", required=True, help="modes, each read from constraints/lumbini_sync_MODE.sdc")
    parser.add_argument("--graded-modes", nargs="*", default=[], help="modes that take the grade's period")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        written = []
        for mode in arguments.modes:
            source = f"constraints/lumbini_sync_{mode}.sdc"
            graded = bool(PERIOD_BLOCK.search(read(source)))
            if graded != (mode in arguments.graded_modes):
                raise Failure(f"{source}: " + ("takes" if graded else "does not take") + " the grade's period, "
                              "unlike what the mode list says")
            if graded:
                for name, period, signoff in arguments.grade:
                    note = f" for the {name} grade,\n# with the reference pins that its sign-off chose"
                    text, names = stand_alone(source, mode, [signoff], name, period)
                    text = header(source, note, names) + text
                    written.append((os.path.join(arguments.out, f"{name}_{mode}.sdc"), text))
            else:
                note = ",\n# with the reference pins that the sign-off of " + " and ".join(name for name, _, _ in arguments.grade) + " chose"
                text, names = stand_alone(source, mode, [signoff for _, _, signoff in arguments.grade])
                text = header(source, note, names) + text
                written.append((os.path.join(arguments.out, os.path.basename(source)), text))
        written.append((os.path.join(arguments.out, "long_life_grade.tcl"),
                        header(GRADE_SCRIPT, "") + read(GRADE_SCRIPT)))
        for path, text in written:
            with open(path, "w") as file:
                file.write(text)
            print(f"hand-off SDC: {path}")
    except Failure as failure:
        print(f"hand-off SDC: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
