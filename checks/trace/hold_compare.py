#!/usr/bin/env python3
# Hold chains of two layouts compared by class, memory, memory pin kind and module (python3 hold_compare.py chainsA.tsv chainsB.tsv [ROWS] [memory])
import csv
import re
import statistics
import sys
from collections import defaultdict


def load(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains[row["head"]].append(row)
    return chains


def clean(name):
    return name.replace("\\", "")


def memory_of(end):
    match = re.match(r"(.*)\.u_sram\.u_macro/(\w+)", clean(end))
    if not match:
        return None, None
    instance = match.group(1).replace("u_buffers.", "").replace("u_engine.", "").replace(".u_channel", "")
    return instance, match.group(2)


def module_of(name, depth=2):
    name = clean(name)
    name = re.sub(r"\[\d+\]", "[]", name.split("/")[0])
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0]


def number(text):
    return float(text) if text not in ("", None) else None


def summary(chains):
    table = defaultdict(lambda: {"buffers": 0, "chains": 0, "skews": [], "delays": []})
    for head, rows in chains.items():
        first = rows[0]
        kind = first["class"]
        members = int(first["members"])
        if kind == "macro":
            macro_rows = [r for r in rows if memory_of(r["end"])[0]]
            instance, pin = memory_of(macro_rows[0]["end"])
            band = re.sub(r"\.(half|hist)\[\d\]", "", instance)
            keys = [("macro", instance), ("macro pin", pin), ("macro set", band),
                    ("macro type", macro_rows[0]["end_master"])]
            chosen = macro_rows[0]
        elif kind == "other":
            capture = re.sub(r"\[\d+\]", "[]", clean(first.get("capture", "")))
            capture = re.sub(r"\$_\w+", "", capture)
            source = re.sub(r"\$_\w+", "", re.sub(r"\[\d+\]", "[]", clean(first["source"])))
            keys = [("other capture", capture or "-"), ("other source", source.split("/")[0]),
                    ("other end pin", clean(first["end"]).split("/")[-1] + " " + first["end_master"][:4]),
                    ("other capture kind", "memory pin" if "u_macro/" in capture else "register" if capture else "-")]
            chosen = first
        else:
            keys = [(kind, module_of(first["end"], 2))]
            chosen = first
        keys.append(("class", kind))
        launch = number(chosen["launch_clock"])
        capture = number(chosen["capture_clock"])
        delay = None
        if number(chosen["chain_in"]) is not None and number(chosen["chain_out"]) is not None:
            delay = number(chosen["chain_out"]) - number(chosen["chain_in"])
        for key in keys:
            entry = table[key]
            entry["buffers"] += members
            entry["chains"] += 1
            if launch is not None and capture is not None:
                entry["skews"].append(capture - launch)
            if delay is not None:
                entry["delays"].append(delay)
    return table


first = summary(load(sys.argv[1]))
second = summary(load(sys.argv[2]))
limit = int(sys.argv[3]) if len(sys.argv) > 3 else 15
sections = sorted({key[0] for key in list(first) + list(second)})
empty = {"buffers": 0, "chains": 0, "skews": [], "delays": []}


def median(values):
    return f"{statistics.median(values):6.1f}" if values else "     -"


for section in ["class", "macro type", "macro pin", "macro set", "macro", "other capture kind", "other capture",
                "other source", "other end pin", "port", "scan"]:
    if section not in sections:
        continue
    names = {key[1] for key in list(first) + list(second) if key[0] == section}
    rows = []
    for name in names:
        a = first.get((section, name), empty)
        b = second.get((section, name), empty)
        rows.append((b["buffers"] - a["buffers"], name, a, b))
    rows.sort(key=lambda row: (-abs(row[0]), row[1]))
    print(f"\n{section}: name, buffers A -> B (change), chains A -> B, median capture-launch clock at FF A -> B, median chain delay A -> B")
    shown = rows if section in ("class", "macro type", "macro pin", "other capture kind") else rows[:limit]
    for change, name, a, b in shown:
        print(f"  {name:52s} {a['buffers']:5d} -> {b['buffers']:5d} ({change:+5d})  {a['chains']:4d} -> {b['chains']:4d}  "
              f"{median(a['skews'])} -> {median(b['skews'])}  {median(a['delays'])} -> {median(b['delays'])}")


# Memory inputs pin by pin: hold-buffered ends, buffers on the way to each, the memory's clock and the launch clocks
def per_memory(chains):
    table = defaultdict(lambda: {"ends": 0, "depth": 0, "capture": set(), "launch": [], "distance": []})
    for rows in chains.values():
        if rows[0]["class"] != "macro":
            continue
        for row in rows:
            instance, pin = memory_of(row["end"])
            if not instance:
                continue
            entry = table[instance]
            entry["ends"] += 1
            entry["depth"] += int(row["depth"])
            if row["capture_clock"]:
                entry["capture"].add(float(row["capture_clock"]))
            if row["launch_clock"]:
                entry["launch"].append(float(row["launch_clock"]))
            if row.get("source_xy") and row.get("end_xy"):
                (sx, sy), (ex, ey) = [map(float, v.split(",")) for v in (row["source_xy"], row["end_xy"])]
                entry["distance"].append(abs(sx - ex) + abs(sy - ey))
    return table


if len(sys.argv) > 4:
    first_memory = per_memory(load(sys.argv[1]))
    second_memory = per_memory(load(sys.argv[2]))
    print("\nmemory: ends with hold buffers A -> B, buffers passed on the way A -> B, memory clock at FF A -> B, "
          "median launch clock A -> B, median launch-to-macro distance A -> B")
    names = sorted(set(first_memory) | set(second_memory),
                   key=lambda n: -(second_memory.get(n, {"depth": 0})["depth"] - first_memory.get(n, {"depth": 0})["depth"]))
    blank = {"ends": 0, "depth": 0, "capture": set(), "launch": [], "distance": []}
    for name in names:
        a = first_memory.get(name, blank)
        b = second_memory.get(name, blank)
        clock = lambda e: f"{min(e['capture']):6.1f}" if e["capture"] else "     -"
        print(f"  {name:28s} {a['ends']:4d} -> {b['ends']:4d}  {a['depth']:4d} -> {b['depth']:4d} ({b['depth'] - a['depth']:+4d})  "
              f"{clock(a)} -> {clock(b)}  {median(a['launch'])} -> {median(b['launch'])}  {median(a['distance'])} -> {median(b['distance'])}")
