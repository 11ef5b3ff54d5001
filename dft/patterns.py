"""Writers and a reader of the pattern file and the fault list."""

import os

import numpy

import model as test_model

SYMBOLS = numpy.array(list("01X"))
COLUMNS = ("id", "instance", "cell", "pin", "stuck", "class", "cause", "pattern", "found_by", "representative", "group")


def bits(values):
    return "".join(SYMBOLS[values])


def write_patterns(path, design, generator):
    model = generator.model
    chains = generator.chains
    lines = ["format lumbini_sync_patterns 1", f"design {design}", f"chains {len(chains)}"]
    for index, chain in enumerate(chains):
        lines.append(f"chain {index} {len(chain['cells'])} scan_in[{index}] scan_out[{index}]")
    for index, chain in enumerate(chains):
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"cell {index} {position} {cell}")
    for index, port in enumerate(model.data_inputs):
        lines.append(f"input {index} {port}")
    for index, port in enumerate(model.observed_outputs):
        lines.append(f"output {index} {port}")
    for port, value in test_model.HELD.items():
        lines.append(f"hold {port} {value}")
    offsets = []
    start = 0
    for chain in chains:
        offsets.append((start, start + len(chain["cells"])))
        start += len(chain["cells"])
    for number, pattern in enumerate(generator.patterns):
        lines.append(f"pattern {number} {pattern['kind']}" + (f" {pattern['port']}" if pattern["kind"] == "reset" else ""))
        for index, (first, last) in enumerate(offsets):
            lines.append(f"load {index} {bits(pattern['load'][first:last])}")
        if pattern["kind"] == "capture":
            lines.append(f"pi {bits(pattern['pi'])}")
            lines.append(f"po {bits(pattern['po'])}")
        for index, (first, last) in enumerate(offsets):
            lines.append(f"unload {index} {bits(pattern['unload'][first:last])}")
        lines.append("end")
    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def write_faults(path, faults):
    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for fault in faults:
            handle.write("\t".join(str(value) for value in (
                fault.id, fault.instance, fault.cell, fault.pin, fault.stuck, fault.fclass, fault.cause, fault.pattern,
                fault.found_by, fault.representative, fault.group)) + "\n")
    os.replace(temporary, path)


class FormatError(Exception):
    pass


def read_patterns(path):
    """The pattern file as a header (chains, cells, inputs, outputs, holds) and a list of patterns."""
    header = {"chains": {}, "cells": {}, "inputs": {}, "outputs": {}, "holds": {}}
    patterns = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            try:
                if key == "format":
                    header["format"] = words[1:]
                elif key == "design":
                    header["design"] = words[1]
                elif key == "chains":
                    header["chain_count"] = int(words[1])
                elif key == "chain":
                    header["chains"][int(words[1])] = (int(words[2]), words[3], words[4])
                elif key == "cell":
                    header["cells"][(int(words[1]), int(words[2]))] = words[3]
                elif key == "input":
                    header["inputs"][int(words[1])] = words[2]
                elif key == "output":
                    header["outputs"][int(words[1])] = words[2]
                elif key == "hold":
                    header["holds"][words[1]] = int(words[2])
                elif key == "pattern":
                    if current is not None:
                        raise FormatError("pattern without end")
                    current = {"number": int(words[1]), "kind": words[2], "load": {}, "unload": {}}
                    if words[2] == "reset":
                        current["port"] = words[3]
                elif key in ("load", "unload"):
                    current[key][int(words[1])] = words[2]
                elif key in ("pi", "po"):
                    current[key] = words[1]
                elif key == "end":
                    patterns.append(current)
                    current = None
                else:
                    raise FormatError(f"unknown record {key}")
            except (IndexError, ValueError, TypeError, FormatError) as error:
                raise FormatError(f"{path}:{number}: {error}: {line.strip()[:80]}")
    if current is not None:
        raise FormatError(f"{path}: last pattern has no end")
    return header, patterns


def check_written(path, design, generator):
    """The written file read back: header and every pattern's strings equal the generator's own."""
    header, patterns = read_patterns(path)
    problems = []
    if header.get("design") != design or header.get("chain_count") != len(generator.chains):
        problems.append("design or chain count")
    for index, chain in enumerate(generator.chains):
        if header["chains"].get(index, (None,))[0] != len(chain["cells"]):
            problems.append(f"chain {index} length")
        for position, cell in enumerate(chain["cells"]):
            if header["cells"].get((index, position)) != cell:
                problems.append(f"cell {index} {position}")
                break
    if list(header["inputs"].values()) != list(generator.model.data_inputs):
        problems.append("inputs")
    if list(header["outputs"].values()) != list(generator.model.observed_outputs):
        problems.append("outputs")
    if len(patterns) != len(generator.patterns):
        problems.append("pattern count")
    offsets = []
    start = 0
    for chain in generator.chains:
        offsets.append((start, start + len(chain["cells"])))
        start += len(chain["cells"])
    for read, made in zip(patterns, generator.patterns):
        if read["kind"] != made["kind"]:
            problems.append(f"pattern {read['number']} kind")
            continue
        for index, (first, last) in enumerate(offsets):
            for key in ("load", "unload"):
                if read[key].get(index) != bits(made[key][first:last]):
                    problems.append(f"pattern {read['number']} {key} {index}")
        if made["kind"] == "capture" and (read.get("pi") != bits(made["pi"]) or read.get("po") != bits(made["po"])):
            problems.append(f"pattern {read['number']} pi or po")
    return problems
