#!/usr/bin/env python3
"""Scan shift simulation through every chain of the routed netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/cerredo_cfr/base"
REPORTS = ROOT / "build/flow/reports/asap7/cerredo_cfr/base"
WORK = ROOT / "build/scan"
BENCH = ROOT / "tb/scan/scan_flush_tb.sv"
SIMULATE = ROOT / "tools/scan_sim.sh"
MACRO_MODELS = [ROOT / "tb/models/fakeram_256x64.sv", ROOT / "rtl/fakeregfile_64x64.sv"]
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# Cell classes
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
RESET_FLOP = re.compile(r"^DFFASRHQN")
SCAN_MUX = re.compile(r"^AOI?22x")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)")

# Netlist syntax
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


class CheckError(Exception):
    pass


def plain(name):
    return name.lstrip("\\")


class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.ports = {}
        for match in PORT.finditer(self.text):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell == "module":
                continue
            self.cells[name] = cell
            self.spans[name] = match.span(3)
            self.pins[name] = dict(PIN.findall(body))
            for pin, net in self.pins[name].items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def source(self, net, through_gates=False):
        """Input port behind a net, through buffers and inverters (and clock gates), and its inversion"""
        inverted = False
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net, inverted
            name = self.driver.get(net)
            if name is None:
                break
            cell = self.cells[name]
            if through_gates and cell.startswith("ICG"):
                net = self.pins[name]["CLK"]
            elif BUFFER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.pins[name]["A"]
            else:
                break
        return None, inverted


def mux_flop(netlist, mux):
    """Reset flop behind a scan multiplexer selected by scan_en, and the inversion on the way"""
    pins = netlist.pins[mux]
    if ("scan_en", False) not in (netlist.source(pins["A1"]), netlist.source(pins["A2"])):
        return None, False
    stack = [(pins["Y"], netlist.cells[mux].startswith("AOI"))]
    while stack:
        net, inverted = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if RESET_FLOP.match(cell) and pin == "D":
                return name, inverted
            if BUFFER.match(cell) and pin == "A":
                stack.append((netlist.pins[name]["Y"], inverted ^ bool(INVERTER.match(cell))))
    return None, False


def successors(netlist, net):
    """Scan elements and scan outputs that a net reaches through buffers and inverters"""
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            found.append((net, True, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if BUFFER.match(cell) and pin == "A":
                stack.append((netlist.pins[name]["Y"], inverted ^ bool(INVERTER.match(cell))))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append((name, False, inverted))
            elif SCAN_MUX.match(cell) and pin in ("A1", "A2") and \
                    netlist.source(netlist.pins[name]["A2" if pin == "A1" else "A1"]) == ("scan_en", False):
                # Repair may swap the multiplexer's A inputs, which are equal
                flop, flop_inverted = mux_flop(netlist, name)
                if flop:
                    found.append((flop, False, inverted ^ flop_inverted))
    return found


def trace_chains(netlist):
    """Every chain from its scan_in port: elements in shift order, the port it ends at, and its inversion"""
    chains = []
    count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    for chain in range(count):
        elements = []
        net = f"scan_in[{chain}]"
        inverted = False
        while True:
            found = successors(netlist, net)
            if len(found) != 1:
                where = plain(elements[-1]) if elements else net
                targets = ", ".join(plain(name) for name, _, _ in found) or "nothing"
                raise CheckError(f"chain {chain}: after {where} the scan path reaches {targets}")
            name, is_port, path_inverted = found[0]
            inverted ^= path_inverted
            if is_port:
                chains.append({"elements": elements, "output": name, "inverted": inverted})
                break
            if name in elements:
                raise CheckError(f"chain {chain}: the scan path comes back to {plain(name)}")
            elements.append(name)
            inverted = not inverted
            net = netlist.pins[name]["QN"]
    return chains


def read_report(path):
    rows = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split(None, 3)
        if len(fields) == 4:
            rows.append({"chain": int(fields[0]), "clock": fields[1], "length": int(fields[2]),
                         "last": fields[3].replace("\\", "")})
    return rows


def cross_check(netlist, chains, report):
    errors = []
    # Spare flops stand off the chains with their pins tied, until a metal
    # change gives one a clock and a place on a chain
    def idle_spare(name):
        return plain(name).startswith("spare_") and plain(netlist.pins[name].get("CLK", "")).startswith("spare_")

    flops = [name for name, cell in netlist.cells.items()
             if (SCAN_FLOP.match(cell) or RESET_FLOP.match(cell)) and not idle_spare(name)]
    others = sorted({cell for cell in netlist.cells.values()
                     if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell) and not RESET_FLOP.match(cell)})
    if others:
        errors.append(f"sequential cells outside scan: {', '.join(others)}")

    on_chains = [name for chain in chains for name in chain["elements"]]
    spares = [name for name in on_chains if idle_spare(name)]
    if spares:
        errors.append(f"spare flops without a clock on a chain: {', '.join(spares[:5])}")
    if len(set(on_chains)) != len(on_chains):
        errors.append("an element sits on more than one chain")
    if len(on_chains) != len(flops):
        errors.append(f"chains hold {len(on_chains)} elements, the netlist has {len(flops)} scan flops")

    if [row["chain"] for row in report] != list(range(len(chains))):
        errors.append(f"stitch report lists {len(report)} chains, the netlist has {len(chains)}")
    for row, chain in zip(report, chains):
        number = row["chain"]
        traced = chain["elements"]
        if chain["output"] != f"scan_out[{number}]":
            errors.append(f"chain {number}: ends at {chain['output']}")
        if row["length"] != len(traced):
            errors.append(f"chain {number}: {len(traced)} elements traced, {row['length']} in the stitch report")
        if not traced or plain(traced[-1]) != row["last"]:
            errors.append(f"chain {number}: last element differs from the stitch report")
        clocks = {str(netlist.source(netlist.pins[name]["CLK"], through_gates=True)[0]) for name in traced}
        if clocks != {row["clock"]}:
            errors.append(f"chain {number}: clocked by {', '.join(sorted(clocks))}, the stitch report says {row['clock']}")
    return errors, len(flops)


def break_chain(netlist, chain, path):
    """Copy of the netlist in which the middle element of a chain takes its scan input from two elements back"""
    elements = chain["elements"]
    middle = len(elements) // 2
    while not SCAN_FLOP.match(netlist.cells[elements[middle]]):
        middle += 1
    victim = elements[middle]
    source = netlist.pins[elements[middle - 2]]["QN"]
    start, end = netlist.spans[victim]
    body = re.sub(r"\.SI\(\s*(\\\S+|[^\s()]+)\s*\)", lambda _: f".SI({source} )", netlist.text[start:end])
    path.write_text(netlist.text[:start] + body + netlist.text[end:])
    return victim, elements[middle - 1]


def cell_library(folder):
    """Kit models renamed from the RVT to the LVT and SLVT flavours"""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in ("L", "SL"):
        for model in sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
            target = folder / f"{flavour}_{model.name}"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model.read_text()))
            files.append(target)
    if not files:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    return files


def simulate(netlist_path, expect_path, folder, timeout):
    file_list = folder / "files.f"
    sources = [BENCH, netlist_path.resolve(), *MACRO_MODELS, *cell_library(folder / "cells")]
    file_list.write_text("".join(f"{path}\n" for path in sources))
    command = [str(SIMULATE), str(file_list), "scan_flush_tb", f"+expect={expect_path.resolve()}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=max(timeout, 1))
    log = result.stdout + result.stderr
    (folder / "simulation.log").write_text(log)
    return result.returncode, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=Path, default=RESULTS / "6_final.v")
    parser.add_argument("--report", type=Path, default=REPORTS / "scan_chains.txt",
                        help="chain report of the stitch step")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="simulate a copy of the netlist in which one element of CHAIN is skipped")
    parser.add_argument("--work", type=Path, help="folder for the run, under build/scan by default")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for the whole check")
    args = parser.parse_args()

    started = time.time()
    for path in (args.netlist, args.report, BENCH, SIMULATE, *MACRO_MODELS):
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    if args.work is None:
        args.work = WORK / ("routed" if args.broken is None else f"broken_{args.broken}")
    args.work.mkdir(parents=True, exist_ok=True)

    # Expected chains
    netlist = Netlist(args.netlist)
    chains = trace_chains(netlist)
    errors, flop_count = cross_check(netlist, chains, read_report(args.report))
    for error in errors:
        print(f"scan_flush: {error}")
    if errors:
        raise CheckError("the netlist and the stitch report disagree")
    print(f"scan_flush: {len(chains)} chains, {flop_count} elements, traced in {time.time() - started:.0f} s")

    expect_path = args.work / "expect.txt"
    expect_path.write_text("".join(f"{number} {len(chain['elements'])} {int(chain['inverted'])}\n"
                                   for number, chain in enumerate(chains)))

    # The expectation stays that of the intact netlist
    simulated = args.netlist
    if args.broken is not None:
        if not 0 <= args.broken < len(chains):
            raise CheckError(f"no chain {args.broken}")
        simulated = args.work / f"broken_{args.broken}.v"
        victim, skipped = break_chain(netlist, chains[args.broken], simulated)
        print(f"scan_flush: chain {args.broken} cut in {simulated}, {plain(victim)} skips {plain(skipped)}")

    # Shift and verdicts
    status, log = simulate(simulated, expect_path, args.work, args.timeout - (time.time() - started))
    verdicts = {}
    others = []
    for line in log.splitlines():
        match = re.match(r"chain\s+(\d+)\s+(PASS|FAIL)\b", line)
        if match:
            verdicts[int(match.group(1))] = match.group(2)
            print(line)
        elif line.strip():
            others.append(line)
    passed = list(verdicts.values()).count("PASS")
    ok = (status == 0 and sorted(verdicts) == list(range(len(chains))) and passed == len(chains)
          and "SCAN FLUSH PASS" in log)
    if not ok:
        print("\n".join(others[-20:]))
    print(f"SCAN FLUSH {'PASS' if ok else 'FAIL'}: {passed} of {len(chains)} chains pass, "
          f"{time.time() - started:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(1)
    except subprocess.TimeoutExpired:
        print("SCAN FLUSH FAIL: time-out")
        sys.exit(1)
