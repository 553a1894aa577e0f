#!/usr/bin/env python3
"""Cells and area per unit from the hierarchical Yosys statistics."""
import json
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
stats = json.loads(text[text.index("\n{") + 1:])
modules = {name.lstrip("\\"): module for name, module in stats["modules"].items()}
macros = ("fakeram", "fakeregfile")

# Count each module's own cells; every module is one instance, named after its path
paths = {}
for name, module in modules.items():
    match = re.match(r"[^$]+\$[^.]+\.(.+)", name)
    path = match.group(1) if match else ""
    own = {"cells": 0, "flops": 0, "macros": 0, "area": module["area"]}
    for cell, count in module["num_cells_by_type"].items():
        cell = cell.lstrip("\\")
        if cell in modules:
            own["area"] -= count * modules[cell]["area"]
        elif cell.startswith(macros):
            own["macros"] += count
        else:
            own["cells"] += count
            if re.match(r"(DFF|SDF|DHL|DLL)", cell):
                own["flops"] += count
    paths[path] = own

# Add every instance into its unit and into its sub-unit
keys = ("cells", "flops", "macros", "area")
rows = {}
for path, own in paths.items():
    parts = path.split(".") if path else []
    for depth in (1, 2):
        key = ".".join(parts[:depth]) if parts else "(top)"
        if depth == 2 and len(parts) < 2:
            continue
        entry = rows.setdefault(key, dict.fromkeys(keys, 0))
        for field in keys:
            entry[field] += own[field]

units = sorted((key for key in rows if "." not in key), key=lambda key: -rows[key]["cells"])
with open(target, "w") as out:
    out.write(f"{'unit':<34} {'cells':>8} {'flops':>7} {'macros':>6} {'area_um2':>10}\n")
    for unit in units:
        entry = rows[unit]
        out.write(f"{unit:<34} {entry['cells']:>8} {entry['flops']:>7} {entry['macros']:>6} {entry['area']:>10.1f}\n")
        children = sorted((key for key in rows if key.startswith(unit + ".")), key=lambda key: -rows[key]["cells"])
        for child in children:
            entry = rows[child]
            if entry["cells"] >= 500 or entry["macros"]:
                out.write(f"  {child:<32} {entry['cells']:>8} {entry['flops']:>7} {entry['macros']:>6} {entry['area']:>10.1f}\n")
    total = {field: sum(own[field] for own in paths.values()) for field in keys}
    out.write(f"{'total':<34} {total['cells']:>8} {total['flops']:>7} {total['macros']:>6} {total['area']:>10.1f}\n")
print(open(target).read(), end="")
