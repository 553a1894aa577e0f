#!/usr/bin/env python3
"""Broken inputs for the pair check.
usage: top_break.py CASE VIEWS PAIR_NETLIST PLACEMENT FOLDER"""
import os
import re
import sys

case, views, netlist, placement, folder = sys.argv[1:6]
level = os.environ.get("FLOW_LEVEL", "rsc")
os.makedirs(folder, exist_ok=True)

if case == "slow_as_fast":
    # Give the second copy a cell of its own, read from the slow models, as a session at the fast corner would
    for side in ("max", "min"):
        with open(os.path.join(views, f"{level}_slow_{side}.lib")) as handle:
            text = handle.read()
        text, libraries = re.subn(r"^library\s*\(\s*(\w+)\s*\)", r"library (\1_u1)", text, count=1, flags=re.M)
        text, cells = re.subn(r"\bcell\s*\(\s*\"?rsc\"?\s*\)", "cell (rsc_slow_u1)", text)
        if libraries != 1 or cells != 1:
            sys.exit(f"top case: {level}_slow_{side}.lib has {libraries} library and {cells} rsc cell groups, "
                     f"expected 1 each")
        with open(os.path.join(folder, f"{level}_slow_u1_{side}.lib"), "w") as handle:
            handle.write(text)
    with open(netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"^  rsc u1 \(", "  rsc_slow_u1 u1 (", text, flags=re.M)
    if count != 1:
        sys.exit("top case: the pair netlist has no instance u1 of rsc")
    with open(os.path.join(folder, "rsc_pair.v"), "w") as handle:
        handle.write(text)
    print("top case: u1 reads the slow models at the fast corner")

elif case == "off_grid":
    # Move the second copy 2.16 um east, on the placement grid but off the stripes' and straps' pitch
    rows = open(placement).read().splitlines()
    moved = []
    for row in rows:
        fields = row.split("\t")
        if fields[0] == "u1":
            fields[1] = f"{float(fields[1]) + 2.16:.3f}"
        moved.append("\t".join(fields))
    if moved == rows:
        sys.exit("top case: the placement has no row for u1")
    with open(os.path.join(folder, "placement.tsv"), "w") as handle:
        handle.write("\n".join(moved) + "\n")
    print("top case: u1 moved 2.16 um east")

else:
    sys.exit(f"top case: unknown case {case}")
