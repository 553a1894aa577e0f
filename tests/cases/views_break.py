#!/usr/bin/env python3
"""A copy of the hand-off views with one thing broken, for the view check.
usage: views_break.py CASE VIEWS COPY"""
import os
import re
import shutil
import subprocess
import sys

case, views, copy = sys.argv[1:4]
level = os.environ.get("FLOW_LEVEL", "rsc")


def link_tree(source, target):
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.isdir(path):
            link_tree(path, os.path.join(target, name))
        else:
            os.symlink(os.path.abspath(path), os.path.join(target, name))


def original(name):
    with open(os.path.join(views, name)) as handle:
        return handle.read()


def rewrite(name, text):
    os.remove(os.path.join(copy, name))
    with open(os.path.join(copy, name), "w") as handle:
        handle.write(text)


def read_as_top(mode, corner):
    """Measure a mode's views at one corner again, as a top reads them from the copy."""
    for name in (f"top_timing_{mode}_{corner}.tsv", f"top_{mode}_{corner}.v"):
        os.remove(os.path.join(copy, "checks", name))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/view_top.tcl"],
                            env=dict(os.environ, VIEW_DIR=copy, VIEW_MODE=mode, VIEW_CORNER=corner),
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"views case: the top session failed on the copy: {result.stdout[-500:]}{result.stderr[-500:]}")


# Link every view and check table into the copy
link_tree(views, copy)

if case in ("slow_as_fast", "typical_as_fast", "shift_slow_as_fast"):
    # Give the fast views another corner's arcs, then read them as a top would
    mode, prefix = ("shift", f"{level}_shift") if case.startswith("shift_") else ("func", level)
    other = case.split("_")[-3]
    for side in ("max", "min"):
        os.remove(os.path.join(copy, f"{prefix}_fast_{side}.lib"))
        shutil.copy(os.path.join(views, f"{prefix}_{other}_{side}.lib"), os.path.join(copy, f"{prefix}_fast_{side}.lib"))
    read_as_top(mode, "fast")
    print(f"views case: the fast {mode} views replaced by the {other} ones and read again as a top")

elif case == "min_as_max":
    # Give the fast earliest view the latest arcs, which hides hold misses at the top
    text = re.sub(rf"library\s*\({level}_fast_max\)", f"library ({level}_fast_min)",
                  original(f"{level}_fast_max.lib"))
    rewrite(f"{level}_fast_min.lib", text)
    read_as_top("func", "fast")
    print("views case: the fast earliest view replaced by the latest one and read again as a top")

elif case == "scan_en_untimed":
    # Drop scan_en's setup and hold arcs from the typical shift views
    for side in ("max", "min"):
        name = f"{level}_shift_typical_{side}.lib"
        lines = original(name).split("\n")
        start = next((i for i, line in enumerate(lines) if re.match(r'\s*pin\("scan_en"\)', line)), None)
        if start is None:
            sys.exit(f"views case: {name} has no pin scan_en")
        kept = []
        depth = 0
        arc_depth = None
        dropped = 0
        end = start
        while True:
            line = lines[end]
            if arc_depth is None and depth == 1 and re.match(r"\s*timing\(\)\s*\{", line):
                arc_depth = depth
                dropped += 1
            depth += line.count("{") - line.count("}")
            if arc_depth is None:
                kept.append(line)
            elif depth == arc_depth:
                arc_depth = None
            end += 1
            if depth == 0:
                break
        if not dropped:
            sys.exit(f"views case: scan_en has no arcs in {name}")
        rewrite(name, "\n".join(lines[:start] + kept + lines[end:]))
    read_as_top("shift", "typical")
    print(f"views case: scan_en's {dropped} arcs dropped from each typical shift view and read again as a top")

elif case == "limit_changed":
    # Lower one output's max_capacitance in the earliest typical shift view by 10 fF
    name = f"{level}_shift_typical_min.lib"
    text = original(name)
    found = re.search(r"(max_capacitance : )([\d.]+)", text)
    if not found:
        sys.exit(f"views case: {name} has no max_capacitance")
    changed = f"{float(found.group(2)) - 10:.4f}"
    rewrite(name, text[:found.start(2)] + changed + text[found.end(2):])
    print(f"views case: one max_capacitance of {name} changed from {found.group(2)} to {changed} fF")

elif case == "pin_moved":
    # Mirror the first rx_ pin from the west edge onto the east edge
    lef = original(f"{level}.lef")
    width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", lef, re.M).group(1))
    pin = re.search(r"^\s*PIN\s+(rx_\S+)\s*\n.*?^\s*END\s+\1\s*$", lef, re.S | re.M)
    if not pin:
        sys.exit("views case: the LEF has no rx_ pin")

    def mirror(rect):
        x0, y0, x1, y1 = map(float, rect.groups())
        return f"RECT  {width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f}"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", mirror, pin.group(0))
    rewrite(f"{level}.lef", lef[:pin.start()] + moved + lef[pin.end():])
    print(f"views case: LEF pin {pin.group(1)} moved to the east edge")

elif case == "stripes_moved":
    # Move the M7 obstructions 5 um west, so that the free stripes fall on the block's own M7 straps
    lef = original(f"{level}.lef")
    obs = re.search(r"^    LAYER M7 ;\n((?:     RECT [^\n]*\n)+)", lef, re.M)
    if not obs:
        sys.exit("views case: the LEF has no M7 obstruction")

    def shift(rect):
        x0, y0, x1, y1 = map(float, rect.groups())
        return f"RECT  {max(x0 - 5, 0):.3f} {y0:.3f} {max(x1 - 5, 0):.3f} {y1:.3f}"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shift, obs.group(0))
    rewrite(f"{level}.lef", lef[:obs.start()] + moved + lef[obs.end():])
    print("views case: the M7 obstructions moved 5 um west")

elif case == "flops_swapped":
    # Swap the 10th and 11th elements of chain 2 in the DEF
    lines = original(f"{level}_scan_chains.def").split("\n")
    start = lines.index("- chain2")
    elements = [i for i in range(start, len(lines)) if "( IN SI )" in lines[i]][9:11]
    if len(elements) != 2:
        sys.exit("views case: chain 2 has fewer than 11 flops")
    first, second = elements
    lines[first], lines[second] = lines[second], lines[first]
    rewrite(f"{level}_scan_chains.def", "\n".join(lines))
    print(f"views case: chain 2 elements 10 and 11 swapped in the DEF")

else:
    sys.exit(f"views case: unknown case {case}")
