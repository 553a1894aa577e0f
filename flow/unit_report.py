#!/usr/bin/env python3
"""Cells and area per unit from the hierarchical Yosys statistics."""
import json
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
stats = json.loads(text[text.index("\n{") + 1:])
macros = ("fakeram", "fakeregfile")
modules = {name.lstrip("\\"): module for name, module in stats["modules"].items()}
units = {}
for name, module in modules.items():
    match = re.match(r"[^$]+\$[^.]+\.([^.]+)", name)
    unit = match.group(1) if match else "(top)"
    entry = units.setdefault(unit, {"cells": 0, "flops": 0, "macros": 0, "area": 0.0})
    for cell, count in module["num_cells_by_type"].items():
        if cell.startswith(macros):
            entry["macros"] += count
        elif cell.lstrip("\\") in modules:
            entry["area"] -= count * modules[cell.lstrip("\\")]["area"]
        else:
            entry["cells"] += count
            if re.match(r"(DFF|SDF|DHL|DLL)", cell):
                entry["flops"] += count
    entry["area"] += module["area"]

rows = sorted(units.items(), key=lambda item: -item[1]["cells"])
with open(target, "w") as out:
    out.write(f"{'unit':<20} {'cells':>8} {'flops':>7} {'macros':>6} {'area_um2':>10}\n")
    for unit, entry in rows:
        out.write(f"{unit:<20} {entry['cells']:>8} {entry['flops']:>7} {entry['macros']:>6} {entry['area']:>10.1f}\n")
    total = {key: sum(entry[key] for _, entry in rows) for key in ("cells", "flops", "macros", "area")}
    out.write(f"{'total':<20} {total['cells']:>8} {total['flops']:>7} {total['macros']:>6} {total['area']:>10.1f}\n")
print(open(target).read(), end="")
