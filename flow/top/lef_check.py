#!/usr/bin/env python3
"""Two copies of the block's LEF side by side at the pair's placement.

usage: lef_check.py RSC_LEF PLACEMENT_TSV

Both copies must be placed in R0 with their origins on the pins' 48 nm tracks and on the placement grid, so that
one bus plan and one supply pattern serve both. The reserved M7 stripes and the M8 and M9 supply straps of both
copies must then lie on one grid of each layer's pitch, and no shape of one copy may overlap a shape of the other."""
import re
import sys

TRACK = 0.048
SITE = (0.054, 0.27)
EPSILON = 0.0005

lef_path, placement_path = sys.argv[1:3]
problems = []


def fail(message):
    print(f"top-check: lef FAIL {message}")
    sys.exit(1)


def on_grid(value, step):
    remainder = value % step
    return min(remainder, step - remainder) < EPSILON


def read_lef(path):
    """Size, {layer: [(x0, y0, x1, y1, owner)]} with owner a pin name or OBS."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = re.search(r"^MACRO rsc\s*$(.*?)^END rsc\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path} has no MACRO rsc")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path} gives rsc no SIZE")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{path} gives rsc an ORIGIN other than 0 0")
    shapes = {}
    sections = [(pin.group(1), pin.group(2))
                for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)]
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not sections or not obs:
        fail(f"{path} has no pins or no OBS section")
    sections.append(("OBS", obs.group(1)))
    for owner, section in sections:
        layer = None
        for line in section.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    fail(f"{path}: a RECT of {owner} has no layer")
                x0, y0, x1, y1 = map(float, found.groups())
                shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), owner))
            elif line.strip().startswith(("POLYGON", "VIA")):
                fail(f"{path}: {owner} has a {line.split()[0]}, which this check does not read")
    return (float(size.group(1)), float(size.group(2))), shapes


def read_placement(path):
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0].split("\t") != ["instance", "x_um", "y_um", "orientation"]:
        fail(f"{path} has no placement header")
    placement = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 4:
            fail(f"{path} line {number} is not understood: {row}")
        placement.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
    if len(placement) != 2:
        fail(f"{path} places {len(placement)} instances, expected 2")
    return placement


def stripes(shapes, width, height):
    """The M7 intervals left free by the obstructions, each spanning the die height."""
    blocked = []
    for x0, y0, x1, y1, owner in shapes.get("M7", []):
        if owner != "OBS":
            continue
        if y0 > EPSILON or y1 < height - EPSILON:
            fail(f"an M7 obstruction of the LEF does not span the die height ({x0} {y0} {x1} {y1})")
        blocked.append((x0, x1))
    free = []
    edge = 0.0
    for x0, x1 in sorted(blocked):
        if x0 > edge + EPSILON:
            free.append((edge, x0))
        edge = max(edge, x1)
    if edge < width - EPSILON:
        free.append((edge, width))
    return free


def straps(shapes, layer, net):
    """(low, high) across each strap of a supply pin on one layer: x for vertical straps, y for horizontal ones."""
    found = []
    for x0, y0, x1, y1, owner in shapes.get(layer, []):
        if owner == net:
            found.append((x0, x1, "vertical") if y1 - y0 > x1 - x0 else (y0, y1, "horizontal"))
    return found


def grid_check(name, spans):
    """Both copies' spans (copy, low, high) on one grid: equal widths and the pitch of the first copy's spans."""
    first = sorted(low for copy, low, high in spans if copy == spans[0][0])
    if len(first) < 2:
        problems.append(f"{name}: fewer than two in one copy, no pitch")
        return
    steps = {round(b - a, 3) for a, b in zip(first, first[1:])}
    if len(steps) != 1:
        problems.append(f"{name}: the first copy's pitch is not constant ({' '.join(map(str, sorted(steps)))} um)")
        return
    pitch = steps.pop()
    widths = {round(high - low, 3) for copy, low, high in spans}
    reference = first[0]
    off = [(copy, low) for copy, low, high in spans if not on_grid(low - reference, pitch)]
    counts = {}
    for copy, low, high in spans:
        counts[copy] = counts.get(copy, 0) + 1
    shown = " and ".join(f"{count} in {copy}" for copy, count in sorted(counts.items()))
    if len(widths) != 1:
        problems.append(f"{name}: widths differ ({' '.join(map(str, sorted(widths)))} um)")
    if off:
        copy, low = off[0]
        problems.append(f"{name}: {len(off)} of {len(spans)} do not line up on the {pitch:.3f} um grid, first in "
                        f"{copy} at {low:.3f} um, {(low - reference) % pitch:.3f} um off")
    else:
        print(f"top-check: lef {name}: {shown}, {pitch:.3f} um pitch, {widths.pop():.3f} um wide, all on one grid")


(width, height), shapes = read_lef(lef_path)
placement = read_placement(placement_path)

# Orientation and origins
for instance, x, y, orientation in placement:
    if orientation != "N":
        problems.append(f"{instance} is placed {orientation}; the notes place both copies in R0 (N)")
    for axis, value, site in (("x", x, SITE[0]), ("y", y, SITE[1])):
        if not on_grid(value, TRACK):
            problems.append(f"{instance} origin {axis} {value:.3f} um is off the 48 nm pin tracks")
        if not on_grid(value, site):
            problems.append(f"{instance} origin {axis} {value:.3f} um is off the {site} um placement grid")
(first, x0, y0, _), (second, x1, y1, _) = placement
print(f"top-check: lef {second} lies at an offset of x {x1 - x0:.3f} um, y {y1 - y0:.3f} um from {first}, "
      f"die {width:.3f} x {height:.3f} um")

# Stripes and straps of both copies in top coordinates
free = stripes(shapes, width, height)
if not free:
    fail("the LEF leaves no M7 stripe free")
spans = [(instance, x + low, x + high) for instance, x, y, _ in placement for low, high in free]
grid_check("M7 reserved stripes", spans)
for layer in ("M8", "M9"):
    for net in ("VDD", "VSS"):
        own = straps(shapes, layer, net)
        if not own:
            problems.append(f"{net} has no strap on {layer}")
            continue
        directions = {direction for _, _, direction in own}
        if len(directions) != 1:
            problems.append(f"{net} straps on {layer} run both ways")
            continue
        vertical = directions.pop() == "vertical"
        spans = [(instance, (x if vertical else y) + low, (x if vertical else y) + high)
                 for instance, x, y, _ in placement for low, high, _ in own]
        grid_check(f"{layer} {net} straps ({'vertical' if vertical else 'horizontal'})", spans)

# No overlap between the copies, outline or shape
def moved(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


if overlap(moved((0, 0, width, height), x0, y0), moved((0, 0, width, height), x1, y1)):
    problems.append(f"the outlines of {first} and {second} overlap")
clashes = []
total = 0
for layer, boxes in sorted(shapes.items()):
    ones = [(moved(box, x0, y0), box[4]) for box in boxes]
    others = [(moved(box, x1, y1), box[4]) for box in boxes]
    total += len(ones) + len(others)
    low_x = min(box[0] for box, _ in others)
    low_y = min(box[1] for box, _ in others)
    high_x = max(box[2] for box, _ in others)
    high_y = max(box[3] for box, _ in others)
    reach = (low_x, low_y, high_x, high_y)
    for box, owner in ones:
        if not overlap(box, reach):
            continue
        for other, other_owner in others:
            if overlap(box, other):
                clashes.append(f"{layer} {first} {owner} with {second} {other_owner}")
if clashes:
    problems.append(f"{len(clashes)} shapes of one copy overlap the other's, first {clashes[0]}")
pins = len({box[4] for boxes in shapes.values() for box in boxes if box[4] != "OBS"})
print(f"top-check: lef overlap: {total} shapes of {pins} pins and the obstructions on {len(shapes)} layers, "
      f"{len(clashes)} overlaps")

for problem in problems:
    print(f"top-check: lef FAIL {problem}")
if problems:
    sys.exit(1)
print("top-check: lef PASS")
