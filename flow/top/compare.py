#!/usr/bin/env python3
"""Compare the pair's port slacks from the timing models with those from flat timing, for one mode and corner.

usage: compare.py MODE CORNER MODEL_TABLE MODEL_LOG FLAT_TABLE FLAT_LOG

Every port, check and edge must be timed both ways or neither, within TOLERANCE_PS, and have no negative slack.
The flat session's worst setup and hold slack over the whole design must not be negative either."""
import math
import re
import sys

TOLERANCE_PS = 3.0
HEADER = ["port", "direction", "kind", "edge", "slack_ps"]

mode, corner, model_table, model_log, flat_table, flat_log = sys.argv[1:7]
label = f"top-check: {mode} {corner}"
problems = []


def fail(message):
    print(f"{label} FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0].split("\t") != HEADER:
        fail(f"{path} has no slack table header")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != len(HEADER) or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall"):
            fail(f"{path} line {number} is not understood: {row}")
        try:
            value = math.inf if fields[4] == "INF" else float(fields[4])
        except ValueError:
            value = math.nan
        if math.isnan(value) or value == -math.inf or (math.isinf(value) and fields[4] != "INF"):
            fail(f"{path} line {number} has no slack: {row}")
        key = tuple(fields[:4])
        if key in table:
            fail(f"{path} line {number} repeats {' '.join(key)}")
        table[key] = value
    if not table:
        fail(f"{path} has no rows")
    return table


def read_log(path):
    """{kind: (slack, endpoint, count below zero)} from a timing session's log, which must have ended."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    worst = {}
    for kind, slack, pin, count in re.findall(
            r"^top timing: worst (setup|hold) (-?[\d.]+|INF) ps at (\S+), (\d+) endpoints below zero$", text, re.M):
        worst[kind] = (float(slack), pin, int(count))
    errors = re.findall(r"^Error.*$", text, re.M)
    if errors:
        fail(f"{path}: {errors[0]}")
    if sorted(worst) != ["hold", "setup"] or not re.search(r"^top timing: done in \d+ s$", text, re.M):
        fail(f"{path} has no worst setup and hold lines or did not finish")
    return worst


model = read_table(model_table)
flat = read_table(flat_table)
model_worst = read_log(model_log)
flat_worst = read_log(flat_log)
partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", open(flat_log, errors="replace").read(), re.M)
if not partial:
    fail(f"{flat_log} has no parasitic annotation report")
if int(partial.group(1)):
    problems.append(f"flat: {partial.group(1)} drivers have part of their net without parasitics")

# Keys and untimed paths
only_model = sorted(set(model) - set(flat))
only_flat = sorted(set(flat) - set(model))
if only_model or only_flat:
    first = (only_model or only_flat)[0]
    problems.append(f"the tables differ in their ports: {len(only_model)} rows only from the models, "
                    f"{len(only_flat)} only flat, first {' '.join(first)}")
common = sorted(set(model) & set(flat))
one_way = [key for key in common if math.isinf(model[key]) != math.isinf(flat[key])]
if one_way:
    key = one_way[0]
    problems.append(f"{len(one_way)} port paths are timed one way only, first {' '.join(key)} "
                    f"(model {model[key]}, flat {flat[key]})")
timed = [key for key in common if not math.isinf(model[key]) and not math.isinf(flat[key])]
if not timed:
    fail("no port path is timed both ways")

# Model against flat
differences = sorted(((flat[key] - model[key], key) for key in timed), key=lambda item: -abs(item[0]))
worst, key = differences[0]
over = [item for item in differences if abs(item[0]) > TOLERANCE_PS]
ports = len({key[0] for key in timed})
print(f"{label} model vs flat: {len(timed)} port paths on {ports} ports, worst difference {worst:+.3f} ps at "
      f"{key[0]} {key[2]} {key[3]} (model {model[key]:.2f}, flat {flat[key]:.2f})")
for copy in sorted({key[0].split("_")[0] for _, key in over}):
    own = [item for item in over if item[1][0].startswith(copy + "_")]
    difference, key = own[0]
    problems.append(f"model vs flat on {copy}: {len(own)} port paths differ by more than {TOLERANCE_PS} ps, worst "
                    f"{difference:+.3f} ps at {key[0]} {key[2]} {key[3]} (model {model[key]:.2f}, flat {flat[key]:.2f})")
untimed = len([key for key in common if math.isinf(model[key]) and math.isinf(flat[key])])

# Slack of each copy's ports, each way
for way, table in (("model", model), ("flat", flat)):
    for copy in sorted({key[0].split("_")[0] for key in timed}):
        figures = []
        for kind in ("setup", "hold"):
            values = [(table[key], key[0]) for key in timed if key[0].startswith(copy + "_") and key[2] == kind]
            slack, port = min(values)
            figures.append(f"{kind} {slack:.2f} ps at {port}")
            if slack < 0:
                problems.append(f"{way} {copy}: {kind} slack {slack:.2f} ps at {port}")
        print(f"{label} {way} {copy} ports: {', '.join(figures)}")

# Whole design, flat
setup, hold = flat_worst["setup"], flat_worst["hold"]
print(f"{label} flat: setup WNS {setup[0]:.2f} ps at {setup[1]} ({setup[2]} below zero), "
      f"hold WNS {hold[0]:.2f} ps at {hold[1]} ({hold[2]} below zero); {untimed} port checks untimed both ways")
for kind, (slack, pin, count) in flat_worst.items():
    if slack < 0:
        problems.append(f"flat: {kind} WNS {slack:.2f} ps at {pin}, {count} endpoints below zero")
for kind, (slack, pin, count) in model_worst.items():
    if slack < 0:
        problems.append(f"model: {kind} WNS {slack:.2f} ps at {pin}")

for problem in problems:
    print(f"{label} FAIL {problem}")
if problems:
    sys.exit(1)
print(f"{label} PASS")
