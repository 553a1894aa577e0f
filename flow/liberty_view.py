#!/usr/bin/env python3
"""Liberty view from the timing model and the final database's port figures.

usage: liberty_view.py MODE MODEL_LIB DERATED_TSV NOMINAL_TSV PORT_CELLS_TSV LOAD_FF MAX_LIB MIN_LIB

write_timing_model leaves the SDC's derates out, and gives each clocked output one arc, built from the driving
cell's own tables. The views keep the model's structure and change two things:
- each setup and hold constraint of an input becomes the derated requirement of the same port, clock and edge,
  measured with the budgets' driving cell on the data inputs, so that the checks carry the block's derates and that
  driver's slew; the model's own figure holds the driver's delay as well, which a top adds again from its own
  driving cell;
- each clocked output's delay tables move so that with LOAD_FF outside the pin they give the latest nominal
  arrival at the port (MAX_LIB, for a top's setup analysis) or the earliest (MIN_LIB, for its hold analysis).
The clock-to-output arcs stay nominal: the top's own early and late cell derates apply to them.
Both views also get the port limits from the kit's Liberty at the cells on each port's net (PORT_CELLS_TSV):
an input's max_transition is the tightest of the pins it drives, an output's max_capacitance is its driver's less
the capacitance already on the net."""
import bisect
import gzip
import os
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

        # Set each input check to the database's derated requirement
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
            shift = derated[key] - float(found.group(2))
            line = f"{found.group(1)}{derated[key]:.5f}{found.group(3)}"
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


def liberty_pins(path):
    """{cell: {pin: {attribute: value}}} and the library's defaults, in ps and fF."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    time = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
    if not time or not load:
        fail(f"{path} has no time unit of 1ps or 1ns or no load unit of 1ff or 1pf")
    scale = {"max_transition": 1000.0 if time.group(1) == "ns" else 1.0}
    for name in ("max_capacitance", "capacitance", "rise_capacitance", "fall_capacitance"):
        scale[name] = 1000.0 if load.group(1).lower() == "pf" else 1.0
    defaults = {}
    for name in ("default_max_transition", "default_max_capacitance"):
        found = re.search(rf"^\s*{name}\s*:\s*([-\d.eE+]+)", text, re.M)
        if found:
            defaults[name] = float(found.group(1)) * scale[name.replace("default_", "")]
    cells = {}
    cell = pin = None
    depth = pin_depth = 0
    for line in text.split("\n"):
        found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
        if found:
            cell = cells.setdefault(found.group(1), {})
        found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
        if found and cell is not None:
            pin = cell.setdefault(found.group(1), {})
            pin_depth = depth + 1
        found = re.match(r"\s*(max_transition|max_capacitance|capacitance|rise_capacitance|fall_capacitance)\s*:\s*"
                         r"([-\d.eE+]+)", line)
        if found and pin is not None and depth == pin_depth:
            pin[found.group(1)] = float(found.group(2)) * scale[found.group(1)]
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
    return cells, defaults


def port_limits(path, load):
    """{port: (attribute, value)}: max_transition for an input, max_capacitance for an output."""
    rows = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["port", "direction", "role", "pin", "cell", "cell_pin",
                                                          "liberty", "wire_ff"]:
            fail(f"{path} has no port cell table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{path} line {number} has {len(fields)} fields")
            rows.setdefault(fields[0], []).append(fields)
    libraries = {}
    for fields in (fields for port in rows.values() for fields in port):
        if fields[6] != "-" and fields[6] not in libraries:
            libraries[fields[6]] = liberty_pins(fields[6])
    standard = [defaults for path, (_, defaults) in libraries.items() if "/asap7sc7p5t_" in path]
    if not standard or any("default_max_transition" not in defaults for defaults in standard):
        fail("the standard-cell libraries on the port nets give no default_max_transition")
    fallback = min(defaults["default_max_transition"] for defaults in standard)

    def attribute(fields, name):
        cells, defaults = libraries[fields[6]]
        pin = cells.get(fields[4], {}).get(fields[5])
        if pin is None:
            fail(f"{fields[6]} has no pin {fields[4]}/{fields[5]} for port {fields[0]}")
        if name in pin:
            return pin[name]
        if f"default_{name}" in defaults:
            return defaults[f"default_{name}"]
        fail(f"{fields[4]}/{fields[5]} has no {name} and its library no default")

    limits = {}
    for port, fields_list in rows.items():
        direction = fields_list[0][1]
        loads = [fields for fields in fields_list if fields[2] == "load"]
        drivers = [fields for fields in fields_list if fields[2] == "driver"]
        if direction == "input":
            if drivers:
                fail(f"input {port} has a driver on its net, {drivers[0][3]}")
            # An unread input drives no cell, so it gets the kit's default
            value = min((attribute(fields, "max_transition") for fields in loads), default=fallback)
            limits[port] = ("max_transition", value)
        elif direction == "output":
            if len(drivers) != 1:
                fail(f"output {port} has {len(drivers)} drivers on its net")
            pins = 0.0
            for fields in loads:
                pin = libraries[fields[6]][0][fields[4]][fields[5]]
                pins += max(pin.get(name, 0.0) for name in ("capacitance", "rise_capacitance", "fall_capacitance"))
            value = attribute(drivers[0], "max_capacitance") - pins - float(fields_list[0][7])
            if value < load:
                fail(f"output {port} has {value:.2f} fF left of its driver's max_capacitance, below the {load} fF budget")
            limits[port] = ("max_capacitance", value)
        elif direction in ("power", "ground"):
            limits[port] = None
        else:
            fail(f"port {port} has the direction {direction}")
    return limits


def with_limits(lines, limits):
    """The view with each pin's limit after its direction."""
    output = []
    pin = None
    written = set()
    for line in lines:
        output.append(line)
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"(\s*)direction\s*:\s*(input|output)\s*;", line)
        if found and pin is not None:
            if pin not in limits:
                fail(f"no limit for pin {pin}")
            written.add(pin)
            if limits[pin] is None:
                pin = None
                continue
            name, value = limits[pin]
            if (name == "max_transition") != (found.group(2) == "input"):
                fail(f"pin {pin} is an {found.group(2)} in the model and has a {name} limit")
            output.append(f"{found.group(1)}{name} : {value:.4f};")
            pin = None
    missing = sorted(set(limits) - written)
    if missing:
        fail(f"{len(missing)} ports have no pin in the model, first {missing[0]}")
    return output


mode, model_path, derated_path, nominal_path, cells_path, load_text, max_path, min_path = sys.argv[1:9]
if mode not in ("func", "shift"):
    fail(f"the mode must be func or shift, not {mode}")
if not re.fullmatch(r"\d+(\.\d*)?", load_text):
    fail(f"the budget load must be a number of fF, not '{load_text}'")
load = float(load_text)
derated = read_table(derated_path)
nominal = read_table(nominal_path)
limits = port_limits(cells_path, load)
lines = open(model_path).read().split("\n")
if lines and lines[-1] == "":
    lines.pop()

# A static scan_mode must have no arcs in the shift views
if mode == "shift":
    static = [key for key in derated if key[0] == "scan_mode"]
    if static:
        fail(f"scan_mode has {len(static)} arcs in the shift mode, where it must be static")

level = os.environ.get("FLOW_LEVEL", "rsc")
HEADER = {
    "func": ["Functional mode: the functional constraints, scan_mode and scan_en held at 0."],
    "shift": ["Scan shift mode: the shift constraints, scan_mode held at 1, every port but scan_en measured with",
              "scan_en held at 1, and scan_en timed against scan_clk.",
              f"scan_mode is a static pin with no arcs, held at 1 by set_case_analysis in {level}_shift.sdc."],
}
for label, kind, path in (("max", "clock_to_output_max", max_path), ("min", "clock_to_output_min", min_path)):
    target = {(p, c, "clock_to_output", e): v for (p, c, k, e), v in nominal.items() if k == kind}
    output, input_shifts, output_changes = build(lines, target, label)
    output = with_limits(output, limits)
    with open(path, "w") as handle:
        handle.write("/* Generated by make views (flow/views.tcl, flow/liberty_view.py) from the final database; "
                     "do not edit.\n")
        for line in HEADER[mode] + [f"{'Latest' if label == 'max' else 'Earliest'} clock-to-output arrival, port "
                                    f"limits from the kit's cells at each port. */"]:
            handle.write(f"   {line}\n")
        handle.write("\n".join(output) + "\n")
    for text, changes in (("input checks moved by the derates", input_shifts),
                          (f"output arcs moved to the {'latest' if label == 'max' else 'earliest'} arrival",
                           output_changes)):
        shift, key = max(changes, key=lambda change: abs(change[0]))
        print(f"liberty view {label}: {len(changes)} {text}, largest {shift:+.3f} ps at {' '.join(key)}")
inputs = [limit[1] for limit in limits.values() if limit and limit[0] == "max_transition"]
outputs = [limit[1] for limit in limits.values() if limit and limit[0] == "max_capacitance"]
print(f"liberty view: limits on {len(inputs)} inputs, max_transition {min(inputs):.1f} to {max(inputs):.1f} ps, "
      f"and {len(outputs)} outputs, max_capacitance {min(outputs):.2f} to {max(outputs):.2f} fF")
