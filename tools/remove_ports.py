#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports made into wires of the top module."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared once as an output")

    ports = ",\n    ".join(names)
    text = text[:header.start()] + f"module {args.top} ({ports});" + body + text[body_end:]
    with open(args.output, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
