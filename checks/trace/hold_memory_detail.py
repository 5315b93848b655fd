#!/usr/bin/env python3
# Hold chains into the memories (direct or through an inverter) by memory, pin and source, with clock arrivals (python3 hold_memory_detail.py chainsA.tsv chainsB.tsv)
import csv
import re
import statistics
import sys
from collections import defaultdict


def clean(text):
    return re.sub(r"\$_\w+", "", text.replace("\\", ""))


def rows_of(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def key_of(row):
    target = clean(row["capture"]) if row["class"] == "other" else clean(row["end"])
    match = re.match(r"u_(?:buffers|engine)\.(.*)\.u_sram\.u_macro/(\w+?)(?:\[\d+\])?$", target)
    if not match:
        return None
    memory = match.group(1).replace(".u_channel", "")
    return memory, match.group(2), re.sub(r"\[\d+\]", "[]", clean(row["source"]).split("/")[0])


def table(path):
    result = defaultdict(lambda: {"chains": set(), "buffers": 0, "capture": [], "launch": []})
    seen = set()
    for row in rows_of(path):
        if row["class"] not in ("macro", "other"):
            continue
        key = key_of(row)
        if not key:
            continue
        memory, pin, source = key
        kind = re.sub(r"[.]?(set|half)\[\d\]", "", memory)
        for group in (("memory", memory), ("pin", pin), ("source", source), ("memory pin", kind + " " + pin)):
            entry = result[group]
            if (group, row["head"]) not in seen:
                seen.add((group, row["head"]))
                entry["chains"].add(row["head"])
                entry["buffers"] += int(row["members"])
            if row["capture_clock"]:
                entry["capture"].append(float(row["capture_clock"]))
            if row["launch_clock"]:
                entry["launch"].append(float(row["launch_clock"]))
    return result


def median(values):
    return f"{statistics.median(values):6.1f}" if values else "     -"


first = table(sys.argv[1])
second = table(sys.argv[2])
empty = {"chains": set(), "buffers": 0, "capture": [], "launch": []}
for section in ("pin", "memory pin", "source", "memory"):
    names = {k[1] for k in list(first) + list(second) if k[0] == section}
    rows = sorted(names, key=lambda n: -abs(second.get((section, n), empty)["buffers"] - first.get((section, n), empty)["buffers"]))
    print(f"\nby {section}: buffers A -> B, chains A -> B, capture clock at FF (median) A -> B, launch clock A -> B")
    for name in rows[:14]:
        a = first.get((section, name), empty)
        b = second.get((section, name), empty)
        print(f"  {name:48s} {a['buffers']:5d} -> {b['buffers']:5d} ({b['buffers'] - a['buffers']:+5d})  {len(a['chains']):4d} -> {len(b['chains']):4d}  "
              f"{median(a['capture'])} -> {median(b['capture'])}  {median(a['launch'])} -> {median(b['launch'])}")
