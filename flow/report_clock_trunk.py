"""Clock trunks of a routed DEF: every clock net above the leaf level must carry the trunk rule, and its wires
must lie on met3 and met4 only. Vias and the tapered stubs into cell pins are left out. A leaf net is one that
reaches a register or macro clock pin. Up to ACCESS um of wire off met3 and met4 is allowed for each pin of a
net, for the jogs with which the router reaches the pins. Exits 1 on a miss.
Usage: report_clock_trunk.py ROUTED.def RULE ACCESS PORT..."""
import re
import sys

definition, rule, access, ports = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
text = open(definition).read()

masters = {}
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
    masters[name] = master

# pins through which the clock passes, and the pins where it ends
through = {"A": ("X",), "CLK": ("GCLK",)}
passing = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkdlybuf4s\d+|buf|sdlclkp|dlclkp)_\d+$")
sink_pins = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}

nets = {}
pin_net = {}
section = text[text.index("\nNETS"):text.index("END NETS")]
for block in section.split(";"):
    head = re.match(r"\s*-\s+(\S+)", block)
    if not head:
        continue
    name = head.group(1)
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
    layers = {}
    for layer, taper, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW)\s+(met\d|li1)\s+(TAPER\s+)?\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", block):
        if taper:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        if length:
            layers[layer] = layers.get(layer, 0) + length
    ndr = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", block)
    nets[name] = (pins, layers, ndr.group(1) if ndr else None)
    for inst, pin in pins:
        pin_net[(inst, pin)] = name

# walk each tree from its port
trunk, leaves, misses = [], [], []
trunk_length = [0]
queue = [pin_net[("PIN", port)] for port in ports]
seen = set()
while queue:
    net = queue.pop()
    if net in seen:
        continue
    seen.add(net)
    pins, layers, ndr = nets[net]
    leaf = any(inst != "PIN" and pin in sink_pins and not passing.search(masters.get(inst, "")) for inst, pin in pins)
    (leaves if leaf else trunk).append(net)
    if not leaf:
        trunk_length[0] += sum(layers.values())
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        low = sum(length for layer, length in layers.items() if layer not in ("met3", "met4")) / units
        if ndr != rule or low > access * len(pins):
            misses.append((net, ndr, sorted(layers.items())))
    for inst, pin in pins:
        if inst != "PIN" and passing.search(masters.get(inst, "")) and pin in through:
            for out in through[pin]:
                if (inst, out) in pin_net and pin_net[(inst, out)] != net:
                    queue.append(pin_net[(inst, out)])

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
print(f"clock trunk nets: {len(trunk)} ({trunk_length[0] / units:.0f} um of wire), leaf nets: {len(leaves)}, "
      f"trunk nets off the rule or off met3 and met4: {len(misses)}")
for net, ndr, layers in misses:
    wires = " ".join(f"{layer} {length / units:.1f} um" for layer, length in layers) or "no wires"
    print(f"  {net}: rule {ndr}, {wires}")
sys.exit(1 if misses or not trunk else 0)
