#!/usr/bin/env python3
"""Check the hand-off views: every file is there, the LEF has every port of the netlist as a pin, the SDC of
each mode has its clocks, and the Liberty views' clock-to-output delays fall from the slow to the fast corner.
The last guards against a view written with several corners loaded, which gets the slow corner's delays."""
import os
import re
import sys

def fail(message):
    print(f"views: FAIL {message}")
    sys.exit(1)

def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path, errors="replace") as handle:
        return handle.read()

def netlist_ports(text):
    header = re.search(r"^module\s+rsc\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("the netlist has no module rsc")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\\\w\[\]$.]+)\s*;", text, re.M):
        name = match.group(5).lstrip("\\")
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    if not ports:
        fail("no port declarations found in the netlist")
    return ports

def output_delays(text, label):
    """Mean of the cell_rise tables of each output pin's clocked arcs, by pin."""
    delays = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        body = text[pin.end():pin.end() + 20000]
        end = body.find("\n    pin")
        body = body if end < 0 else body[:end]
        if not re.search(r"direction\s*:\s*output", body):
            continue
        values = []
        for table in re.finditer(r"cell_rise\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            numbers = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S)
            if numbers:
                values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", numbers.group(1))]
        if values:
            delays[pin.group(1)] = sum(values) / len(values)
    if not delays:
        fail(f"the {label} Liberty view has no output pin with a cell_rise table")
    return delays

def main():
    views = sys.argv[1]
    netlist = read(os.path.join(views, "rsc.v"))
    lef = read(os.path.join(views, "rsc.lef"))
    for name in ("rsc.gds", "rsc.spef", "rsc_scan_chains.def"):
        read(os.path.join(views, name))
    hold = read(os.path.join(views, "rsc_hold_cells.tsv"))
    for mode in ("func", "shift"):
        for corner in ("slow", "typical", "fast"):
            if not re.search(rf"^corner\t{mode}\t{corner}\t", hold, re.M):
                fail(f"the hold-fix report has no rows for {mode} at {corner}")
    print("views: the hold-fix report has rows for both modes at every corner")
    if not re.search(r"^MACRO rsc\b", lef, re.M):
        fail("the LEF has no MACRO rsc")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
    missing = [port for port in netlist_ports(netlist) if port not in pins]
    if missing:
        fail(f"{len(missing)} netlist ports have no LEF pin, first {missing[:3]}")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            fail(f"the LEF has no {supply} pin")
    print(f"views: LEF has all {len(pins) - 2} signal pins and both supplies")
    for mode, clocks in (("func", ("core_clk", "dma_clk", "cfg_clk")), ("shift", ("scan_clk",))):
        sdc = read(os.path.join(views, f"rsc_{mode}.sdc"))
        for clock in clocks:
            if not re.search(r"create_clock\s+-name\s+" + clock + r"\b", sdc):
                fail(f"rsc_{mode}.sdc creates no clock {clock}")
    print("views: both modes' SDC create their clocks")
    corners = {}
    for corner in ("slow", "typical", "fast"):
        text = read(os.path.join(views, f"rsc_{corner}.lib"))
        if not re.search(r"\bcell\s*\(\s*\"?rsc\"?\s*\)", text):
            fail(f"rsc_{corner}.lib has no cell rsc")
        corners[corner] = output_delays(text, corner)
    common = set(corners["slow"]) & set(corners["typical"]) & set(corners["fast"])
    if not common:
        fail("the three Liberty views share no output pin with clocked arcs")
    order_broken = [pin for pin in sorted(common)
                    if not corners["slow"][pin] > corners["typical"][pin] > corners["fast"][pin]]
    if order_broken:
        pin = order_broken[0]
        fail(f"{len(order_broken)} of {len(common)} outputs do not get faster from slow to fast, first {pin}: "
             + ", ".join(f"{c} {corners[c][pin]:.4g}" for c in ("slow", "typical", "fast")))
    mean = {c: sum(corners[c][p] for p in common) / len(common) for c in corners}
    print(f"views: {len(common)} outputs, mean clocked rise delay slow {mean['slow']:.4g}, "
          f"typical {mean['typical']:.4g}, fast {mean['fast']:.4g}")
    print("views: PASS")

main()
