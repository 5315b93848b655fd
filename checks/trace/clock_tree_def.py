#!/usr/bin/env python3
# Clock trees of a DEF by geometry: levels, buffers, routed wire, sinks (python3 clock_tree_def.py LAYOUT.def [CLOCK ...] [--list])
import re
import sys
from collections import Counter, defaultdict

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")


def read_def(path):
    components = {}
    pins = {}
    nets = {}
    section = None
    with open(path) as handle:
        text_net = None
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                current_pin = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                if section == "nets" and text_net is not None:
                    finish_net(nets, text_net)
                    text_net = None
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                name, master = fields[1], fields[2]
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", stripped)
                location = (int(place.group(1)), int(place.group(2))) if place else None
                components[name] = (master, location)
            elif section == "pins":
                if stripped.startswith("- "):
                    current_pin = stripped.split()[1]
                place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if place and current_pin:
                    pins[current_pin] = (int(place.group(1)), int(place.group(2)))
            elif section == "nets":
                if stripped.startswith("- "):
                    if text_net is not None:
                        finish_net(nets, text_net)
                    text_net = [stripped]
                elif text_net is not None:
                    text_net.append(stripped)
    return components, pins, nets


def finish_net(nets, lines):
    head = lines[0]
    name = head.split()[1]
    connections = []
    body = " ".join(lines)
    first_plus = body.find(" + ")
    connection_text = body if first_plus < 0 else body[:first_plus]
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connection_text):
        connections.append((inst, pin))
    ndr = re.search(r"NONDEFAULTRULE (\S+)", body)
    length = 0
    for element in re.split(r"\+ ROUTED | NEW ", body)[1:]:
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element.split(" RECT ")[0]):
            if x == "*" or y == "*":
                if not points:
                    continue
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += abs(x1 - x0) + abs(y1 - y0)
    nets[name] = (connections, length, ndr.group(1) if ndr else "")


def trace(clock, components, pins, nets):
    pin_nets = defaultdict(list)
    net_of = {}
    for net, (connections, _, _) in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    root_net = None
    for net, (connections, _, _) in nets.items():
        if ("PIN", clock) in connections:
            root_net = net
            break
    buffers = []
    sinks = []
    tree_nets = []
    frontier = [(root_net, 0, None)]
    parents = {}
    while frontier:
        net, level, driver = frontier.pop()
        tree_nets.append(net)
        for inst, pin in nets[net][0]:
            if inst == "PIN":
                continue
            master, location = components[inst]
            if REPEATER.match(master) and pin == "A":
                out = net_of.get((inst, "Y"))
                buffers.append((inst, master, location, level + 1, net))
                parents[inst] = driver
                if out:
                    frontier.append((out, level + 1, inst))
            elif GATE.match(master) and pin == "CLK":
                out = net_of.get((inst, "GCLK"))
                buffers.append((inst, master, location, level + 1, net))
                parents[inst] = driver
                if out:
                    frontier.append((out, level + 1, inst))
            elif REPEATER.match(master) or GATE.match(master):
                continue
            else:
                sinks.append((inst, pin, master, location, level, driver))
    return root_net, buffers, sinks, tree_nets, parents


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    listing = "--list" in sys.argv
    path = args[0]
    clocks = args[1:] or ["clk_core", "clk_dac", "clk_reg"]
    components, pins, nets = read_def(path)
    print(f"layout {path}")
    for clock in clocks:
        root_net, buffers, sinks, tree_nets, parents = trace(clock, components, pins, nets)
        wire = sum(nets[n][1] for n in tree_nets) / 1000.0
        ndr_wire = sum(nets[n][1] for n in tree_nets if nets[n][2]) / 1000.0
        levels = Counter(b[3] for b in buffers)
        masters = Counter(b[1].replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_SL", "_SL") for b in buffers)
        sink_levels = Counter(s[4] for s in sinks)
        xs = [s[3][0] / 1000 for s in sinks if s[3]]
        ys = [s[3][1] / 1000 for s in sinks if s[3]]
        drivers = Counter(s[5] for s in sinks)
        port = pins.get(clock)
        print(f"\n== {clock}")
        print(f"root port at ({port[0]/1000:.3f}, {port[1]/1000:.3f}) um, root net {root_net}")
        print(f"buffers and gates: {len(buffers)}, by level {dict(sorted(levels.items()))}")
        print(f"masters: {dict(sorted(masters.items()))}")
        print(f"sinks: {len(sinks)}, levels of their driver {dict(sorted(sink_levels.items()))}, drivers {len(drivers)}")
        print(f"sink box: x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um "
              f"({max(xs)-min(xs):.1f} x {max(ys)-min(ys):.1f}), centre ({sum(xs)/len(xs):.1f}, {sum(ys)/len(ys):.1f})")
        print(f"clock nets: {len(tree_nets)}, routed wire {wire:.1f} um, of it {ndr_wire:.1f} um under a non-default rule")
        fanouts = Counter(drivers.values())
        print(f"sinks per driver: {dict(sorted(fanouts.items()))}")
        if listing:
            for inst, master, location, level, net in sorted(buffers, key=lambda b: (b[3], b[0])):
                fan = len([1 for c in nets[net][0]])
                print(f"  L{level} {inst} {master} ({location[0]/1000:.2f}, {location[1]/1000:.2f}) "
                      f"from {parents[inst]} on {net} ({nets[net][1]/1000:.1f} um, {fan} pins, {nets[net][2] or 'default rule'})")


if __name__ == "__main__":
    main()
