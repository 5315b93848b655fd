#!/usr/bin/env python3
"""Nets of the routed layout that ECO 2 taps: eco2_nets.py LAYOUT.v LIBERTY_DIR OUT.tcl

The change reuses decode and handshake terms that the register block already
has, so the nets are found by what they compute, not by their generated
names. Every net of the routed netlist is simulated with the same random
values on the registers, macro outputs and ports (scan enable held at 0), and
a net takes a role when its values equal the role's function of those names.
The ECO's netlist is then proved equal to the patched RTL, so a net matched
here by values alone could not pass unnoticed.
"""

import gzip
import pathlib
import random
import re
import sys

LAYOUT, LIBERTY_DIR, OUT_TCL = sys.argv[1:4]

# Every role depends on at most about twelve names, so 65536 random patterns
# hold each of their combinations many times over.
WIDTH = 65536
MASK = (1 << WIDTH) - 1

ACK_REGISTER = r"u_registers\.reg_ack\$_[A-Z]+_[A-Z0-9]+_"
STATUS_BIT_REGISTER = r"u_registers\.reg_rdata\[2\]\$_[A-Z]+_[A-Z0-9]+_"
RESET_REGISTER = r"u_reg_reset\.sync_rst_n\$_[A-Z]+_[A-Z0-9]+_"
SYNC_REGISTERS = r"u_registers\.(u_engine_busy_sync|blocks_sync\[\d+\]\.u_sync)\.(first_stage|sync_out)\$_[A-Z]+_[A-Z0-9]+_"
STATUS_ADDRESS = 6


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_functions():
    functions = {}
    for path in sorted(pathlib.Path(LIBERTY_DIR).glob("asap7sc7p5t_*_TT_nldm_*")):
        if "SRAM" in path.name:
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
                match = re.match(r'function : "(.*)";', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    text = text.strip()
    if text in ("0", "1"):
        constant = MASK if text == "1" else 0
        return lambda v: constant
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)), key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    return eval(f"lambda v: ({expression}) & MASK")


INSTANCE_RE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION_RE = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)

functions = read_functions()
compiled = {cell: {pin: compile_function(text) for pin, text in pins.items()} for cell, pins in functions.items()}

text = pathlib.Path(LAYOUT).read_text()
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
    bits = [None] if high is None else range(min(int(high), int(low)), max(int(high), int(low)) + 1)
    for bit in bits:
        ports[name if bit is None else f"{name}[{bit}]"] = kind

# Drivers: combinational outputs are simulated, the rest are boundary names
driver = {}
for name, (master, pins) in insts.items():
    for pin, net in pins.items():
        names = set(re.findall(r"[A-Za-z_]\w*", functions.get(master, {}).get(pin, "")))
        if master in compiled and pin in compiled[master] and names <= set(pins):
            driver[net] = ("gate", name, pin)
        elif pin in ("QN", "Q", "GCLK", "H", "L") or (master.startswith("fake") and pin.startswith("rd_out")):
            driver[net] = ("boundary", name, pin)
for port, kind in ports.items():
    if kind == "input":
        driver[port] = ("boundary", "port", port)

random.seed(2)
values = {}


def boundary_value(key):
    if key == ("port", "scan_en"):
        return 0
    if key not in values:
        values[key] = random.getrandbits(WIDTH)
    return values[key]


def value(net, depth=0):
    if net in values:
        return values[net]
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return MASK
    source = driver.get(net)
    if source is None:
        raise SystemExit(f"eco2 nets: {net} has no driver")
    kind, inst, pin = source
    if kind == "boundary":
        result = boundary_value((inst, pin))
    else:
        if depth > 400:
            raise SystemExit(f"eco2 nets: a loop through {net}")
        master, pins = insts[inst]
        inputs = {p: value(n, depth + 1) for p, n in pins.items() if re.search(rf"\b{p}\b", functions[master][pin])}
        result = compiled[master][pin](inputs)
    values[net] = result
    return result


def only(pattern):
    found = [name for name in insts if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise SystemExit(f"eco2 nets: {len(found)} registers match {pattern}")
    return found[0]


def port(name):
    return value(name)


address = [port(f"reg_addr[{bit}]") for bit in range(5)]
write = port("reg_write")


def address_is(number):
    result = MASK
    for bit in range(5):
        result &= address[bit] if (number >> bit) & 1 else ~address[bit] & MASK
    return result


def address_in(numbers):
    result = 0
    for number in numbers:
        result |= address_is(number)
    return result


ack_register = only(ACK_REGISTER)
taken = value(insts[ack_register][1]["D"])
reset_register = only(RESET_REGISTER)
reset_low = value(insts[reset_register][1]["QN"])
status_read = taken & ~write & address_is(STATUS_ADDRESS) & MASK

roles = {
    "address_0_to_3": address_in(range(0, 4)),
    "address_not_0": ~address_is(0) & MASK,
    "address_4_to_7": address_in(range(4, 8)),
    "address_bit1_low": ~address[1] & MASK,
    "write_taken": taken & write,
    "no_status_read": ~status_read & MASK,
    "reset_high": ~reset_low & MASK,
    "reset_low": reset_low,
}

# Candidates are the register block's nets and the buffers that feed them
candidates = set()
for name, (master, pins) in insts.items():
    if name.startswith("u_registers.") or name.startswith("input"):
        candidates.update(pins.values())
found = {role: [] for role in roles}
for net in sorted(candidates):
    if net not in driver or net.startswith("clknet"):
        continue
    result = value(net)
    for role, target in roles.items():
        if result == target:
            found[role].append(net)

lines = ["# Written by flow/eco2_nets.py from the routed netlist; nets by role, each", "# list in netlist order"]
for role, nets in found.items():
    if not nets:
        raise SystemExit(f"eco2 nets: no net computes {role}")
    lines.append(f"dict set eco_nets {role} {{{' '.join('{' + n + '}' for n in nets)}}}")
    print(f"{role}: {' '.join(nets)}")

# Bit 2 of the read data: its register's D must come from an inverter, and
# read 0 in every STATUS read, so that the new term can take the inverter's
# place on a gate of the kind that has the inverter's input as one of its own
status_register = only(STATUS_BIT_REGISTER)
status_d = insts[status_register][1]["D"]
kind, inverter, _ = driver[status_d]
if kind != "gate" or not insts[inverter][0].startswith("INV"):
    raise SystemExit(f"eco2 nets: {status_register} D is not driven by an inverter")
if value(status_d) & status_read:
    raise SystemExit("eco2 nets: bit 2 of STATUS does not read 0 before the change")
lines.append(f"set eco_status_register {{{status_register}}}")
lines.append(f"set eco_status_inverter {{{inverter}}}")
lines.append(f"set eco_status_term {{{insts[inverter][1]['A']}}}")
print(f"status bit: {status_register} D from {inverter}, term {insts[inverter][1]['A']}")

# Synchroniser gates: the input on the register reset takes the data input's
# net instead, which must give what the gate gives with the reset released
count = 0
for name in sorted(insts):
    if not re.fullmatch(SYNC_REGISTERS, name):
        continue
    d_net = insts[name][1]["D"]
    kind, gate, output = driver[d_net]
    master, pins = insts[gate]
    inputs = [p for p in pins if p != output]
    reset_pins = [p for p in inputs if value(pins[p]) in (reset_low, ~reset_low & MASK)]
    if kind != "gate" or len(inputs) != 2 or len(reset_pins) != 1:
        raise SystemExit(f"eco2 nets: the D gate of {name} is not a two-input gate on the register reset")
    reset_pin = reset_pins[0]
    data_pin = [p for p in inputs if p != reset_pin][0]
    released = 0 if value(pins[reset_pin]) == reset_low else MASK
    inactive = {data_pin: value(pins[data_pin]), reset_pin: released}
    tied = {data_pin: value(pins[data_pin]), reset_pin: value(pins[data_pin])}
    function = compiled[master][output]
    if function(tied) != function(inactive):
        raise SystemExit(f"eco2 nets: {gate} with both inputs on the data does not give the released function")
    lines.append(f"lappend eco_sync_gates [list {{{gate}}} {reset_pin} {data_pin} {{{name}}}]")
    count += 1
if count != 34:
    raise SystemExit(f"eco2 nets: {count} synchroniser registers, not 34")
print(f"synchroniser gates: {count}")

pathlib.Path(OUT_TCL).write_text("\n".join(lines) + "\n")
