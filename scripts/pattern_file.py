"""Readers of the production test pattern file and fault list (integration notes, production test)."""

import csv
import re

CHAINS = 16
HELD = {"scan_mode": "1", "rst_n": "1", "axil_rst_n": "1"}
FAULT_COLUMNS = ["id", "instance", "cell", "pin", "stuck", "class", "cause", "pattern", "found_by",
                 "representative", "group"]
CLASSES = {"DS", "DI", "PT", "AU", "UU", "TI", "BL", "RE", "ND"}


class PatternFile:
    """Header and patterns of a pattern file, every line checked against the format. Patterns keep their
    records only when keep is true; otherwise kind, reset port and line number."""

    def __init__(self, path, keep=False):
        self.path = path
        self.design = None
        self.chains = {}
        self.cells = {index: [] for index in range(CHAINS)}
        self.inputs = []
        self.outputs = []
        self.held = {}
        self.patterns = []
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                where = f"{path} line {number}"
                keyword = words[0]
                if current is None and keyword != "pattern":
                    self.header_record(words, where)
                    continue
                if keyword == "pattern":
                    if current is not None:
                        raise ValueError(f"{where}: pattern inside a pattern")
                    if len(words) not in (3, 4) or words[1] != str(len(self.patterns)):
                        raise ValueError(f"{where}: pattern line out of order")
                    kind = words[2]
                    if kind not in ("flush", "reset", "capture") or (kind == "reset") != (len(words) == 4):
                        raise ValueError(f"{where}: pattern kind")
                    if kind == "reset" and words[3] not in ("rst_n", "axil_rst_n"):
                        raise ValueError(f"{where}: reset port {words[3]}")
                    current = {"number": len(self.patterns), "kind": kind, "reset": words[3] if len(words) == 4 else None,
                               "line": number, "load": {}, "unload": {}, "pi": None, "po": None}
                    continue
                if current is None:
                    raise ValueError(f"{where}: {keyword} outside a pattern")
                if keyword in ("load", "unload"):
                    if len(words) != 3 or not words[1].isdigit() or int(words[1]) >= CHAINS:
                        raise ValueError(f"{where}: {keyword} line")
                    chain = int(words[1])
                    allowed = "01" if keyword == "load" else "01X"
                    if len(words[2]) != self.chains[chain] or words[2].strip(allowed):
                        raise ValueError(f"{where}: {keyword} of chain {chain} is not {self.chains[chain]} of {allowed}")
                    if chain in current[keyword]:
                        raise ValueError(f"{where}: second {keyword} of chain {chain}")
                    current[keyword][chain] = words[2]
                elif keyword in ("pi", "po"):
                    expected = len(self.inputs) if keyword == "pi" else len(self.outputs)
                    allowed = "01" if keyword == "pi" else "01X"
                    if current["kind"] != "capture" or len(words) != 2 or len(words[1]) != expected \
                            or words[1].strip(allowed) or current[keyword] is not None:
                        raise ValueError(f"{where}: {keyword} line")
                    current[keyword] = words[1]
                elif keyword == "end":
                    if len(current["load"]) != CHAINS or len(current["unload"]) != CHAINS:
                        raise ValueError(f"{where}: pattern {current['number']} lacks a chain's load or unload")
                    if current["kind"] == "capture" and (current["pi"] is None or current["po"] is None):
                        raise ValueError(f"{where}: capture pattern without pi or po")
                    if not keep:
                        for key in ("load", "unload", "pi", "po"):
                            current[key] = None
                    self.patterns.append(current)
                    current = None
                else:
                    raise ValueError(f"{where}: unknown record {keyword}")
        if current is not None:
            raise ValueError(f"{path}: file ends inside pattern {current['number']}")
        if not self.patterns:
            raise ValueError(f"{path}: no pattern")

    def header_record(self, words, where):
        keyword = words[0]
        if keyword == "format":
            if words[1:] != ["lumbini_sync_patterns", "1"]:
                raise ValueError(f"{where}: format {' '.join(words[1:])}")
        elif keyword == "design":
            self.design = words[1]
        elif keyword == "chains":
            if words[1:] != [str(CHAINS)]:
                raise ValueError(f"{where}: chains {words[1:]}")
        elif keyword == "chain":
            chain, length = int(words[1]), int(words[2])
            if words[3:] != [f"scan_in[{chain}]", f"scan_out[{chain}]"] or chain in self.chains:
                raise ValueError(f"{where}: chain line")
            self.chains[chain] = length
        elif keyword == "cell":
            chain, position = int(words[1]), int(words[2])
            if len(words) != 4 or position != len(self.cells[chain]):
                raise ValueError(f"{where}: cell line out of order")
            self.cells[chain].append(words[3])
        elif keyword in ("input", "output"):
            ports = self.inputs if keyword == "input" else self.outputs
            if len(words) != 3 or words[1] != str(len(ports)):
                raise ValueError(f"{where}: {keyword} line out of order")
            ports.append(words[2])
        elif keyword == "hold":
            if len(words) != 3 or HELD.get(words[1]) != words[2]:
                raise ValueError(f"{where}: hold {' '.join(words[1:])} is not the protocol's")
            self.held[words[1]] = words[2]
        else:
            raise ValueError(f"{where}: unknown record {keyword}")


def read_faults(path):
    """Rows of a fault list as dictionaries, every column checked."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != FAULT_COLUMNS:
            raise ValueError(f"{path}: header {header}, expected {FAULT_COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if not fields:
                continue
            if len(fields) != len(FAULT_COLUMNS):
                raise ValueError(f"{path} line {number}: {len(fields)} fields")
            row = dict(zip(FAULT_COLUMNS, fields))
            if row["class"] not in CLASSES or row["stuck"] not in ("0", "1") or \
                    not re.fullmatch(r"\d+", row["id"]) or row["group"] not in ("logic", "spare"):
                raise ValueError(f"{path} line {number}: {fields}")
            if row["class"] == "DS" and not row["pattern"].isdigit():
                raise ValueError(f"{path} line {number}: detected fault without a pattern")
            rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no fault")
    return rows
