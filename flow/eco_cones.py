#!/usr/bin/env python3
"""Cones of an ECO: eco_cones.py LAYOUT.v NEW.v LIBERTY_DIR LAYOUT_NETS OUT.tcl OUT.json

Compares the routed layout's netlist with the patched synthesis and writes
the edits that bring the changed registers' fan-in cones into the routed
database. A register is changed when it is new, or when the function of its
data or enable input, taken over its boundary (registers by name, ports,
memory outputs), differs between the two netlists. Synthesis and the flow's
repairs restructure much of the unchanged logic, so functions are compared,
by simulating both netlists with the same random values on every boundary
name and scan enable held at 0.

A cone stops early at a net of the layout that already carries the same
function: a net of the layout's netlist with equal simulated values, under
the name and driver that the database has (LAYOUT_NETS lists them). The
layout's own netlist is taken, not the release's synthesis, because the
flow's repairs may leave a net's name on a changed function.
Random values miss differences that only rare patterns show (a compare of two
equal magnitudes, say), so each reuse is then proved by a combinational
equivalence check of the two cones over their boundary, and a net that is
not proved is brought in as logic.
"""

import gzip
import itertools
import json
import os
import pathlib
import random
import re
import subprocess
import sys
import tempfile

OLD_NETLIST, NEW_NETLIST, LIBERTY_DIR, LAYOUT_NETS, OUT_TCL, OUT_JSON = sys.argv[1:7]
SCAN_ENABLE = "port:scan_en"

# Random vectors: a change that shows in one input pattern of 2^13 is missed
# with a chance of e^-1 per 8192 patterns, so 65536 are simulated.
WIDTH = 65536
MASK = (1 << WIDTH) - 1
PREFIX = "eco1_"

PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# Cell functions from the Liberty files
def read_functions():
    functions = {}
    outputs = {}
    for path in sorted(pathlib.Path(LIBERTY_DIR).glob("asap7sc7p5t_*_TT_nldm_*")):
        if "SRAM" in path.name or "FAKE" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell \((\S+)\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin \((\S+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if line.startswith("direction : output") and cell:
                    outputs.setdefault(cell, set()).add(pin)
                match = re.match(r'function : "(.*)";', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, outputs


def compile_function(text):
    if text.strip() in ("0", "1"):
        constant = MASK if text.strip() == "1" else 0
        return lambda v: constant
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    body = expression
    for name in names:
        body = re.sub(rf"\b{name}\b", f"v['{name}']", body)
    return eval(f"lambda v: ({body}) & MASK")


INSTANCE_RE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION_RE = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")


def parse(path):
    """Cells and ports of a flat netlist, as synthesis or the layout writes it"""
    text = pathlib.Path(path).read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    insts = {}
    for master, name, connections in INSTANCE_RE.findall(body):
        if master in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        insts[clean(name)] = (master, {pin: clean(net) for pin, net in CONNECTION_RE.findall(connections)})
    ports = {}
    for match in PORT_RE.finditer(body):
        kind, high, low, name = match.groups()
        name = clean(name)
        if high is None:
            ports[name] = kind
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind
    return insts, ports


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def is_macro(master):
    return master.startswith("fake")


class Netlist:
    def __init__(self, path, outputs):
        self.insts, self.ports = parse(path)
        self.driver = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) or (is_macro(master) and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("PORT", port)

    def boundary(self, net):
        """The boundary name of a net, or None if a gate drives it."""
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        inst, pin = driver
        if inst == "PORT":
            return f"port:{pin}"
        master = self.insts[inst][0]
        if is_register(master) or is_macro(master):
            return f"pin:{inst}/{pin}"
        return None

    def simulate(self, functions, values):
        result = {}

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in result:
                    stack.pop()
                    continue
                name = self.boundary(top)
                if name is not None:
                    if name not in values:
                        values[name] = random.getrandbits(WIDTH)
                    result[top] = values[name]
                    stack.pop()
                    continue
                inst, pin = self.driver[top]
                master, pins = self.insts[inst]
                waiting = [n for p, n in pins.items() if p not in functions[master] and n not in result]
                if waiting:
                    stack.extend(waiting)
                    continue
                inputs = {p: result[n] for p, n in pins.items() if p not in functions[master]}
                for out_pin, out_net in pins.items():
                    if out_pin in functions[master]:
                        result[out_net] = compiled(master, out_pin)(inputs)
                stack.pop()
            return result[net]

        return value


compiled_cache = {}
FUNCTIONS, OUTPUTS = read_functions()


def compiled(master, pin):
    key = (master, pin)
    if key not in compiled_cache:
        compiled_cache[key] = compile_function(FUNCTIONS[master][pin])
    return compiled_cache[key]


random.seed(1)
old = Netlist(OLD_NETLIST, OUTPUTS)
new = Netlist(NEW_NETLIST, OUTPUTS)
values = {SCAN_ENABLE: 0}
old_value = old.simulate(FUNCTIONS, values)
new_value = new.simulate(FUNCTIONS, values)

# Data and enable pins of registers and clock gates; clock pins by their source
CHECKED_PINS = {"D", "ENA"}


def clock_source(netlist, net):
    """The port or clock gate that a clock pin's net comes from, through the tree's buffers"""
    for _ in range(64):
        name = netlist.boundary(net)
        if name is not None:
            return name
        inst, _ = netlist.driver[net]
        master, pins = netlist.insts[inst]
        if not re.match(r"(BUF|HB)", master):
            return f"gate:{inst}"
        net = pins["A"]
    return f"gate:{net}"


changed = {}
added = []
for name, (master, pins) in new.insts.items():
    if not is_register(master):
        continue
    if name not in old.insts:
        added.append(name)
        continue
    old_pins = old.insts[name][1]
    differing = []
    for pin, net in pins.items():
        if pin in CHECKED_PINS and new_value(net) != old_value(old_pins[pin]):
            differing.append(pin)
        if pin in ("CLK",) and clock_source(new, net) != clock_source(old, old_pins[pin]):
            differing.append(pin)
    if differing:
        changed[name] = differing
removed = [name for name, (master, _) in old.insts.items() if is_register(master) and name not in new.insts]

# Nets of the layout that can be reused: driven by a gate of the release's
# netlist under the same names, and not nearly constant, since a rare
# difference could hide behind a value that is almost always 0 or 1
layout_drivers = {}
with open(LAYOUT_NETS) as handle:
    for line in handle:
        net, inst, pin = line.split()
        layout_drivers[net.replace("\\", "")] = (net, inst.replace("\\", ""), pin)
reusable = {}
for net, (inst, pin) in old.driver.items():
    if inst == "PORT" or old.boundary(net) is not None:
        continue
    entry = layout_drivers.get(net)
    if entry is None or entry[1:] != (inst, pin):
        continue
    value = old_value(net)
    ones = value.bit_count()
    if WIDTH // 100 < ones < WIDTH - WIDTH // 100:
        reusable.setdefault(hash(value), []).append((value, entry[0], net))


def reused(net):
    value = new_value(net)
    for candidate, layout_net, old_net in reusable.get(hash(value), []):
        if candidate == value:
            return layout_net, old_net
    return None


# Proof of a reuse: both cones as BLIF over the same boundary names, and a
# combinational equivalence check of the two
def truth_rows(master, pin, inputs):
    text = FUNCTIONS[master][pin].strip()
    if text in ("0", "1"):
        return ["-" * len(inputs) + " 1"] if text == "1" else []
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    function = eval(f"lambda v: ({expression}) & 1")
    rows = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        if function(dict(zip(inputs, bits))):
            rows.append("".join(map(str, bits)) + " 1")
    return rows


def cone_blif(netlist, net, boundary_ids, inputs):
    names = {}

    lines = []

    def name(n):
        label = netlist.boundary(n)
        if label == SCAN_ENABLE:
            if "scan_zero" not in names.values():
                names[None] = "scan_zero"
                lines.append(".names scan_zero")
            return "scan_zero"
        if label is not None:
            return boundary_ids.setdefault(label, f"b{len(boundary_ids)}")
        return names.setdefault(n, f"n{len(names)}")

    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if netlist.boundary(top) is not None:
            if netlist.boundary(top) != SCAN_ENABLE:
                inputs.add(name(top))
            else:
                name(top)
            continue
        inst, _ = netlist.driver[top]
        if inst in seen:
            continue
        seen.add(inst)
        master, pins = netlist.insts[inst]
        in_pins = sorted(p for p in pins if p not in FUNCTIONS[master])
        for out_pin in sorted(p for p in pins if p in FUNCTIONS[master]):
            lines.append(".names " + " ".join([name(pins[p]) for p in in_pins] + [name(pins[out_pin])]))
            lines.extend(truth_rows(master, out_pin, in_pins))
        stack.extend(pins[p] for p in in_pins)
    lines.append(f".names {name(net)} out")
    lines.append("1 1")
    return lines


def unproved(pairs):
    """New nets of the (new net, old net) pairs whose cones are not proved equal."""
    if not pairs:
        return set()
    failing = set()
    with tempfile.TemporaryDirectory() as folder:
        commands = []
        for index, (new_net, old_net) in enumerate(pairs):
            boundary_ids = {}
            inputs = set()
            bodies = [cone_blif(new, new_net, boundary_ids, inputs),
                      cone_blif(old, old_net, boundary_ids, inputs)]
            files = []
            for side, body in zip("ab", bodies):
                path = os.path.join(folder, f"{index}{side}.blif")
                with open(path, "w") as handle:
                    handle.write(".model cone\n.inputs " + " ".join(sorted(inputs)) + "\n.outputs out\n")
                    handle.write("\n".join(body) + "\n.end\n")
                files.append(path)
            commands.append(f"cec {files[0]} {files[1]}")
        result = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], capture_output=True, text=True)
        verdicts = re.findall(r"Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", result.stdout)
        if len(verdicts) != len(pairs):
            sys.exit(f"eco_cones: the equivalence check gave {len(verdicts)} verdicts for {len(pairs)} cones")
        for (new_net, _), verdict in zip(pairs, verdicts):
            if verdict != "equivalent":
                failing.add(new_net)
    return failing


# Cones to bring in: from every changed pin back to the boundary
new_gates = {}
net_refs = {}
reuse = {}


def reference(net):
    """How the ECO finds a net of the patched netlist in the database."""
    if net in net_refs:
        return net_refs[net]
    name = new.boundary(net)
    if name is not None and name.startswith("pin:"):
        inst = name[4:].split("/")[0]
        if inst in added:
            name = None
    if name is None and net in reuse:
        ref = f"net:{reuse[net][0]}"
    elif name is None or name.startswith("undriven"):
        ref = f"new:{PREFIX}{len(net_refs)}"
    else:
        ref = name
    net_refs[net] = ref
    return ref


def collect(net):
    stack = [net]
    while stack:
        top = stack.pop()
        if new.boundary(top) is not None or top in reuse:
            continue
        match = reused(top) if top not in refused else None
        if match is not None:
            reuse[top] = match
            continue
        inst, _ = new.driver[top]
        if inst in new_gates:
            continue
        new_gates[inst] = True
        stack.extend(n for p, n in new.insts[inst][1].items() if p not in FUNCTIONS[new.insts[inst][0]])


ends = []
for name, pins in changed.items():
    for pin in pins:
        if pin != "CLK":
            ends.append((name, pin, new.insts[name][1][pin]))
for name in added:
    master, pins = new.insts[name]
    for pin, net in pins.items():
        if pin not in OUTPUTS.get(master, ()) and pin != "CLK":
            ends.append((name, pin, net))
# Nets whose reuse is not proved are brought in as logic, and the cones are
# collected again until every reuse is proved
refused = set()
while True:
    new_gates.clear()
    reuse.clear()
    for _, _, net in ends:
        collect(net)
    failing = unproved([(net, old_net) for net, (_, old_net) in reuse.items()])
    print(f"cones: {len(new_gates)} gates, {len(reuse)} layout nets reused, {len(failing)} reuses not proved")
    if not failing:
        break
    refused |= failing

# Edits for the database
lines = [f"# Generated by flow/eco_cones.py from {OLD_NETLIST} and {NEW_NETLIST}; do not edit"]
gate_names = {}
for index, inst in enumerate(sorted(new_gates)):
    gate_names[inst] = f"{PREFIX}g{index}"
for inst in sorted(new_gates):
    master, pins = new.insts[inst]
    connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
    lines.append(f"eco_gate {gate_names[inst]} {master} {{{connections}}}")
for name in sorted(added):
    master, pins = new.insts[name]
    connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
    clock = pins.get("CLK")
    lines.append(f"eco_register {{{name}}} {master} {{{connections}}} {{{clock_source(new, clock)}}}")
for name in sorted(changed):
    master, pins = new.insts[name]
    connections = " ".join(f"{pin} {reference(pins[pin])}" for pin in changed[name] if pin != "CLK")
    lines.append(f"eco_rewire {{{name}}} {{{connections}}}")

# Existing flops on each clock source of a new register, to find its leaf net.
# Clock gates are left out: their clock pins sit higher in the tree.
siblings = {}
for name, (master, pins) in new.insts.items():
    if master.startswith(("DFF", "SDF")) and name not in added and "CLK" in pins:
        siblings.setdefault(clock_source(new, pins["CLK"]), []).append(name)
for source in sorted({clock_source(new, new.insts[name][1]["CLK"]) for name in added}):
    names = " ".join(f"{{{name}}}" for name in sorted(siblings.get(source, [])))
    lines.append(f"eco_clock_siblings {{{source}}} {{{names}}}")
pathlib.Path(OUT_TCL).write_text("\n".join(lines) + "\n")
summary = {
    "registers_added": sorted(added),
    "registers_changed": {name: pins for name, pins in sorted(changed.items())},
    "registers_removed": removed,
    "gates_added": len(new_gates),
    "nets_reused": len(reuse),
    "gates_by_master": {},
    "clock_sources": {name: clock_source(new, new.insts[name][1]["CLK"]) for name in sorted(added)},
}
for inst in new_gates:
    master = new.insts[inst][0]
    summary["gates_by_master"][master] = summary["gates_by_master"].get(master, 0) + 1
pathlib.Path(OUT_JSON).write_text(json.dumps(summary, indent=1) + "\n")
print(f"registers added {len(added)}, changed {len(changed)}, removed {len(removed)}; "
      f"gates added {len(new_gates)}, layout nets reused {len(reuse)}")
