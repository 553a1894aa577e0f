#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and compare them with the chain definition.")
parser.add_argument("netlist")
parser.add_argument("chains", help="chain definition file")
parser.add_argument("plusargs", help="file to write the simulation plusargs to")
parser.add_argument("--models", nargs="*", default=[], help="Verilog files whose modules serve as cell models")
arguments = parser.parse_args()

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"scan_chains: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# Read the netlist
try:
    with open(arguments.netlist) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read the netlist: {error}")
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
net_expression = r"(?:\\\S+\s*|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"
instance_pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({identifier})\s*\((.*?)\)\s*;", re.M | re.S)
pin_pattern = re.compile(rf"\.(\w+)\s*\(\s*({net_expression})?\s*\)")
assign_pattern = re.compile(rf"^\s*assign\s+({net_expression})\s*=\s*({net_expression})\s*;", re.M)

# Join nets that an assign statement ties together
alias = {}


def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


for target, source in assign_pattern.findall(text):
    alias[find(plain(target))] = find(plain(source))

cells = {}
loads = {}
keywords = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}
for cell, name, body in instance_pattern.findall(text):
    if cell in keywords:
        continue
    name = plain(name)
    pins = {}
    for pin, net in pin_pattern.findall(body):
        if net:
            pins[pin] = find(plain(net))
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            loads.setdefault(net, []).append((name, pin))
print(f"scan_chains: {len(cells)} instances in {arguments.netlist}")

# Check that every cell has a model
if arguments.models:
    modules = set()
    for path in arguments.models:
        with open(path) as handle:
            modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    missing = sorted({cell for cell, _ in cells.values()} - modules)
    if missing:
        fail(f"no simulation model for {len(missing)} cells: {' '.join(missing[:10])}")


def kind(cell):
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if cell.startswith("SDF"):
        return "flop"
    if re.match(r"D[HL]L", cell):
        return "latch"
    return "logic"


# Follow buffers and inverters from a net to the next scan cell or the scan output
def next_element(net, port):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", port, inversions))
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            role = kind(cell)
            if role in ("buffer", "inverter") and pin == "A":
                output = cells[name][1].get("Y")
                if output:
                    frontier.append((output, inversions + (role == "inverter")))
            elif role == "flop" and pin == "SI":
                found.append(("flop", name, inversions))
            elif role == "latch" and pin == "D":
                found.append(("lockup", name, inversions))
    return found


# Read the chain definition
chains = []
try:
    with open(arguments.chains) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 4:
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "cells": []})
            elif words[0] in ("flop", "lockup") and len(words) == 2 and chains:
                chains[-1]["cells"].append((words[0], plain(words[1])))
            elif words[0] == "end":
                continue
            else:
                fail(f"{arguments.chains} line {number} is not understood: {line.strip()}")
except OSError as error:
    fail(f"cannot read the chain definition: {error}")
if not chains:
    fail(f"{arguments.chains} defines no chain")

# Trace each chain from its scan input to its scan output
plusargs = [f"+chains={len(chains)}"]
problems = 0
for chain in chains:
    index = chain["index"]
    traced = []
    inversions = 0
    net = find(chain["in"])
    while True:
        found = next_element(net, find(chain["out"]))
        if len(found) != 1:
            where = traced[-1][1] if traced else chain["in"]
            what = ", ".join(f"{role} {name}" for role, name, _ in found) or "nothing"
            print(f"scan_chains: chain {index} after {where} reaches {what}")
            problems += 1
            break
        role, name, path_inversions = found[0]
        inversions += path_inversions
        if role == "port":
            break
        traced.append((role, name))
        if len(traced) > len(cells):
            fail(f"chain {index} loops")
        cell, pins = cells[name]
        if role == "flop":
            net = pins.get("QN") or pins.get("Q")
            inversions += "QN" in pins
        else:
            net = pins.get("Q")
        if net is None:
            print(f"scan_chains: chain {index} stops at {name}, whose output is unconnected")
            problems += 1
            break
    flops = sum(1 for role, _ in traced if role == "flop")
    latches = len(traced) - flops
    if traced != chain["cells"]:
        position = next((i for i, pair in enumerate(zip(traced, chain["cells"])) if pair[0] != pair[1]),
                        min(len(traced), len(chain["cells"])))
        seen = " ".join(traced[position]) if position < len(traced) else "the end"
        defined = " ".join(chain["cells"][position]) if position < len(chain["cells"]) else "the end"
        print(f"scan_chains: chain {index} differs from the definition at cell {position}: "
              f"the netlist has {seen}, the definition {defined} "
              f"({len(traced)} and {len(chain['cells'])} cells)")
        problems += 1
    print(f"scan_chains: chain {index} {chain['in']} to {chain['out']}: {flops} flops, {latches} lockup latches, "
          f"{'inverting' if inversions % 2 else 'non-inverting'}")
    plusargs += [f"+length{index}={flops}", f"+invert{index}={inversions % 2}"]

if problems:
    fail(f"{problems} chains differ from the definition")
with open(arguments.plusargs, "w") as handle:
    handle.write("\n".join(plusargs) + "\n")
print(f"scan_chains: {len(chains)} chains match the definition")
