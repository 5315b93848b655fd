#!/usr/bin/env python3
"""Hand-off views against the pin plan, the constraints and the routed block's own timing."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "cerredo_cfr"
TIMER = ROOT / "checks/views_check.tcl"
SCHEDULE = ROOT / "constraints/skew_schedule.tsv"

VIEWS = {
    "database": f"{DESIGN}.odb",
    "def": f"{DESIGN}.def",
    "gds": f"{DESIGN}.gds",
    "lef": f"{DESIGN}.lef",
    "liberty slow": f"{DESIGN}_slow.lib",
    "liberty fast": f"{DESIGN}_fast.lib",
    "netlist": f"{DESIGN}.v",
    "parasitics": f"{DESIGN}.spef",
    "sdc func": f"{DESIGN}_func.sdc",
    "sdc shift": f"{DESIGN}_shift.sdc",
    "skew schedule": "skew_schedule.rst",
}

# Port groups: name prefix, clock, edge and layer in the pin plan
GROUPS = [
    ("seq", "seq_", "clk_core", "west", "M4"),
    ("dac", "dac_", "clk_dac", "east", "M4"),
    ("reg", "reg_", "clk_reg", "south", "M5"),
]
OTHER_EDGE = ("south", "M5")
POWER_LAYER = "M9"
CLOCKS = ["clk_core", "clk_dac", "clk_reg"]

# Clock periods and port budgets of each mode (ps)
PERIODS = {
    "func": {"clk_core": 666, "clk_dac": 1000, "clk_reg": 10000},
    "shift": {"clk_core": 10000, "clk_dac": 10000, "clk_reg": 10000},
}
BUDGETS = {
    "func": {"seq": 435, "dac": 450, "reg": 5000},
    "shift": {"seq": 5000, "dac": 5000, "reg": 5000},
}

# Agreement of model and routed timing (ps)
# The two timers read the same parasitics and cell tables, and the Liberty
# values are rounded to 0.01 ps. The interpolation error of each lookup comes
# on top, estimated from the table's own curvature, and so does the one-sided
# allowance for gates that take a signal on two inputs (checks/views_check.tcl).
TIMER_TOLERANCE = 2.0
OUTPUT_LOAD = 10.0

failures = []
unchecked = []


def verdict(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)
    return ok


class ParseError(Exception):
    pass


def file_digest(path, digest):
    with open(path, "rb") as stream:
        while True:
            block = stream.read(1 << 22)
            if not block:
                break
            digest.update(block)


# ---------------------------------------------------------------------------
# Liberty

LIBERTY_TOKEN = re.compile(
    r"(?P<space>[ \t\r]+|\\\r?\n|\n)"
    r"|(?P<comment>/\*.*?\*/)"
    r"|(?P<string>\"[^\"\n]*\")"
    r"|(?P<word>[A-Za-z0-9_.+\-\[\]!']+)"
    r"|(?P<punct>[{}():;,])",
    re.S,
)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def liberty_tokens(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            rest = text[position:].split("\n", 1)[0]
            raise ParseError(f"line {line} not parsed: {rest.strip()[:80]}")
        kind = match.lastgroup
        value = match.group()
        if kind == "word":
            tokens.append(("word", value, line))
        elif kind == "string":
            tokens.append(("word", value[1:-1], line))
        elif kind == "punct":
            tokens.append((value, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def parse_liberty(path):
    text = Path(path).read_text()
    lines = text.splitlines()
    tokens = liberty_tokens(text)
    index = 0

    def take(*kinds):
        nonlocal index
        kind, value, line = tokens[index]
        if kind not in kinds:
            source = lines[line - 1].strip()[:80] if line <= len(lines) else "end of file"
            raise ParseError(f"line {line} not parsed: {source} ('{value}' where {' or '.join(kinds)} belongs)")
        index += 1
        return value, line

    def statements(group, closed):
        while True:
            kind, _, _ = tokens[index]
            if kind == "}" and closed:
                take("}")
                return
            if kind == "end" and not closed:
                return
            name, line = take("word")
            separator, _ = take(":", "(")
            if separator == ":":
                value, _ = take("word")
                take(";")
                group.simple.setdefault(name, []).append(value)
                continue
            args = []
            while tokens[index][0] != ")":
                value, _ = take("word")
                args.append(value)
                if tokens[index][0] == ",":
                    take(",")
            take(")")
            ending, _ = take("{", ";")
            if ending == ";":
                group.complex.setdefault(name, []).append(args)
            else:
                child = Group(name, args, line)
                statements(child, True)
                group.groups.append(child)

    top = Group("file", [], 1)
    statements(top, False)
    libraries = top.children("library")
    if len(libraries) != 1 or top.simple or top.complex or len(top.groups) != 1:
        raise ParseError("the file must hold exactly one library group")
    return libraries[0]


def numbers(text):
    try:
        return [float(item) for item in text.split(",") if item.strip() != ""]
    except ValueError as error:
        raise ParseError(f"not a list of numbers: {text[:60]}") from error


class Table:
    def __init__(self, group, templates):
        template = group.name()
        if template == "scalar":
            self.variables = []
            self.indices = []
        elif template in templates:
            self.variables = templates[template]["variables"]
            self.indices = list(templates[template]["indices"])
        else:
            raise ParseError(f"line {group.line}: unknown table template {template}")
        for axis in range(len(self.variables)):
            key = f"index_{axis + 1}"
            if key in group.complex:
                self.indices[axis] = numbers(group.complex[key][0][0])
        rows = group.complex.get("values")
        if not rows:
            raise ParseError(f"line {group.line}: {group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        shape = [len(index) for index in self.indices]
        if len(shape) == 0:
            ok = len(self.values) == 1 and len(self.values[0]) == 1
        elif len(shape) == 1:
            ok = len(self.values) == 1 and len(self.values[0]) == shape[0]
        else:
            ok = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        if not ok:
            raise ParseError(f"line {group.line}: {group.kind} values do not fit the template {template}")
        self.line = group.line

    def at(self, position):
        if not self.variables:
            return self.values[0][0], 0.0
        points = [position[variable] for variable in self.variables]
        if len(points) == 1:
            return interpolate_1d(self.indices[0], self.values[0], points[0])
        first, second = self.indices
        low, high, share = segment(first, points[0])
        value_low, bound_low = interpolate_1d(second, self.values[low], points[1])
        value_high, bound_high = interpolate_1d(second, self.values[high], points[1])
        column = [interpolate_1d(second, row, points[1])[0] for row in self.values]
        value = value_low + share * (value_high - value_low)
        bound = max(bound_low, bound_high) + curvature_bound(first, column, points[0])
        return value, bound


def segment(index, point):
    if point < index[0] - 1e-9 or point > index[-1] + 1e-9:
        raise ParseError(f"{point} lies outside the table index {index[0]} to {index[-1]}")
    for low in range(len(index) - 1):
        if point <= index[low + 1] + 1e-9:
            span = index[low + 1] - index[low]
            return low, low + 1, (point - index[low]) / span if span else 0.0
    return len(index) - 2, len(index) - 1, 1.0


# Linear interpolation misses a smooth curve by at most f''/2 (x - x0)(x1 - x).
# f'' is taken as twice the largest second divided difference next to the
# segment, which is exact for a parabola and bounds the rounding of the table.
def curvature_bound(index, values, point):
    low, high, share = segment(index, point)
    if share < 1e-9 or share > 1 - 1e-9 or len(index) < 3:
        return 0.0
    curvature = 0.0
    for first in (low - 1, low):
        if first < 0 or first + 2 >= len(index):
            continue
        a, b, c = index[first:first + 3]
        fa, fb, fc = values[first:first + 3]
        divided = ((fc - fb) / (c - b) - (fb - fa) / (b - a)) / (c - a)
        curvature = max(curvature, abs(divided))
    return curvature * (point - index[low]) * (index[high] - point)


def interpolate_1d(index, values, point):
    low, high, share = segment(index, point)
    value = values[low] + share * (values[high] - values[low])
    return value, curvature_bound(index, values, point)


class Model:
    """One corner's Liberty model of the block, reduced to its arcs."""

    def __init__(self, path):
        self.library = parse_liberty(path)
        library = self.library
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = []
            indices = []
            for axis in (1, 2, 3):
                if f"variable_{axis}" in template.simple:
                    variables.append(template.simple[f"variable_{axis}"][0])
                    indices.append(numbers(template.complex[f"index_{axis}"][0][0]))
            self.templates[template.name()] = {"variables": variables, "indices": indices}
        cells = library.children("cell")
        if len(cells) != 1 or cells[0].name() != DESIGN:
            raise ParseError(f"the library must hold the one cell {DESIGN}")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.pins[group.name()] = group
            elif group.kind == "bus":
                for pin in group.children("pin"):
                    self.pins[pin.name()] = pin
        self.power = {group.name(): group.simple.get("pg_type", [""])[0] for group in self.cell.children("pg_pin")}

    def unit(self, name):
        values = self.library.simple.get(name) or self.library.complex.get(name)
        return values[0] if values else None

    def arcs(self, pin, timing_type, clock=None):
        found = []
        for timing in self.pins[pin].children("timing"):
            if timing.simple.get("timing_type", [""])[0] != timing_type:
                continue
            if clock is not None and timing.simple.get("related_pin", [""])[0] != clock:
                continue
            found.append(timing)
        return found

    def tables(self, timing, kinds):
        return [Table(group, self.templates) for group in timing.groups if group.kind in kinds]

    def capacitance(self, pin):
        return float(self.pins[pin].simple.get("capacitance", ["0"])[0])


def model_value(model, pin, kind, clock, slew):
    """Model figure of a port at a clock slew, with its interpolation bound."""
    if kind in ("setup", "hold"):
        timings = model.arcs(pin, f"{kind}_rising", clock)
        position = {"related_pin_transition": slew, "constrained_pin_transition": slew}
        pick = max
        kinds = ("rise_constraint", "fall_constraint")
    else:
        timings = [timing for timing in model.arcs(pin, "rising_edge", clock)
                   if ("sdf_cond" in timing.simple) == (kind == "early")]
        load = OUTPUT_LOAD + model.capacitance(pin)
        position = {"input_net_transition": slew, "total_output_net_capacitance": load}
        pick = min if kind == "early" else max
        kinds = ("cell_rise", "cell_fall")
    results = [table.at(position) for timing in timings for table in model.tables(timing, kinds)]
    if not results:
        return None
    value = pick(result[0] for result in results)
    bound = max(result[1] for result in results)
    return value, bound


# ---------------------------------------------------------------------------
# LEF, DEF and netlist

LEF_STATEMENTS = {
    "top": [r"VERSION \S+ ;", r'BUSBITCHARS "\S+" ;', r'DIVIDERCHAR "\S+" ;', r"UNITS",
            r"MACRO (?P<macro>\S+)", r"END LIBRARY"],
    "units": [r"DATABASE MICRONS \d+ ;", r"END UNITS"],
    "macro": [r"FOREIGN \S+ \S+ \S+ ;", r"CLASS BLOCK ;", r"ORIGIN \S+ \S+ ;",
              r"SIZE (?P<width>[\d.]+) BY (?P<height>[\d.]+) ;", r"SYMMETRY[\w ]* ;",
              r"PIN (?P<pin>\S+)", r"OBS", r"END (?P<end>\S+)"],
    "pin": [r"DIRECTION (?P<direction>INPUT|OUTPUT|INOUT) ;", r"USE (?P<use>SIGNAL|POWER|GROUND|CLOCK) ;",
            r"SHAPE \w+ ;", r"PORT", r"END (?P<end>\S+)"],
    "port": [r"LAYER (?P<layer>\S+) ;", r"RECT +(?P<rect>[-\d.]+ +[-\d.]+ +[-\d.]+ +[-\d.]+) ;", r"END"],
    "obs": [r"LAYER \S+ ;", r"RECT +[-\d.]+ +[-\d.]+ +[-\d.]+ +[-\d.]+ ;", r"END"],
}
LEF_PATTERNS = {context: [re.compile(rf"^\s*{pattern}\s*$") for pattern in patterns]
                for context, patterns in LEF_STATEMENTS.items()}


def parse_lef(path):
    macros = {}
    context = "top"
    macro = pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = next((found for pattern in LEF_PATTERNS[context] if (found := pattern.match(line))), None)
        if not match:
            raise ParseError(f"line {number} not parsed: {line.strip()[:80]}")
        fields = match.groupdict()
        if context == "top":
            if line.strip() == "UNITS":
                context = "units"
            elif fields.get("macro"):
                macro = {"name": fields["macro"], "size": None, "pins": {}}
                macros[macro["name"]] = macro
                context = "macro"
        elif context == "units":
            if line.strip() == "END UNITS":
                context = "top"
        elif context == "macro":
            if fields.get("width"):
                macro["size"] = (float(fields["width"]), float(fields["height"]))
            elif fields.get("pin"):
                pin = {"name": fields["pin"], "direction": None, "use": None, "shapes": []}
                macro["pins"][pin["name"]] = pin
                context = "pin"
            elif line.strip() == "OBS":
                context = "obs"
            elif fields.get("end"):
                if fields["end"] != macro["name"]:
                    raise ParseError(f"line {number}: END {fields['end']} closes MACRO {macro['name']}")
                context = "top"
        elif context == "pin":
            if fields.get("direction"):
                pin["direction"] = fields["direction"]
            elif fields.get("use"):
                pin["use"] = fields["use"]
            elif line.strip() == "PORT":
                context = "port"
                layer = None
            elif fields.get("end"):
                if fields["end"] != pin["name"]:
                    raise ParseError(f"line {number}: END {fields['end']} closes PIN {pin['name']}")
                context = "macro"
        elif context == "port":
            if fields.get("layer"):
                layer = fields["layer"]
            elif fields.get("rect"):
                if layer is None:
                    raise ParseError(f"line {number}: RECT before any LAYER")
                pin["shapes"].append((layer, [float(value) for value in fields["rect"].split()]))
            else:
                context = "pin"
        elif context == "obs":
            if line.strip() == "END":
                context = "macro"
    if context != "top":
        raise ParseError(f"the file ends inside {context}")
    return macros


def def_header(path):
    units = die = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(corners) != 4:
                    raise ParseError(f"line {number} not parsed: {line.strip()}")
                die = [value / units for value in corners]
            elif line.startswith("COMPONENTS"):
                return die, int(line.split()[1])
            if number > 200000:
                break
    raise ParseError("no UNITS, DIEAREA or COMPONENTS in the header")


def netlist_ports(path):
    ports = {}
    names = None
    header = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if names is None:
                if header or line.startswith(f"module {DESIGN} "):
                    header += line
                    if ");" in line:
                        names = re.findall(r"[A-Za-z_]\w*", header.split("(", 1)[1])
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);\s*$", line)
            if not match:
                break
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if names is None:
        raise ParseError(f"no module {DESIGN} in the netlist")
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if declared != set(names):
        raise ParseError(f"ports {sorted(set(names) ^ declared)[:5]} are not both listed and declared")
    return ports


def group_of(port):
    for name, prefix, clock, edge, layer in GROUPS:
        if port.startswith(prefix):
            return name, clock, edge, layer
    return None, None, OTHER_EDGE[0], OTHER_EDGE[1]


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if abs(x1) < 1e-3:
        edges.append("west")
    if abs(x2 - width) < 1e-3:
        edges.append("east")
    if abs(y1) < 1e-3:
        edges.append("south")
    if abs(y2 - height) < 1e-3:
        edges.append("north")
    return edges[0] if len(edges) == 1 else ("inside" if not edges else "corner")


def check_lef(path, ports, die):
    macros = parse_lef(path)
    if not verdict(list(macros) == [DESIGN], f"lef: one macro {DESIGN} ({', '.join(macros) or 'none'})"):
        return
    macro = macros[DESIGN]
    width, height = macro["size"] or (0, 0)
    verdict(abs(width - (die[2] - die[0])) < 1e-3 and abs(height - (die[3] - die[1])) < 1e-3,
            f"lef: size {width} x {height} um is the routed die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    power = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    verdict(not missing and not extra,
            f"lef: {len(signal)} signal pins are the netlist's {len(ports)} ports"
            + (f" (missing {missing[:5]}, extra {extra[:5]})" if missing or extra else ""))
    placed = {}
    wrong = []
    for name in sorted(signal):
        pin = signal[name]
        _, _, edge, layer = group_of(name)
        shapes = pin["shapes"]
        sides = {edge_of(box, width, height) for _, box in shapes}
        layers = {shape_layer for shape_layer, _ in shapes}
        direction = {"input": "INPUT", "output": "OUTPUT"}.get(ports.get(name))
        if not shapes or sides != {edge} or layers != {layer} or (direction and pin["direction"] != direction):
            wrong.append(f"{name} lies on {'/'.join(sorted(sides)) or 'no edge'} "
                         f"in {'/'.join(sorted(layers)) or 'no layer'} ({pin['direction']}), "
                         f"the plan gives {edge} in {layer}")
        else:
            placed[edge] = placed.get(edge, 0) + 1
    for line in wrong[:10]:
        verdict(False, f"lef: {line}")
    verdict(not wrong, f"lef: every signal pin on its edge and layer (west {placed.get('west', 0)}, "
                       f"east {placed.get('east', 0)}, south {placed.get('south', 0)}; {len(wrong)} astray)")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = power.get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        verdict(pin is not None and pin["use"] == use and layers == {POWER_LAYER},
                f"lef: {name} is a {use.lower()} pin on {POWER_LAYER} only "
                f"({len(pin['shapes']) if pin else 0} straps on {'/'.join(sorted(layers)) or 'nothing'})")


# ---------------------------------------------------------------------------
# Constraints written for each mode

SDC_COMMAND = re.compile(
    r"^(current_design|create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|"
    r"set_output_delay|set_load|set_driving_cell|set_false_path|set_max_delay|set_case_analysis|"
    r"set_timing_derate|set_input_transition|set_max_transition|set_max_fanout|set_max_capacitance)\s")
PORT_DELAY = re.compile(
    r"^set_(input|output)_delay (?P<value>[-\d.]+) -clock \[get_clocks \{(?P<clock>\w+)\}\] "
    r"(?P<side>-min|-max)? ?(?:-add_delay )?(?P<reference>-reference_pin \[get_pins \{[^}]+\}\] )?"
    r"\[get_ports \{(?P<ports>[^}]+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\w+) -period ([\d.]+) \[get_ports \{(\w+)\}\]$")


def check_sdc(path, mode, ports):
    statements = []
    pending = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.startswith("#")):
            continue
        pending += line.rstrip("\\").strip() + " "
        if line.endswith("\\"):
            continue
        statement = pending.strip()
        pending = ""
        if not SDC_COMMAND.match(statement + " "):
            raise ParseError(f"line {number} not parsed: {statement[:80]}")
        statements.append(statement)
    if pending:
        raise ParseError("the file ends in a continued line")

    clocks = {}
    for statement in statements:
        match = CLOCK.match(statement)
        if match:
            clocks[match.group(1)] = float(match.group(2))
        elif statement.startswith("create_clock"):
            raise ParseError(f"clock not understood: {statement[:80]}")
    expected = PERIODS[mode]
    verdict(clocks == {name: float(period) for name, period in expected.items()},
            f"sdc {mode}: clocks {', '.join(f'{name} {period:g}' for name, period in sorted(clocks.items()))} ps")

    delays = {}
    unreferenced = 0
    for statement in statements:
        if not statement.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = PORT_DELAY.match(statement)
        if not match:
            raise ParseError(f"port delay not understood: {statement[:80]}")
        if not match.group("reference"):
            unreferenced += 1
        sides = [match.group("side")] if match.group("side") else ["-min", "-max"]
        for port in match.group("ports").split():
            for side in sides:
                delays.setdefault(port, set()).add((side, match.group("clock"), float(match.group("value"))))
    verdict(unreferenced == 0, f"sdc {mode}: every port delay counts from a register clock pin "
                               f"({unreferenced} without -reference_pin)")
    wrong = []
    counted = {}
    for port in sorted(ports):
        group, clock, _, _ = group_of(port)
        if group is None:
            continue
        budget = float(BUDGETS[mode][group])
        if delays.get(port) != {("-max", clock, budget), ("-min", clock, 0.0)}:
            wrong.append(f"{port}: {sorted(delays.get(port, []))}")
        counted[group] = counted.get(group, 0) + 1
    for line in wrong[:5]:
        verdict(False, f"sdc {mode}: {line}")
    verdict(not wrong and all(counted.get(group[0]) for group in GROUPS),
            f"sdc {mode}: budgets " + ", ".join(
                f"{name} {BUDGETS[mode][name]} ps on {counted.get(name, 0)} ports" for name, *_ in GROUPS)
            + f" ({len(wrong)} ports differ)")


# ---------------------------------------------------------------------------
# Skew schedule

def check_schedule(path):
    intended = {}
    columns = None
    for line in SCHEDULE.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        row = dict(zip(columns, fields))
        intended[row["group"].strip()] = float(row["offset"])
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            if not rows:
                raise ParseError(f"line {number} not parsed: {line.strip()[:80]}")
            rows[-1].append(line[7:].strip())
    if not rows or rows[0] != ["group", "pins", "intended", "achieved mean", "achieved min", "achieved max", "reason"]:
        raise ParseError("the table heading is not group, pins, intended, achieved mean, min, max, reason")
    found = {}
    for row in rows[1:]:
        if len(row) != 7:
            raise ParseError(f"row {row[0]} has {len(row)} cells")
        try:
            found[row[0]] = [float(value) for value in row[2:6]]
        except ValueError:
            found[row[0]] = None
        verdict(found[row[0]] is not None and row[6] != "",
                f"skew schedule: {row[0]}: intended {row[2]}, achieved {row[3]} ({row[4]} to {row[5]}) ps, reason given")
        if found[row[0]] is not None:
            verdict(found[row[0]][0] == intended.get(row[0]),
                    f"skew schedule: {row[0]} intends the offset of the committed schedule ({intended.get(row[0])} ps)")
    verdict(set(found) == set(intended), f"skew schedule: groups {sorted(found)} are those of the committed schedule")


# ---------------------------------------------------------------------------
# Routed timing, one openroad session a corner

def routed_timing(corner, libraries, views, arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    result = work / f"{corner}.tsv"
    key_file = work / f"{corner}.key"
    digest = hashlib.sha256()
    digest.update(TIMER.read_bytes())
    sdc = Path(arguments.sdc)
    for file in sorted(sdc.parent.glob("*.sdc")):
        digest.update(file.name.encode())
        digest.update(file.read_bytes())
    for file in (views / VIEWS["def"], views / VIEWS["parasitics"]):
        file_digest(file, digest)
    for library in libraries:
        status = os.stat(library)
        digest.update(f"{library} {status.st_size} {status.st_mtime_ns}".encode())
    digest.update(f"{arguments.slews} {group_patterns()}".encode())
    key = digest.hexdigest()
    if result.exists() and key_file.exists() and key_file.read_text().strip() == key:
        print(f"      {corner}: routed timing reused from {result} (same layout, constraints and libraries)")
        return result
    result.unlink(missing_ok=True)
    key_file.unlink(missing_ok=True)
    environment = dict(os.environ,
                       CHECK_DEF=str(views / VIEWS["def"]), CHECK_SPEF=str(views / VIEWS["parasitics"]),
                       CHECK_SDC=str(sdc), CHECK_LIBS=" ".join(libraries), CHECK_GROUPS=group_patterns(),
                       CHECK_SLEWS=arguments.slews, CHECK_OUT=str(result))
    command = shlex.split(arguments.openroad) + ["-no_splash", "-exit", "-threads", str(arguments.threads), str(TIMER)]
    start = time.time()
    with open(work / f"{corner}.log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            verdict(False, f"{corner}: routed timing ran past {arguments.timeout} s")
            return None
    print(f"      {corner}: routed timing in {time.time() - start:.0f} s, log {work / f'{corner}.log'}")
    if not verdict(status == 0 and result.exists(), f"{corner}: routed timing ran (exit {status})"):
        return None
    key_file.write_text(key + "\n")
    return result


def group_patterns():
    return " ".join(f"{prefix}* {clock}" for _, prefix, clock, _, _ in GROUPS)


def read_routed(path):
    ports = {}
    clocks = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "port" and len(fields) == 9:
                _, slew, name, kind, clock, value, other, joint, gates = fields
                ports[(float(slew), name, kind)] = None if value == "-" else \
                    (float(value), clock, other, float(joint), gates)
            elif fields[0] == "clock" and len(fields) == 9:
                _, slew, clock, kind, count = fields[:5]
                figures = None if int(count) == 0 else [float(value) for value in fields[5:]]
                clocks[(float(slew), clock, kind)] = (int(count), figures)
            elif fields[0] == "end" and len(fields) == 2:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ParseError(f"{path}: line {number} not parsed: {line[:80]}") from None
    if not ended:
        raise ParseError(f"{path} ends early")
    return ports, clocks


def compare(corner, model, ports, routed_ports, routed_clocks, slews, summary):
    for slew in slews:
        for group, prefix, clock, _, _ in GROUPS:
            members = sorted(port for port in ports if port.startswith(prefix))
            for kind in ("setup", "hold", "late", "early"):
                direction = "input" if kind in ("setup", "hold") else "output"
                chosen = [port for port in members if ports[port] == direction]
                if not chosen:
                    continue
                rows = []
                untimed = []
                problems = []
                for port in chosen:
                    routed = routed_ports.get((slew, port, kind), "absent")
                    if routed == "absent":
                        problems.append(f"{port} has no routed figure")
                        continue
                    try:
                        modelled = model_value(model, port, kind, clock, slew)
                    except ParseError as error:
                        problems.append(f"{port}: {error}")
                        continue
                    if routed is None and modelled is None:
                        untimed.append(port)
                        continue
                    if routed is None or modelled is None:
                        problems.append(f"{port}: {'no model arc' if modelled is None else 'no routed path'} "
                                        f"for {kind}")
                        continue
                    value, related, other, joint, gates = routed
                    if related != clock:
                        problems.append(f"{port}: the routed {kind} path is clocked by {related}, not {clock}")

                    # A larger setup, hold or late delay, or a smaller early
                    # delay, is pessimism in the model. Stages whose gate takes
                    # the path's signal on two inputs may add pessimism up to
                    # their own delay, never optimism.
                    difference = modelled[0] - value
                    pessimism = -difference if kind == "early" else difference
                    bound = TIMER_TOLERANCE + modelled[1]
                    ok = -bound <= pessimism <= bound + joint
                    rows.append((port, modelled[0], value, difference, bound, joint, ok, other, gates))
                title = f"{corner}, clock slew {slew:g} ps, {group} {kind}"
                for problem in problems[:5]:
                    verdict(False, f"{title}: {problem}")
                if not rows:
                    verdict(False, f"{title}: no port of the group is timed in both ({len(untimed)} untimed)")
                    continue
                misses = [row for row in rows if not row[6]]
                for port, modelled, value, difference, bound, joint, _, other, gates in misses[:5]:
                    verdict(False, f"{title}: {port} model {modelled:.1f} ps, routed {value:.1f} ps (path at {other}), "
                                   f"{difference:+.1f} ps against {bound:.1f}"
                                   + (f" and {joint:.1f} of pessimism at {gates}" if joint else ""))
                worst = min if kind == "early" else max
                model_worst = worst(row[1] for row in rows)
                routed_worst = worst(row[2] for row in rows)
                plain = [row for row in rows if not row[5]]
                joined = [row for row in rows if row[5]]
                largest = max(plain, key=lambda row: abs(row[3])) if plain else None
                text = f"{title}: {len(rows)} ports, model {model_worst:.1f} ps, routed {routed_worst:.1f} ps"
                if largest:
                    text += f", largest difference {largest[3]:+.1f} ps at {largest[0]} (allowed {largest[4]:.1f})"
                if joined:
                    widest = max(joined, key=lambda row: abs(row[3]))
                    text += (f", {len(joined)} through gates with a shared input, up to {widest[3]:+.1f} ps "
                             f"at {widest[0]} (allowed {widest[4] + widest[5]:.1f} one way)")
                if untimed:
                    text += f", {len(untimed)} without paths"
                verdict(not misses and not problems, text)
                summary.append((corner, slew, group, kind, len(rows), model_worst, routed_worst,
                                largest[3] if largest else 0.0, max(row[4] for row in rows),
                                max((row[3] for row in joined), key=abs) if joined else None,
                                len(joined), len(misses) + len(problems)))

        for clock in CLOCKS:
            registers = routed_clocks.get((slew, clock, "registers"))
            macros = routed_clocks.get((slew, clock, "macros"))
            if not registers or not registers[1]:
                verdict(False, f"{corner}, clock slew {slew:g} ps, {clock}: no routed register latency")
                continue
            earliest = registers[1][0]
            latest = registers[1][1]
            if macros and macros[1]:
                earliest = min(earliest, macros[1][0])
                latest = max(latest, macros[1][1])
            for kind, routed in (("min_clock_tree_path", earliest), ("max_clock_tree_path", latest)):
                timings = model.arcs(clock, kind)
                tables = [table for timing in timings for table in model.tables(timing, ("cell_rise",))]
                if not verdict(len(tables) == 1, f"{corner}, {clock}: one rising {kind} in the model"):
                    continue
                value, bound = tables[0].at({"input_net_transition": slew})
                tolerance = TIMER_TOLERANCE + bound
                verdict(abs(value - routed) <= tolerance,
                        f"{corner}, clock slew {slew:g} ps, {clock} {kind}: model {value:.1f} ps, routed {routed:.1f} ps "
                        f"({value - routed:+.1f}, allowed {tolerance:.1f})")


# ---------------------------------------------------------------------------
# Damaged copy for the check's own test

def damage(source, target):
    target.mkdir(parents=True, exist_ok=True)
    for name in VIEWS.values():
        link = target / name
        if link.is_symlink() or link.exists():
            link.unlink()
        if name not in (VIEWS["lef"], VIEWS["liberty slow"]):
            link.symlink_to((source / name).resolve())

    # A sequencer pin moved to the east edge
    lines = (source / VIEWS["lef"]).read_text().splitlines(keepends=True)
    width = None
    moved = None
    for number, line in enumerate(lines):
        size = re.match(r"^\s*SIZE ([\d.]+) BY", line)
        if size:
            width = float(size.group(1))
        pin = re.match(r"^\s*PIN (seq_\S+)", line)
        if pin and moved is None:
            moved = pin.group(1)
        rect = re.match(r"^(\s*RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
        if rect and moved and width:
            y1, y2 = rect.group(3), rect.group(5)
            lines[number] = f"{rect.group(1)}{width - 0.084:.3f} {y1} {width:.3f} {y2} ;\n"
            break
    (target / VIEWS["lef"]).write_text("".join(lines))
    print(f"{target / VIEWS['lef']}: {moved} moved to the east edge")

    # One setup value of a sequencer input 20 ps larger
    lines = (source / VIEWS["liberty slow"]).read_text().splitlines(keepends=True)
    state = "pin"
    changed = None
    candidates = []
    for number, line in enumerate(lines):
        if state == "pin" and re.match(r'^\s*pin\("seq_data', line):
            changed = line.split('"')[1]
            state = "setup"
        elif state == "setup" and "timing_type : setup_rising" in line:
            state = "tables"
        elif state == "tables" and re.match(r"^\s*values\(", line):
            candidates.append((float(line.split('"')[1].split(",")[0]), number))
            if len(candidates) == 2:
                break
    value, number = max(candidates)
    first = lines[number].split('"')[1].split(",")[0]
    lines[number] = lines[number].replace(f'"{first},', f'"{value + 20:.2f},', 1)
    (target / VIEWS["liberty slow"]).write_text("".join(lines))
    print(f"{target / VIEWS['liberty slow']}: {changed} setup at the first index {value:.2f} -> {value + 20:.2f} ps")


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--slow-libs", default="", help="libraries of the slow corner, space-separated")
    parser.add_argument("--fast-libs", default="", help="libraries of the fast corner, space-separated")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/cerredo_cfr_func.sdc"))
    parser.add_argument("--work", default=str(ROOT / "build/views-check"))
    parser.add_argument("--slews", default="0 80", help="clock and data slews at the ports (ps)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--router", default="", help="command that reads the routed database, with a Tcl script")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--damage", type=Path, metavar="COPY", help="write a damaged copy of the views and stop")
    arguments = parser.parse_args()
    views = arguments.views

    if arguments.damage:
        damage(views, arguments.damage)
        return 0

    # Files
    for title, name in VIEWS.items():
        path = views / name
        verdict(path.is_file() and path.stat().st_size > 0, f"{title}: {path} is there")
    present = {title for title, name in VIEWS.items() if (views / name).is_file() and (views / name).stat().st_size > 0}

    def attempt(title, action):
        try:
            return action()
        except (ParseError, OSError, KeyError, IndexError, ValueError) as error:
            verdict(False, f"{title}: {error}")
            return None

    ports = attempt("netlist", lambda: netlist_ports(views / VIEWS["netlist"])) if "netlist" in present else None
    header = attempt("def", lambda: def_header(views / VIEWS["def"])) if "def" in present else None
    if ports:
        counts = {group: sum(1 for port in ports if port.startswith(prefix)) for group, prefix, *_ in GROUPS}
        verdict(all(counts.values()), "netlist: ports " + ", ".join(f"{group}_* {count}" for group, count in counts.items())
                + f", {len(ports) - sum(counts.values())} others")

    def skip(title, needs):
        missing = [need for need in needs if need not in present]
        if missing:
            unchecked.append((title, f"{' and '.join(missing)} missing or unreadable"))
        return bool(missing)

    if ports is None:
        present.discard("netlist")
    if header is None:
        present.discard("def")

    # Abstract
    if not skip("lef", ["lef", "netlist", "def"]):
        attempt("lef", lambda: check_lef(views / VIEWS["lef"], ports, header[0]))

    # Constraints of both modes
    for mode in ("func", "shift"):
        if not skip(f"sdc {mode}", [f"sdc {mode}", "netlist"]):
            attempt(f"sdc {mode}", lambda: check_sdc(views / VIEWS[f"sdc {mode}"], mode, ports))

    # Skew schedule
    if not skip("skew schedule", ["skew schedule"]):
        attempt("skew schedule", lambda: check_schedule(views / VIEWS["skew schedule"]))

    # Layout
    if not skip("gds", ["gds", "def"]):
        attempt("gds", lambda: check_gds(views / VIEWS["gds"], header[0]))
    if not skip("database", ["database", "def"]):
        if arguments.router:
            attempt("database", lambda: check_database(views / VIEWS["database"], header, arguments))
        else:
            unchecked.append(("routed database", "no command that reads it was given (OpenROAD cannot read "
                                                 "the router's database schema)"))

    # Timing models against the routed block
    slews = [float(value) for value in arguments.slews.split()]
    summary = []
    latencies = {}
    for corner, libraries in (("slow", arguments.slow_libs.split()), ("fast", arguments.fast_libs.split())):
        title = f"liberty {corner}"
        if skip(title, [title, "netlist"]):
            continue
        model = attempt(title, lambda: Model(views / VIEWS[title]))
        if model is None:
            continue
        attempt(title, lambda: check_model(corner, model, ports, libraries))
        if not verdict(bool(libraries), f"{corner}: the corner's libraries are given"):
            continue
        if skip(f"{corner} model against the routed block", ["def", "parasitics"]):
            continue
        result = routed_timing(corner, libraries, views, arguments)
        if result is None:
            continue
        routed = attempt(f"{corner} routed timing", lambda: read_routed(result))
        if routed is None:
            continue
        attempt(title, lambda: compare(corner, model, ports, routed[0], routed[1], slews, summary))
        latencies[corner] = routed[1]

    report(summary, latencies, slews)
    unchecked.extend([
        ("reset and scan ports in the models", "the resets carry only exceptions (a bound from the port, no hold), "
                                               "and the scan ports matter in shift mode, which has no model"),
        ("falling-edge clock tree paths", "every register and macro of the block is clocked on the rising edge"),
        ("minimum period and pulse width in the models", "they follow from the internal paths, which sign-off "
                                                         "times in full at both corners"),
        ("path exceptions with -through or -to", "the timing models leave them out; the crossings are judged "
                                                 "from the block's own constraints"),
        ("the GDS beyond its top cell and outline", "DRC and LVS of the same layout are sign-off checks"),
        ("the netlist beyond its ports", "the routed timing reads the DEF of the same database, and the flow's "
                                         "copy of the netlist is proved equal to the RTL by make equiv"),
        ("the parasitics on their own", "they are checked only through the routed timing above, which reads them "
                                        "and would part from the models on another extraction"),
    ])
    print("unchecked:")
    for title, reason in unchecked:
        print(f"      {title}: {reason}")
    print("views check: " + (f"{len(failures)} failed" if failures else "all passed"))
    return 1 if failures else 0


def check_model(corner, model, ports, libraries):
    verdict(model.unit("time_unit") == "1ps" and model.unit("capacitive_load_unit") == ["1", "fF"],
            f"{corner}: units ps and fF ({model.unit('time_unit')}, {model.unit('capacitive_load_unit')})")
    verdict(model.library.name() == f"{DESIGN}_{corner}", f"{corner}: library {model.library.name()}")
    if libraries:
        reference = library_conditions(libraries[0])
        own = tuple(float(model.library.simple.get(name, ["nan"])[0]) for name in ("nom_voltage", "nom_temperature"))
        verdict(reference == own, f"{corner}: {own[0]} V, {own[1]} C, as {Path(libraries[0]).name} ({reference[0]} V, "
                                  f"{reference[1]} C)")
    missing = sorted(set(ports) - set(model.pins))
    extra = sorted(set(model.pins) - set(ports))
    verdict(not missing and not extra and set(model.power) == {"VDD", "VSS"},
            f"{corner}: model pins are the netlist's {len(ports)} ports and VDD, VSS"
            + (f" (missing {missing[:5]}, extra {extra[:5]})" if missing or extra else ""))
    for clock in CLOCKS:
        if clock in model.pins:
            verdict(model.pins[clock].simple.get("clock", [""])[0] == "true", f"{corner}: {clock} is a clock pin")
    for group, prefix, clock, _, _ in GROUPS:
        outputs = [port for port in ports if port.startswith(prefix) and ports[port] == "output"]
        lacking = []
        for port in outputs:
            if port not in model.pins:
                continue
            timings = model.arcs(port, "rising_edge", clock)
            early = sum(1 for timing in timings if "sdf_cond" in timing.simple)
            if early < 1 or len(timings) - early < 1:
                lacking.append(port)
        verdict(outputs and not lacking, f"{corner}: every {group} output has an early and a late arc from {clock}"
                + (f" ({len(lacking)} lack one, first {lacking[0]})" if lacking else ""))


def library_conditions(path):
    import gzip
    opener = gzip.open if str(path).endswith(".gz") else open
    found = {}
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream):
            match = re.match(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 5000:
                break
    return found.get("nom_voltage"), found.get("nom_temperature")


def check_gds(path, die):
    import klayout.db as db
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layout.read(str(path), options)
    tops = [cell.name for cell in layout.top_cells()]
    if not verdict(tops == [DESIGN], f"gds: one top cell {DESIGN} ({', '.join(tops)})"):
        return
    box = layout.top_cell().dbbox()
    verdict(box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3 and box.right <= die[2] + 1e-3
            and box.top <= die[3] + 1e-3,
            f"gds: the layout ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) "
            f"lies within the die")


def check_database(path, header, arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    result = work / "database.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_ODB=str(path), CHECK_OUT=str(result))
    with open(work / "database.log", "w") as log:
        status = subprocess.run(shlex.split(arguments.router) + [str(TIMER)], env=environment, stdout=log,
                                stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    if not verdict(status == 0 and result.exists(), f"database: read by the router (exit {status})"):
        return
    fields = result.read_text().split()
    if len(fields) != 6 or fields[0] != "database":
        raise ParseError(f"{result} not parsed")
    name, components = fields[1], int(fields[2])
    die = [float(fields[3]), float(fields[4])]
    die_def, components_def = header
    verdict(name == DESIGN and components == components_def
            and abs(die[0] - (die_def[2] - die_def[0])) < 1e-3 and abs(die[1] - (die_def[3] - die_def[1])) < 1e-3,
            f"database: block {name}, {components} instances, die {die[0]:.3f} x {die[1]:.3f} um, as the DEF "
            f"({components_def} components)")


def report(summary, latencies, slews):
    if summary:
        print("model against routed timing (ps; setup and hold at the inputs, late and early clock to output; "
              "model minus routed):")
        print(f"      {'corner':6} {'slew':>4} {'group':5} {'check':5} {'ports':>5} {'model':>7} {'routed':>7} "
              f"{'largest':>7} {'allowed':>7} {'shared':>6} {'largest':>7} {'misses':>6}")
        for corner, slew, group, kind, count, model, routed, largest, allowed, joined, shared, misses in summary:
            joined_text = f"{joined:+7.1f}" if joined is not None else f"{'-':>7}"
            print(f"      {corner:6} {slew:4g} {group:5} {kind:5} {count:5d} {model:7.1f} {routed:7.1f} "
                  f"{largest:+7.1f} {allowed:7.1f} {shared:6d} {joined_text} {misses:6d}")
    for slew in slews:
        if not latencies:
            break
        print(f"insertion delay from the clock port, rising edge, port slew {slew:g} ps, without derates (ps):")
        print(f"      {'corner':6} {'clock':9} {'registers':>9} {'earliest':>9} {'latest':>9} {'mean':>9} "
              f"{'macro pins':>10} {'earliest':>9} {'latest':>9}")
        for corner, clocks in latencies.items():
            for clock in CLOCKS:
                count, figures = clocks.get((slew, clock, "registers"), (0, None))
                macro_count, macro_figures = clocks.get((slew, clock, "macros"), (0, None))
                if not figures:
                    continue
                line = f"      {corner:6} {clock:9} {count:9d} {figures[0]:9.1f} {figures[1]:9.1f} {figures[2]:9.1f}"
                if macro_figures:
                    line += f" {macro_count:10d} {macro_figures[0]:9.1f} {macro_figures[1]:9.1f}"
                print(line)


if __name__ == "__main__":
    sys.exit(main())
