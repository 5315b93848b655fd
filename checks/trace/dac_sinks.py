#!/usr/bin/env python3
# clk_dac sinks of two layouts side by side, by module, and how far they moved (python3 dac_sinks.py A.def B.def [CLOCK])
import sys
from collections import defaultdict
sys.path.insert(0, __import__("os").path.dirname(__file__))
from clock_tree_def import read_def, trace


def sinks_of(path, clock):
    components, pins, nets = read_def(path)
    _, buffers, sinks, _, _ = trace(clock, components, pins, nets)
    return {s[0]: (s[3][0] / 1000, s[3][1] / 1000, s[5]) for s in sinks}


def group(name):
    parts = name.split(".")
    head = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
    return head.split("[")[0].split("\\")[0]


clock = sys.argv[3] if len(sys.argv) > 3 else "clk_dac"
first = sinks_of(sys.argv[1], clock)
second = sinks_of(sys.argv[2], clock)
groups = defaultdict(lambda: [[], []])
for index, table in enumerate((first, second)):
    for name, (x, y, _) in table.items():
        groups[group(name)][index].append((x, y))
print(f"{clock} sinks: {len(first)} and {len(second)}, {len(set(first) & set(second))} names in both")
print(f"{'module':40s} {'count':>9s}  {'x range A':>15s} {'y range A':>15s}  {'x range B':>15s} {'y range B':>15s}")
for name, (a, b) in sorted(groups.items()):
    def span(points, axis):
        if not points:
            return "-"
        values = [p[axis] for p in points]
        return f"{min(values):.0f}-{max(values):.0f}"
    print(f"{name:40s} {len(a):4d}/{len(b):<4d}  {span(a,0):>15s} {span(a,1):>15s}  {span(b,0):>15s} {span(b,1):>15s}")
moves = sorted((abs(first[n][0] - second[n][0]) + abs(first[n][1] - second[n][1]), n) for n in set(first) & set(second))
print(f"moved between the layouts: median {moves[len(moves)//2][0]:.1f} um, largest {moves[-1][0]:.1f} um ({moves[-1][1]})")
