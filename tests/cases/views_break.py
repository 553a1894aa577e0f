#!/usr/bin/env python3
"""A copy of the hand-off views with one thing broken, for the view check.
usage: views_break.py CASE VIEWS COPY"""
import os
import re
import shutil
import subprocess
import sys

case, views, copy = sys.argv[1:4]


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


# Link every view and check table into the copy
link_tree(views, copy)

if case in ("slow_as_fast", "typical_as_fast"):
    # Give the fast view another corner's arcs, then read it as a top would
    other = case.split("_")[0]
    for side in ("max", "min"):
        os.remove(os.path.join(copy, f"rsc_fast_{side}.lib"))
        shutil.copy(os.path.join(views, f"rsc_{other}_{side}.lib"), os.path.join(copy, f"rsc_fast_{side}.lib"))
    os.remove(os.path.join(copy, "checks", "top_timing_fast.tsv"))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/view_top.tcl"],
                            env=dict(os.environ, VIEW_DIR=copy, VIEW_CORNER="fast"), capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"views case: the top session failed on the copy: {result.stdout[-500:]}{result.stderr[-500:]}")
    print(f"views case: the fast views replaced by the {other} ones and read again as a top")

elif case == "min_as_max":
    # Give the fast earliest view the latest arcs, which hides hold misses at the top
    os.remove(os.path.join(copy, "rsc_fast_min.lib"))
    with open(os.path.join(views, "rsc_fast_max.lib")) as handle:
        text = re.sub(r"library\s*\(rsc_fast_max\)", "library (rsc_fast_min)", handle.read())
    with open(os.path.join(copy, "rsc_fast_min.lib"), "w") as handle:
        handle.write(text)
    os.remove(os.path.join(copy, "checks", "top_timing_fast.tsv"))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/view_top.tcl"],
                            env=dict(os.environ, VIEW_DIR=copy, VIEW_CORNER="fast"), capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"views case: the top session failed on the copy: {result.stdout[-500:]}{result.stderr[-500:]}")
    print("views case: the fast earliest view replaced by the latest one and read again as a top")

elif case == "pin_moved":
    # Mirror the first rx_ pin from the west edge onto the east edge
    lef = original("rsc.lef")
    width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", lef, re.M).group(1))
    pin = re.search(r"^\s*PIN\s+(rx_\S+)\s*\n.*?^\s*END\s+\1\s*$", lef, re.S | re.M)
    if not pin:
        sys.exit("views case: the LEF has no rx_ pin")

    def mirror(rect):
        x0, y0, x1, y1 = map(float, rect.groups())
        return f"RECT  {width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f}"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", mirror, pin.group(0))
    rewrite("rsc.lef", lef[:pin.start()] + moved + lef[pin.end():])
    print(f"views case: LEF pin {pin.group(1)} moved to the east edge")

elif case == "stripes_moved":
    # Move the M7 obstructions 5 um west, so that the free stripes fall on the block's own M7 straps
    lef = original("rsc.lef")
    obs = re.search(r"^    LAYER M7 ;\n((?:     RECT [^\n]*\n)+)", lef, re.M)
    if not obs:
        sys.exit("views case: the LEF has no M7 obstruction")

    def shift(rect):
        x0, y0, x1, y1 = map(float, rect.groups())
        return f"RECT  {max(x0 - 5, 0):.3f} {y0:.3f} {max(x1 - 5, 0):.3f} {y1:.3f}"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shift, obs.group(0))
    rewrite("rsc.lef", lef[:obs.start()] + moved + lef[obs.end():])
    print("views case: the M7 obstructions moved 5 um west")

elif case == "flops_swapped":
    # Swap the 10th and 11th elements of chain 2 in the DEF
    lines = original("rsc_scan_chains.def").split("\n")
    start = lines.index("- chain2")
    elements = [i for i in range(start, len(lines)) if "( IN SI )" in lines[i]][9:11]
    if len(elements) != 2:
        sys.exit("views case: chain 2 has fewer than 11 flops")
    first, second = elements
    lines[first], lines[second] = lines[second], lines[first]
    rewrite("rsc_scan_chains.def", "\n".join(lines))
    print(f"views case: chain 2 elements 10 and 11 swapped in the DEF")

else:
    sys.exit(f"views case: unknown case {case}")
