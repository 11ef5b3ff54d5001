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
