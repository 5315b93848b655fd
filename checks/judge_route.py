#!/usr/bin/env python3
"""Routed layout of the flow against router DRC, antennas, slack and design rules.

A miss passes only where the pending list (tb/pending) names it: slack under the sign-off
command's slack keys, design rules under its electrical keys, router DRC
and antennas under the keys router-drc and router-antenna.
"""
import argparse
import json
import sys
from pathlib import Path

LOGS = Path("build/flow/logs/asap7/cerredo_cfr/base")

# metric, file, the most it may be, pending key that excuses a miss. With
# --eco-logs the ECO's routing joins them, and the final report is the ECO's.
ECO_CHECKS = [
    ("eco2__route_drc_errors", "eco2.json", 0, "router-drc"),
    ("eco2__antenna_violating_nets", "eco2.json", 0, "router-antenna"),
]
CHECKS = [
    ("detailedroute__route__drc_errors", "5_2_route.json", 0, "router-drc"),
    ("detailedroute__antenna__violating__nets", "5_2_route.json", 0, "router-antenna"),
    ("clock_eco__route__drc_errors", "5_4_clock_eco.json", 0, "router-drc"),
    ("clock_eco__antenna__violating__nets", "5_4_clock_eco.json", 0, "router-antenna"),
    ("port_hold__route__drc_errors", "5_5_port_hold.json", 0, "router-drc"),
    ("port_hold__antenna__violating__nets", "5_5_port_hold.json", 0, "router-antenna"),
    ("finish__timing__drv__max_slew", "6_report.json", 0, "cerredo_cfr:electrical:slew"),
    ("finish__timing__drv__max_cap", "6_report.json", 0, "cerredo_cfr:electrical:cap"),
    ("finish__timing__drv__max_fanout", "6_report.json", 0, "cerredo_cfr:electrical:fanout"),
]
# metric, file, the least it may be (ps), pending key
SLACKS = [
    ("finish__timing__setup__ws", "6_report.json", 0.0, "cerredo_cfr:slack:setup"),
    ("finish__timing__hold__ws", "6_report.json", 0.0, "cerredo_cfr:slack:hold"),
]


def pending_keys(path):
    keys = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, prefix):
    return any(key.startswith(prefix) for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=Path, default=LOGS)
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    parser.add_argument("--eco-logs", type=Path, help="logs of an ECO stage on the routed layout")
    args = parser.parse_args()
    checks = CHECKS + (ECO_CHECKS if args.eco_logs else [])

    failures = 0
    try:
        keys = pending_keys(args.pending)
        metrics = {}
        for name in {"5_2_route.json", "5_4_clock_eco.json", "5_5_port_hold.json", "6_report.json"}:
            metrics[name] = json.loads((args.logs / name).read_text())
        if args.eco_logs:
            for name in {"eco2.json", "6_report.json"}:
                metrics[name] = json.loads((args.eco_logs / name).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read the flow's results: {error}")
        print("route judgement: not run")
        return 1

    def verdict(ok, excused, text):
        nonlocal failures
        if ok:
            print(f"pass  {text}")
        elif excused:
            print(f"pass  {text} (listed in {args.pending})")
        else:
            print(f"FAIL  {text}")
            failures += 1

    for metric, name, most, key in checks:
        value = metrics[name].get(metric)
        if not isinstance(value, (int, float)):
            verdict(False, False, f"{metric} is missing from {name}")
            continue
        verdict(value <= most, listed(keys, key), f"{metric} {value:g} (at most {most})")

    for metric, name, least, key in SLACKS:
        value = metrics[name].get(metric)
        if not isinstance(value, (int, float)):
            verdict(False, False, f"{metric} is missing from {name}")
            continue
        verdict(value >= least, listed(keys, key), f"{metric} {value:.2f} ps (at least {least:g})")

    print(f"route judgement: {'all passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
