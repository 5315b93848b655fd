#!/usr/bin/env python3
# Spread of a clock's sinks around the cell that drives their branch (python3 gated_spread.py LAYOUT.def [CLOCK] [GATE])
import statistics
import sys
sys.path.insert(0, __import__("os").path.dirname(__file__))
from clock_tree_def import read_def, trace

path = sys.argv[1]
clock = sys.argv[2] if len(sys.argv) > 2 else "clk_dac"
gate = sys.argv[3] if len(sys.argv) > 3 else "u_dac_link.u_data_gate.u_icg"
components, pins, nets = read_def(path)
_, buffers, sinks, _, parents = trace(clock, components, pins, nets)


def under(inst):
    while inst is not None:
        if inst == gate:
            return True
        inst = parents.get(inst)
    return False


gx, gy = [v / 1000 for v in components[gate][1]]
port = [v / 1000 for v in pins[clock]]
for label, chosen in (("behind the gate", [s for s in sinks if under(s[5])]),
                      ("free", [s for s in sinks if not under(s[5])])):
    distances = [abs(s[3][0] / 1000 - gx) + abs(s[3][1] / 1000 - gy) for s in chosen]
    xs = [s[3][0] / 1000 for s in chosen]
    ys = [s[3][1] / 1000 for s in chosen]
    print(f"{label}: {len(chosen)} sinks, box x {min(xs):.1f}-{max(xs):.1f} y {min(ys):.1f}-{max(ys):.1f}, "
          f"distance from the gate at ({gx:.1f}, {gy:.1f}): median {statistics.median(distances):.1f}, "
          f"90% {sorted(distances)[int(0.9 * len(distances))]:.1f}, largest {max(distances):.1f} um; "
          f"from the port ({port[0]:.1f}, {port[1]:.1f}): largest {max(abs(x - port[0]) + abs(y - port[1]) for x, y in zip(xs, ys)):.1f} um")
