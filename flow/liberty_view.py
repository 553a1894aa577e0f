#!/usr/bin/env python3
"""Liberty view from the timing model and the final database's port figures.

usage: liberty_view.py MODEL_LIB DERATED_TSV NOMINAL_TSV LOAD_FF MAX_LIB MIN_LIB

write_timing_model leaves the SDC's derates out, and gives each clocked output one arc, built from the driving
cell's own tables. The views keep the model's structure and change two things:
- each setup and hold constraint of an input moves by the derated less the nominal requirement of the same port,
  clock and edge, so that the checks carry the block's derates;
- each clocked output's delay tables move so that with LOAD_FF outside the pin they give the latest nominal
  arrival at the port (MAX_LIB, for a top's setup analysis) or the earliest (MIN_LIB, for its hold analysis).
The clock-to-output arcs stay nominal: the top's own early and late cell derates apply to them."""
import bisect
import re
import sys

INPUT_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def fail(message):
    print(f"liberty view: FAIL {message}")
    sys.exit(1)


def read_table(path):
    table = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["port", "clock", "kind", "transition", "value_ps"]:
            fail(f"{path} has no port table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number} has {len(fields)} fields")
            table[tuple(fields[:4])] = float(fields[4])
    return table


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def at_load(index, values, load):
    """A one-axis table read at a load, linear between points and beyond the ends."""
    upper = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - x0) / (x1 - x0)


def moved_group(lines, pin, capacitance, clock, target, kind, changes):
    """One rising_edge timing group with its cell_rise and cell_fall tables moved to the database's figure."""
    result = list(lines)
    edge = None
    index = None
    for position, line in enumerate(result):
        found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if found:
            edge = EDGES.get(found.group(1))
            index = None
            continue
        found = re.match(r'\s*index_1\("([^"]*)"\)', line)
        if found:
            index = numbers(found.group(1))
            continue
        found = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
        if found and edge:
            values = numbers(found.group(2))
            if index is None or len(index) != len(values) or len(index) < 2:
                fail(f"pin {pin} has a {kind} table that is not one-axis")
            key = (pin, clock, kind, edge)
            if key not in target:
                fail(f"no database figure for {' '.join(key)}")
            shift = target[key] - at_load(index, values, load + capacitance)
            result[position] = found.group(1) + ",".join(f"{value + shift:.5f}" for value in values) + found.group(3)
            changes.append((shift, key))
            edge = None
    if len([change for change in changes if change[1][:3] == (pin, clock, kind)]) != 2:
        fail(f"pin {pin} arc from {clock} has no cell_rise and cell_fall tables")
    return result


def build(lines, target, label):
    """The view with the output arcs moved to one target: (lines, input shifts, output changes)."""
    output = []
    pin = clock = kind = edge = None
    capacitance = 0.0
    input_shifts = []
    output_changes = []
    position = 0
    while position < len(lines):
        line = lines[position]
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin, clock, kind, edge = found.group(1), None, None, None
            capacitance = 0.0
        found = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)", line)
        if found:
            capacitance = float(found.group(1))
        found = re.match(r"(\s*library\s*\()(\w+)(\).*)", line)
        if found:
            line = f"{found.group(1)}{found.group(2)}_{label}{found.group(3)}"

        # Move each output arc to the target arrival
        if re.match(r"\s*timing\(\)\s*\{", line):
            depth = 0
            end = position
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            group = lines[position:end + 1]
            text = "\n".join(group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", text)
            if related and timing_type and timing_type.group(1) == "rising_edge":
                output += moved_group(group, pin, capacitance, related.group(1), target, "clock_to_output",
                                      output_changes)
                position = end + 1
                continue
            if related and timing_type and timing_type.group(1) in INPUT_KINDS:
                clock, kind = related.group(1), INPUT_KINDS[timing_type.group(1)]
            else:
                clock, kind = None, None

        # Move each input check by its derate difference
        found = re.match(r"\s*(rise_constraint|fall_constraint)\((\w+)\)", line)
        if found and kind:
            if found.group(2) != "scalar":
                fail(f"pin {pin} has a {found.group(2)} {kind} table; the views expect scalar checks")
            edge = EDGES[found.group(1)]
        found = re.match(r'(\s*values\(")([-\d.eE+]+)("\);.*)', line)
        if found and kind and edge:
            key = (pin, clock, kind, edge)
            if key not in derated or key not in nominal:
                fail(f"no derated and nominal figure for {' '.join(key)}")
            shift = derated[key] - nominal[key]
            line = f"{found.group(1)}{float(found.group(2)) + shift:.5f}{found.group(3)}"
            input_shifts.append((shift, key))
            edge = None
        output.append(line)
        position += 1

    # Every database figure must have found its arc
    used = {key for _, key in input_shifts}
    missing = sorted(key for key in derated if key[2] in ("setup", "hold") and key not in used)
    used_outputs = {key for _, key in output_changes}
    missing += sorted(key for key in target if key not in used_outputs)
    if missing:
        fail(f"{len(missing)} database figures have no arc in {model_path}, first {' '.join(missing[0])}")
    if not input_shifts or not output_changes:
        fail(f"{model_path} has no input constraint or no clocked output")
    return output, input_shifts, output_changes


model_path, derated_path, nominal_path, load_text, max_path, min_path = sys.argv[1:7]
load = float(load_text)
derated = read_table(derated_path)
nominal = read_table(nominal_path)
lines = open(model_path).read().split("\n")
for label, kind, path in (("max", "clock_to_output_max", max_path), ("min", "clock_to_output_min", min_path)):
    target = {(p, c, "clock_to_output", e): v for (p, c, k, e), v in nominal.items() if k == kind}
    output, input_shifts, output_changes = build(lines, target, label)
    with open(path, "w") as handle:
        handle.write(f"/* Generated by flow/liberty_view.py from the timing model and the final database's port figures, "
                     f"{'latest' if label == 'max' else 'earliest'} clock-to-output */\n")
        handle.write("\n".join(output))
    for text, changes in (("input checks moved by the derates", input_shifts),
                          (f"output arcs moved to the {'latest' if label == 'max' else 'earliest'} arrival",
                           output_changes)):
        shift, key = max(changes, key=lambda change: abs(change[0]))
        print(f"liberty view {label}: {len(changes)} {text}, largest {shift:+.3f} ps at {' '.join(key)}")
