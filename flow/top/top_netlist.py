#!/usr/bin/env python3
"""Top netlist of two rsc copies, from the port list of the block's netlist, and the SPEF of its own nets.

usage: top_netlist.py RSC_V PLACEMENT_TSV TOP_V [INSTANCE=MASTER ...]

Each clock port feeds both copies from one top port. Every other block port gets a top port of its own, named
after the instance (u0_rx_tvalid). A MASTER given for an instance replaces rsc for that copy. The SPEF, written
beside TOP_V, joins each top port to the copies' pins with a negligible resistor and no capacitance."""
import re
import sys

CLOCKS = ("core_clk", "dma_clk", "cfg_clk", "scan_clk")


def fail(message):
    print(f"top netlist: FAIL {message}")
    sys.exit(1)


def block_ports(path):
    """[(direction, range or '', name)] of module rsc, in the order declared."""
    ports = []
    in_module = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"^module\s+rsc\s*\(", line):
                in_module = True
                continue
            if not in_module:
                continue
            found = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif ports and re.match(r"^\s*(wire|assign|\w+\s+\S+\s*\()", line):
                break
            elif line.startswith("endmodule"):
                break
    if not in_module:
        fail(f"{path} has no module rsc")
    if not ports:
        fail(f"{path} declares no port of rsc")
    return ports


def instances(path):
    rows = open(path).read().splitlines()
    if rows[0].split("\t") != ["instance", "x_um", "y_um", "orientation"]:
        fail(f"{path} has no placement header")
    names = [row.split("\t")[0] for row in rows[1:] if row.strip()]
    if len(names) != 2:
        fail(f"{path} places {len(names)} instances, expected 2")
    return names


netlist, placement, output = sys.argv[1:4]
masters = dict(argument.split("=", 1) for argument in sys.argv[4:])
ports = block_ports(netlist)
names = instances(placement)
missing = [clock for clock in CLOCKS if clock not in {name for _, _, name in ports}]
if missing:
    fail(f"rsc has no port {' '.join(missing)}")

# Top ports: shared clocks, then each copy's own
declarations = [f"  input {clock};" for clock in CLOCKS]
top_ports = list(CLOCKS)
for instance in names:
    for direction, width, name in ports:
        if name in CLOCKS:
            continue
        top_ports.append(f"{instance}_{name}")
        declarations.append(f"  {direction} {width + ' ' if width else ''}{instance}_{name};")

with open(output, "w") as handle:
    handle.write("// Two copies of rsc, written by flow/top/top_netlist.py\n")
    handle.write(f"module rsc_pair ({', '.join(top_ports)});\n")
    handle.write("\n".join(declarations) + "\n")
    for instance in names:
        connections = [f"    .{name}({name if name in CLOCKS else instance + '_' + name})" for _, _, name in ports]
        handle.write(f"  {masters.get(instance, 'rsc')} {instance} (\n" + ",\n".join(connections) + "\n  );\n")
    handle.write("endmodule\n")

# Give every top net a parasitic network of its own. OpenSTA hangs the wire of each copy's port net, read with
# read_spef -path, on the top net above the block's pin, and without a top network joining the top port to that
# pin the delay calculation drops those wires and their capacitance (each copy's clock and port nets).
widths = {name: width for _, width, name in ports}
directions = {name: direction for direction, _, name in ports}
spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "rsc_pair"', '*DATE ""', '*VENDOR ""', '*PROGRAM "top_netlist.py"',
        '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS",
        "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
nets = []
for top in top_ports:
    name = top if top in CLOCKS else top.split("_", 1)[1]
    copies = names if top in CLOCKS else [top.split("_", 1)[0]]
    found = re.match(r"\[(\d+):(\d+)\]", widths[name])
    bits = [""] if not found else [f"[{bit}]" for bit in range(min(map(int, found.groups())), max(map(int, found.groups())) + 1)]
    kind = "I" if directions[name] == "input" else "O"
    for bit in bits:
        spef.append(f"{top}{bit} {kind}")
        nets.append((f"{top}{bit}", kind, [f"{copy}:{name}{bit}" for copy in copies]))
spef.append("")
for net, kind, pins in nets:
    spef += [f"*D_NET {net} 0", "*CONN", f"*P {net} {kind}"] + [f"*I {pin} {kind}" for pin in pins] + ["*RES"]
    spef += [f"{number} {net} {pin} 0.000001" for number, pin in enumerate(pins, 1)] + ["*END", ""]
spef_path = output.rsplit(".", 1)[0] + ".spef"
with open(spef_path, "w") as handle:
    handle.write("\n".join(spef))
print(f"top netlist: {output}, {len(names)} copies of rsc with {len(ports)} ports each, {len(top_ports)} top ports")
print(f"top netlist: {spef_path}, {len(nets)} top nets")
