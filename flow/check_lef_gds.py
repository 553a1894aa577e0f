# Rottnest-RSC abstract against the layout
# klayout -zz -r flow/check_lef_gds.py -rd gds=GDS -rd lef=LEF
# Every M7 shape of the GDS lies under the LEF's M7 obstructions, and every M8 and M9 shape under a supply pin.
import re
import sys

import klayout.db as db

LAYERS = {"M7": (70, 0), "M8": (80, 0), "M9": (90, 0)}

failures = []


def rect_region(rects, dbu):
    region = db.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    region.merge()
    return region


def layer_rects(section):
    """{layer: [rect]} of one PIN or OBS section."""
    rects = {}
    layer = None
    for line in section.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if found:
            rects.setdefault(layer, []).append(tuple(map(float, found.groups())))
    return rects


# Read the abstract
with open(lef) as handle:
    text = handle.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
if not size or not obs:
    print("lef-gds: FAIL the LEF has no SIZE or no OBS section")
    sys.exit(1)
obstructions = layer_rects(obs.group(1))
supply = {}
for name in ("VDD", "VSS"):
    pin = re.search(rf"^\s*PIN\s+{name}\s*\n(.*?)^\s*END\s+{name}\s*$", text, re.S | re.M)
    if not pin:
        failures.append(f"the LEF has no {name} pin")
        continue
    for layer, rects in layer_rects(pin.group(1)).items():
        supply.setdefault(layer, []).extend(rects)

# Read the layout
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    failures.append(f"the GDS is {box.width():.3f} by {box.height():.3f} um, the LEF {width} by {height}")


def gds_region(name):
    index = layout.find_layer(*LAYERS[name])
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# M7: nothing of the block inside the reserved stripes
m7 = gds_region("M7")
free = rect_region([(0, 0, width, height)], dbu) - rect_region(obstructions.get("M7", []), dbu)
inside = m7 & free
print(f"lef-gds: M7 has {m7.count()} shapes, {free.area() * dbu * dbu / (width * height) * 100:.1f}% of the block "
      f"is free of obstruction, {inside.count()} shapes reach into it")
if m7.is_empty():
    failures.append("the GDS has no M7 shape, so the comparison shows nothing")
if free.is_empty():
    failures.append("the LEF obstructs M7 over the whole block")
if not inside.is_empty():
    first = inside.bbox()
    failures.append(f"{inside.count()} M7 shapes of the GDS lie outside the LEF's M7 obstructions, "
                    f"the first near {first.left * dbu:.3f} {first.bottom * dbu:.3f}")

# M8 and M9: nothing but the supply pins
for name in ("M8", "M9"):
    shapes = gds_region(name)
    pins = rect_region(supply.get(name, []), dbu)
    outside = shapes - pins
    print(f"lef-gds: {name} has {shapes.count()} merged shapes and {len(supply.get(name, []))} supply pin shapes, "
          f"{outside.count()} shapes outside the pins")
    if shapes.is_empty() or pins.is_empty():
        failures.append(f"{name} has no shapes or no supply pins to compare")
    elif not outside.is_empty():
        first = outside.bbox()
        failures.append(f"{outside.count()} {name} shapes of the GDS lie outside the supply pins, "
                        f"the first near {first.left * dbu:.3f} {first.bottom * dbu:.3f}")
    if obstructions.get(name):
        failures.append(f"the LEF obstructs {name}, which carries only the supply pins")

for failure in failures:
    print(f"lef-gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("lef-gds: PASS")
