#!/usr/bin/env python3
"""Check the hand-off views against each other, the floorplan and the final database.

usage: check_views.py VIEWS

Presence, the small views' generator headers and their freedom from dates and paths, the LEF's pins against the
netlist's ports, both modes' clocks and static pins, the hold-fix report's rows, and the Liberty views'
clock-to-output getting faster from slow to fast. Then, against the final database: each mode's Liberty views as a
top reads them (checks/top_timing_MODE_CORNER.tsv) against the database's port figures in that mode at that corner
(checks/port_timing_MODE_CORNER.tsv), every pin's limit against the database's (checks/port_limits_MODE_CORNER.tsv),
the LEF's pin sides and layers against the pin plan, its obstructions against the GDS, and both scan chain files
against the chains traced in the database (checks/scan_chains_traced.txt)."""
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

FLOW = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")

# View files are named for the level, and the cell, module and macro inside for the RTL's top module (rsc)
LEVEL = os.environ.get("FLOW_LEVEL", "rsc")
PREFIX = {"func": LEVEL, "shift": f"{LEVEL}_shift"}
SIDES = ("max", "min")

# A view's limit may differ from the database's by the rounding of the two tables (ps or fF)
LIMIT_TOLERANCE = 0.01

# The small views, which are committed and rebuilt, and the comment that opens each
SMALL_VIEWS = {f"{LEVEL}{suffix}": "#" for suffix in (".lef", "_func.sdc", "_shift.sdc", "_scan_chains.def",
                                                        "_scan_chains.tsv", "_hold_cells.tsv")}
SMALL_VIEWS.update({f"{PREFIX[mode]}_{corner}_{side}.lib": "/*" for mode in MODES for corner in CORNERS
                    for side in SIDES})
CHANGING = re.compile(r"\b(?:19|20)\d\d[-/.]\d\d[-/.]\d\d\b|\b\d\d:\d\d:\d\d\b"
                      r"|\b(?:Mon|Tue|Wed|Thu|Fri|Sat|Sun) (?:Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b"
                      r"|^\s*date\s*:|(?<![\w.])/(?:var|home|tmp|opt|work|usr|root|cache)/|\bbuild/", re.M)

# A top's figure may differ from the database's by this much. The views' input checks and output tables are set
# from the database's nominal figures at the budget load, so what the comparison tests is the reading: the corner of
# each file, the latest and earliest pair, the clock pins' insertion delay, and the top's 5% cell derates on the output
# arcs standing in for the block's own derates on each cell and net (10% on the macros). Loads other than the budget
# load follow the model's own slope and are not compared.
TOLERANCE_PS = 3.0

problems = []


def fail(message):
    print(f"views: FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path, errors="replace") as handle:
        return handle.read()


def netlist_ports(text):
    """{port bit: direction}"""
    if not re.search(r"^module\s+rsc\s*\(", text, re.M):
        fail("the netlist has no module rsc")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\\\w\[\]$.]+)\s*;", text, re.M):
        name = match.group(5).lstrip("\\")
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = match.group(1)
        else:
            ports[name] = match.group(1)
    if not ports:
        fail("no port declarations found in the netlist")
    return ports


def output_delays(text, label):
    """Mean of the cell_rise tables of each output pin's clocked arcs, by pin."""
    delays = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        body = text[pin.end():pin.end() + 20000]
        end = body.find("\n    pin")
        body = body if end < 0 else body[:end]
        if not re.search(r"direction\s*:\s*output", body):
            continue
        values = []
        for table in re.finditer(r"cell_rise\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            numbers = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S)
            if numbers:
                values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", numbers.group(1))]
        if values:
            delays[pin.group(1)] = sum(values) / len(values)
    if not delays:
        fail(f"the {label} Liberty view has no output pin with a cell_rise table")
    return delays


def port_table(path):
    text = read(path)
    rows = text.splitlines()
    if rows[0].split("\t") != ["port", "clock", "kind", "transition", "value_ps"]:
        fail(f"{path} has no port table header")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 5:
            fail(f"{path} line {number} has {len(fields)} fields")
        table[tuple(fields[:4])] = float(fields[4])
    return table


def allowed_without_arcs():
    """Ports that may have no timing arc in the functional views, with the reason."""
    path = os.path.join(FLOW, "..", "signoff", f"{LEVEL}.toml")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read signoff/{LEVEL}.toml: {error.strerror}")
    allowed = {}
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry["names"]:
                allowed[name] = entry["what"].replace("_", " ")
    return allowed


def compare_port_timing(views, ports, mode):
    """Each corner's Liberty views of one mode, as a top reads them, against the database."""
    untimed = None
    for corner in CORNERS:
        label = f"port timing {mode} at {corner}"
        database = port_table(os.path.join(views, "checks", f"port_timing_{mode}_{corner}.tsv"))
        top = port_table(os.path.join(views, "checks", f"top_timing_{mode}_{corner}.tsv"))
        only_database = sorted(set(database) - set(top))
        only_top = sorted(set(top) - set(database))
        if only_database:
            problems.append(f"{label}: {len(only_database)} database figures have no arc in the Liberty view, "
                            f"first {' '.join(only_database[0])}")
        if only_top:
            problems.append(f"{label}: {len(only_top)} Liberty arcs have no database figure, first {' '.join(only_top[0])}")
        for kind in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
            keys = [key for key in database if key[2] == kind and key in top]
            if not keys:
                problems.append(f"{label}: no {kind} figure to compare")
                continue
            differences = sorted(((top[key] - database[key], key) for key in keys), key=lambda item: -abs(item[0]))
            over = [item for item in differences if abs(item[0]) > TOLERANCE_PS]
            worst, key = differences[0]
            print(f"views: {label}, {kind}: {len(keys)} arcs, worst difference {worst:+.3f} ps at {key[0]} {key[3]} "
                  f"(database {database[key]:.2f}, Liberty view {top[key]:.2f})")
            if over:
                problems.append(f"{label}: {len(over)} {kind} arcs differ from the database by more than "
                                f"{TOLERANCE_PS} ps, worst {worst:+.2f} ps at {key[0]} {key[3]}")

        # The shift views time every scan port against scan_clk, in the database and as a top reads them
        if mode == "shift":
            wanted = {"input": ("setup", "hold"), "output": ("clock_to_output_max", "clock_to_output_min")}
            scan = [port for port in ports if re.match(r"scan_(in|out)\[\d+\]$", port) or port == "scan_en"]
            short = [f"{port} {kind}" for port in sorted(scan) for kind in wanted[ports[port]]
                     if not all((port, "scan_clk", kind, edge) in table for table in (database, top)
                                for edge in ("rise", "fall"))]
            if short:
                problems.append(f"{label}: {len(short)} scan port arcs against scan_clk are missing, first {short[0]}")
            else:
                print(f"views: {label}: all {len(scan)} scan_in, scan_out and scan_en ports carry both arc kinds "
                      f"against scan_clk")

        # Ports with no arc must be clocks, resets, static or held scan ports, or allowed as unread or constant
        timed = {key[0] for key in database}
        missing = sorted(port for port in ports if port not in timed)
        if untimed is None:
            untimed = missing
        elif missing != untimed:
            problems.append(f"{label}: the ports without arcs differ from the other corners")
    allowed = allowed_without_arcs()
    reasons = {}
    for port in untimed:
        if port.endswith("_clk"):
            reason = "clock"
        elif port.endswith("_rst_n"):
            reason = "asynchronous reset"
        elif port == "scan_mode":
            reason = "static scan_mode"
        elif mode == "func" and port.startswith("scan_"):
            reason = "scan, held or unused in the functional mode"
        elif port in allowed:
            reason = allowed[port]
        else:
            problems.append(f"port {port} has no timing arc in the {mode} Liberty views and is no clock, reset, "
                            f"static or held scan port, unread input or constant output")
            continue
        reasons.setdefault(reason, []).append(port)
    print(f"views: {mode} ports without arcs: "
          + "; ".join(f"{reason} {len(names)}" for reason, names in sorted(reasons.items())))


def lib_pins(text):
    """{pin: {"direction", "max_transition", "max_capacitance", "arcs"}} of one Liberty view."""
    pins = {}
    pin = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
        if found:
            pin = pins.setdefault(found.group(1), {"arcs": 0})
            continue
        if pin is None:
            continue
        found = re.match(r"\s*(direction|max_transition|max_capacitance)\s*:\s*([^;\s]+)\s*;", line)
        if found:
            pin[found.group(1)] = found.group(2) if found.group(1) == "direction" else float(found.group(2))
        if re.match(r"\s*timing\s*\(\s*\)", line):
            pin["arcs"] += 1
    return pins


def compare_port_limits(views, ports, texts):
    """Every pin's max_transition or max_capacitance against the database's, from the timer's own checks."""
    for mode in MODES:
        for corner in CORNERS:
            label = f"port limits {mode} at {corner}"
            path = os.path.join(views, "checks", f"port_limits_{mode}_{corner}.tsv")
            rows = read(path).splitlines()
            if rows[0].split("\t") != ["port", "direction", "limit", "value", "source"]:
                fail(f"{path} has no port limit header")
            database = {}
            sources = {}
            for row in rows[1:]:
                fields = row.split("\t")
                database[fields[0]] = (fields[1], fields[2], float(fields[3]))
                sources[fields[4]] = sources.get(fields[4], 0) + 1
            if sorted(database) != sorted(ports):
                problems.append(f"{label}: the database's limits cover {len(database)} ports, the netlist has "
                                f"{len(ports)}")
            for side in SIDES:
                name = f"{PREFIX[mode]}_{corner}_{side}.lib"
                pins = lib_pins(texts[name])
                absent, differing = [], []
                for port, direction in sorted(ports.items()):
                    limit = "max_transition" if direction == "input" else "max_capacitance"
                    pin = pins.get(port, {})
                    if limit not in pin:
                        absent.append(port)
                    elif port in database and abs(pin[limit] - database[port][2]) > LIMIT_TOLERANCE:
                        differing.append(f"{port} {limit} {pin[limit]:.4f}, database {database[port][2]:.4f}")
                if absent:
                    problems.append(f"{label}: {len(absent)} pins of {name} have no limit, first {absent[0]}")
                if differing:
                    problems.append(f"{label}: {len(differing)} limits in {name} differ from the database, first "
                                    f"{differing[0]}")
            inputs = [value for direction, _, value in database.values() if direction == "input"]
            outputs = [value for direction, _, value in database.values() if direction == "output"]
            print(f"views: {label}: {len(inputs)} inputs max_transition {min(inputs):.1f} to {max(inputs):.1f} ps, "
                  f"{len(outputs)} outputs max_capacitance {min(outputs):.2f} to {max(outputs):.2f} fF, "
                  f"compared in both views (database limits from "
                  + ", ".join(f"{source} {count}" for source, count in sorted(sources.items())) + ")")


def check_headers(views):
    """Each small view opens with a comment that names its generator, and holds nothing that changes between runs."""
    for name, comment in sorted(SMALL_VIEWS.items()):
        text = read(os.path.join(views, name))
        first = text.split("\n", 1)[0]
        if not first.startswith(f"{comment} Generated by make ") or "do not edit" not in first:
            problems.append(f"headers: {name} does not begin with a generator comment, but with {first[:60]}")
        changing = CHANGING.search(text)
        if changing:
            line = text[:changing.start()].count("\n") + 1
            problems.append(f"headers: {name} line {line} holds a date, time or path: {changing.group(0).strip()}")
    print(f"views: {len(SMALL_VIEWS)} small views begin with their generator and hold no date, time or path")


def pin_plan():
    """Edge patterns of flow/pins.tcl and the pin layers of flow/config.tcl."""
    with open(os.path.join(FLOW, "pins.tcl")) as handle:
        pins = handle.read()
    with open(os.path.join(FLOW, "config.tcl")) as handle:
        config = handle.read()
    block = re.search(r"^set sides \{(.*?)^\}", pins, re.S | re.M)
    if not block:
        fail("flow/pins.tcl has no 'set sides' block")
    sides = {side: patterns.split() for side, patterns in re.findall(r"^\s*(\w+)\s+\{([^}]*)\}", block.group(1), re.M)}
    settings = dict(re.findall(r"^set\s+(pin_layer_horizontal|pin_layer_vertical|rx_span)\s+(\{[^}]*\}|\S+)",
                               config, re.M))
    for name in ("pin_layer_horizontal", "pin_layer_vertical", "rx_span"):
        if name not in settings:
            fail(f"flow/config.tcl does not set {name}")
    return sides, settings


def lef_pins(lef):
    """{pin: {"use", "shapes": [(layer, x0, y0, x1, y1)]}} and the macro size."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
    if not size:
        fail("the LEF macro has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[match.group(1)] = {"use": use.group(1) if use else "", "shapes": shapes}
    return pins, float(size.group(1)), float(size.group(2))


def compare_lef_pins(lef):
    sides, settings = pin_plan()
    pins, width, height = lef_pins(lef)
    layer_of_side = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                     "south": settings["pin_layer_vertical"], "north": settings["pin_layer_vertical"]}
    rx_low, rx_high = map(float, settings["rx_span"].strip("{}").split())
    edge = 0.001
    wrong_side, wrong_layer, unplanned, outside_span = [], [], [], []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        planned = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(planned) != 1:
            unplanned.append(name)
            continue
        touched = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x0 <= edge:
                touched.add("west")
            if x1 >= width - edge:
                touched.add("east")
            if y0 <= edge:
                touched.add("south")
            if y1 >= height - edge:
                touched.add("north")
            if layer != layer_of_side[planned[0]]:
                wrong_layer.append(f"{name} on {layer}")
            if name.startswith("rx_") and not (rx_low * height <= y0 and y1 <= rx_high * height):
                outside_span.append(name)
        if touched != {planned[0]}:
            wrong_side.append(f"{name} on {'/'.join(sorted(touched)) or 'no edge'}, planned {planned[0]}")
    if unplanned:
        problems.append(f"LEF pins: {len(unplanned)} pins match no edge of the pin plan, first {unplanned[0]}")
    if wrong_side:
        problems.append(f"LEF pins: {len(wrong_side)} pins on the wrong side, first {wrong_side[0]}")
    if wrong_layer:
        problems.append(f"LEF pins: {len(wrong_layer)} pin shapes off their edge's layer, first {wrong_layer[0]}")
    if outside_span:
        problems.append(f"LEF pins: {len(outside_span)} rx_ pins outside the middle span of the west edge, "
                        f"first {outside_span[0]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            problems.append(f"LEF pins: no {name} pin with USE {use}")
            continue
        counts = {layer: sum(1 for shape in pin["shapes"] if shape[0] == layer) for layer in ("M8", "M9")}
        print(f"views: LEF {name} pin has {counts['M8']} shapes on M8 and {counts['M9']} on M9")
        for layer, count in counts.items():
            if not count:
                problems.append(f"LEF pins: {name} has no shape on {layer}")
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"views: LEF pin sides and layers checked for {signal} signal pins against the pin plan")


def compare_lef_gds(views):
    """The LEF's M7 obstructions and M8 and M9 pins against the GDS, in KLayout."""
    result = subprocess.run(["klayout", "-zz", "-r", os.path.join(FLOW, "check_lef_gds.py"),
                             "-rd", f"gds={os.path.join(views, LEVEL + '.gds')}",
                             "-rd", f"lef={os.path.join(views, LEVEL + '.lef')}"],
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("lef-gds:")]
    for line in lines:
        if "FAIL" not in line:
            print(f"views: {line}")
    if result.returncode != 0 or not lines or lines[-1] != "lef-gds: PASS":
        failures = [line for line in lines if "FAIL" in line] or [f"klayout ended with {result.returncode}: "
                                                                 f"{result.stderr.strip()[-300:]}"]
        problems.extend(f"LEF against GDS: {line.replace('lef-gds: FAIL ', '')}" for line in failures)


def traced_chains(path):
    """{chain: (scan_in, scan_out, [(kind, instance)])} from the chains traced in the database."""
    chains = {}
    current = None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["chain"] and len(fields) == 4:
            current = fields[1]
            chains[current] = (fields[2], fields[3], [])
        elif fields[:1] in (["flop"], ["lockup"]) and len(fields) == 2 and current is not None:
            chains[current][2].append((fields[0], fields[1]))
        elif fields == ["end"] and current is not None:
            current = None
        else:
            fail(f"{path} line {number} is not understood: {line.strip()}")
    if not chains:
        fail(f"{path} has no chain")
    return chains


def def_chains(path):
    """The same from the DEF's SCANCHAINS section."""
    text = read(path)
    section = re.search(r"^SCANCHAINS\s+(\d+)\s*;(.*?)^END SCANCHAINS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no SCANCHAINS section")
    body = re.sub(r"#[^\n]*", "", section.group(2))
    chains = {}
    for statement in [part for part in body.split(";") if part.strip()]:
        found = re.match(r"\s*-\s*chain(\d+)\s+\+\s*START\s+PIN\s+(\S+)\s+\+\s*ORDERED\s+(.*?)\+\s*STOP\s+PIN\s+(\S+)\s*$",
                         statement, re.S)
        if not found:
            fail(f"{path}: a scan chain statement is not understood: {statement.strip()[:80]}")
        elements = []
        for instance, scan_pin, out_pin in re.findall(r"(\S+)\s+\(\s*IN\s+(\w+)\s*\)\s+\(\s*OUT\s+(\w+)\s*\)",
                                                      found.group(3)):
            kind = {("SI", "QN"): "flop", ("D", "Q"): "lockup"}.get((scan_pin, out_pin))
            if kind is None:
                fail(f"{path}: {instance} has scan pins {scan_pin} and {out_pin}")
            elements.append((kind, instance.replace("\\", "")))
        chains[found.group(1)] = (found.group(2), found.group(4), elements)
    if len(chains) != int(section.group(1)):
        problems.append(f"scan chains: the DEF declares {section.group(1)} chains and holds {len(chains)}")
    return chains


def tsv_chains(path):
    """The same from the chain table, with each element's domain."""
    rows = [row for row in read(path).splitlines() if not row.startswith("#")]
    if rows[0].split("\t") != ["chain", "position", "kind", "instance", "domain", "scan_pin", "out_pin"]:
        fail(f"{path} has no chain table header")
    chains = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 7:
            fail(f"{path} line {number} has {len(fields)} fields")
        chain, position, kind, instance, domain, _, _ = fields
        elements = chains.setdefault(chain, (f"scan_in[{chain}]", f"scan_out[{chain}]", []))[2]
        if int(position) != len(elements) + 1:
            problems.append(f"scan chains: the table's chain {chain} jumps to position {position}")
        if domain not in ("core", "dma", "cfg"):
            problems.append(f"scan chains: the table gives {instance} the domain {domain}")
        elements.append((kind, instance))
    return chains


def compare_scan_chains(views):
    database = traced_chains(os.path.join(views, "checks", "scan_chains_traced.txt"))
    for label, view in (("DEF", def_chains(os.path.join(views, f"{LEVEL}_scan_chains.def"))),
                        ("table", tsv_chains(os.path.join(views, f"{LEVEL}_scan_chains.tsv")))):
        if sorted(view) != sorted(database):
            problems.append(f"scan chains: the {label} has chains {' '.join(sorted(view))}, "
                            f"the database {' '.join(sorted(database))}")
        for chain in sorted(set(view) & set(database)):
            view_in, view_out, view_order = view[chain]
            db_in, db_out, db_order = database[chain]
            if (view_in, view_out) != (db_in, db_out):
                problems.append(f"scan chains: chain {chain} runs {view_in} to {view_out} in the {label}, "
                                f"{db_in} to {db_out} in the database")
            if view_order != db_order:
                first = next((i for i, (a, b) in enumerate(zip(view_order, db_order)) if a != b),
                             min(len(view_order), len(db_order)))
                shown = lambda order: " ".join(order[first]) if first < len(order) else "the end of the chain"
                problems.append(f"scan chains: chain {chain} of the {label} differs from the database at element "
                                f"{first + 1} of {len(db_order)}: {label} {shown(view_order)}, "
                                f"database {shown(db_order)}")
    elements = sum(len(chain[2]) for chain in database.values())
    latches = sum(1 for chain in database.values() for kind, _ in chain[2] if kind == "lockup")
    print(f"views: scan chains of the DEF and the table compared with {len(database)} chains traced in the "
          f"database, {elements} elements, {latches} lockup latches")


def main():
    views = sys.argv[1]
    netlist = read(os.path.join(views, f"{LEVEL}.v"))
    lef = read(os.path.join(views, f"{LEVEL}.lef"))
    for name in (f"{LEVEL}.gds", f"{LEVEL}.spef"):
        read(os.path.join(views, name))
    hold = read(os.path.join(views, f"{LEVEL}_hold_cells.tsv"))
    for mode in ("func", "shift"):
        for corner in CORNERS:
            if not re.search(rf"^corner\t{mode}\t{corner}\t", hold, re.M):
                fail(f"the hold-fix report has no rows for {mode} at {corner}")
    print("views: the hold-fix report has rows for both modes at every corner")
    if not re.search(r"^MACRO rsc\b", lef, re.M):
        fail("the LEF has no MACRO rsc")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
    ports = netlist_ports(netlist)
    missing = [port for port in ports if port not in pins]
    if missing:
        fail(f"{len(missing)} netlist ports have no LEF pin, first {missing[:3]}")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            fail(f"the LEF has no {supply} pin")
    print(f"views: LEF has all {len(pins) - 2} signal pins and both supplies")
    for mode, clocks in (("func", ("core_clk", "dma_clk", "cfg_clk")), ("shift", ("scan_clk",))):
        sdc = read(os.path.join(views, f"{LEVEL}_{mode}.sdc"))
        for clock in clocks:
            if not re.search(r"create_clock\s+-name\s+" + clock + r"\b", sdc):
                fail(f"{LEVEL}_{mode}.sdc creates no clock {clock}")
        outside = re.findall(r"^\s*(source\b.*|.*(?:/opt/|/usr/|build/).*)$", sdc, re.M)
        if outside:
            problems.append(f"{LEVEL}_{mode}.sdc refers to a file outside the hand-off set: "
                            f"{outside[0].strip()[:80]}")

        # scan_mode is static in both modes, and scan_en held as sign-off holds it
        held = dict((port, value) for value, port in
                    re.findall(r"^set_case_analysis (\d) \[get_ports \{(scan_mode|scan_en)\}\]$", sdc, re.M))
        wanted = {"func": {"scan_mode": "0", "scan_en": "0"}, "shift": {"scan_mode": "1", "scan_en": "1"}}[mode]
        if held != wanted:
            problems.append(f"{LEVEL}_{mode}.sdc holds {held} by case analysis, expected {wanted}")
    print("views: both modes' SDC create their clocks, hold scan_mode and scan_en by case analysis and source nothing")

    # The models' SDC copies drive the data inputs alone, and the shift copy drops the case analysis on scan_en alone
    for mode in MODES:
        for corner in CORNERS:
            copy = read(os.path.join(views, "checks", f"model_{mode}_{corner}.sdc"))
            drivers = re.findall(r"^\s*set_driving_cell\b.*$", copy, re.M)
            if len(drivers) != 1 or not drivers[0].rstrip().endswith("$model_data_inputs") \
                    or "ni $model_clock_ports" not in copy:
                problems.append(f"the {mode} model at {corner} was written from an SDC that drives a clock port")
            enable = re.search(r"^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]", copy, re.M)
            if (mode == "shift") == bool(enable):
                problems.append(f"the {mode} model at {corner} was written with scan_en "
                                f"{'held' if enable else 'free'}")
    print("views: every model was written from its mode's SDC with the driving cell on the data inputs alone, "
          "the shift models with scan_en free")

    texts = {}
    for mode in MODES:
        corners = {}
        for corner in CORNERS:
            for side in SIDES:
                name = f"{PREFIX[mode]}_{corner}_{side}.lib"
                text = texts[name] = read(os.path.join(views, name))
                if not re.search(r"\bcell\s*\(\s*\"?rsc\"?\s*\)", text):
                    fail(f"{name} has no cell rsc")
                library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
                if not library or library.group(1) != name[:-len(".lib")]:
                    problems.append(f"{name}: the library is named {library.group(1) if library else 'nothing'}, "
                                    f"not after its file")
                if side == "max":
                    corners[corner] = output_delays(text, f"{mode} {corner}")
                static = lib_pins(text).get("scan_mode")
                if static is None or static["arcs"]:
                    problems.append(f"{name}: scan_mode is {'missing' if static is None else 'timed'}, "
                                    f"it must be a pin without arcs")
                header = text[:text.find("*/")]
                if mode == "shift" and "scan_mode is a static pin" not in header:
                    problems.append(f"{name}: the header does not state that scan_mode is a static pin")
        common = set(corners["slow"]) & set(corners["typical"]) & set(corners["fast"])
        if not common:
            fail(f"the three {mode} Liberty views share no output pin with clocked arcs")
        order_broken = [pin for pin in sorted(common)
                        if not corners["slow"][pin] > corners["typical"][pin] > corners["fast"][pin]]
        if order_broken:
            pin = order_broken[0]
            problems.append(f"{mode}: {len(order_broken)} of {len(common)} outputs do not get faster from slow to "
                            f"fast, first {pin}: " + ", ".join(f"{c} {corners[c][pin]:.4g}" for c in CORNERS))
        mean = {c: sum(corners[c][p] for p in common) / len(common) for c in corners}
        print(f"views: {mode}: {len(common)} outputs, mean clocked rise delay slow {mean['slow']:.4g}, "
              f"typical {mean['typical']:.4g}, fast {mean['fast']:.4g}")
    check_headers(views)
    for mode in MODES:
        compare_port_timing(views, ports, mode)
    compare_port_limits(views, ports, texts)
    compare_lef_pins(lef)
    compare_lef_gds(views)
    compare_scan_chains(views)
    if problems:
        for problem in problems:
            print(f"views: FAIL {problem}")
        sys.exit(1)
    print("views: PASS")


main()
