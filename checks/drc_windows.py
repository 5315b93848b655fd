#!/usr/bin/env python3
"""Windows of the die that sign-off's drc runs covered, and their markers by rule."""

import argparse
import collections
import json
import pathlib
import sys

import klayout.db

def window_cells(folder, columns, rows):
    """Each window clips the layout with a halo of a micron or two, but keeps
    whole the wires that cross it. The layers whose shapes stay within a
    window and its halo mark its place."""
    cells = set()
    for gds in sorted(folder.glob("window*.gds")):
        layout = klayout.db.Layout()
        layout.read(str(gds))
        top = layout.top_cell()
        die = top.dbbox()
        width = die.width() / columns
        height = die.height() / rows
        place = klayout.db.DBox()
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty() and box.width() < 1.5 * width and box.height() < 1.5 * height:
                place += box
        if place.empty():
            raise SystemExit(f"FAIL  {gds} holds no layer that stays within the window")
        cells.add((int((place.center().x - die.left) // width), int((place.center().y - die.bottom) // height)))
    return cells


def markers(folder):
    counts = collections.Counter()
    text = (folder / "violations.txt").read_text()
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"FAIL  {folder}/violations.txt line {number} cannot be read: {line!r}")
        counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="output folders of sign-off runs with drc")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    arguments = parser.parse_args()

    covered = set()
    beyond = 0
    for run in arguments.runs:
        folder = run / "drc"
        if not (folder / "violations.txt").is_file():
            raise SystemExit(f"FAIL  {folder} has no violations.txt")
        cells = window_cells(folder, arguments.columns, arguments.rows)
        if not cells:
            raise SystemExit(f"FAIL  {folder} has no window")
        counts = markers(folder)
        report = json.loads((run / "report.json").read_text())
        judged = report["checks"]["drc"]["figures"]["drc_violations"]["value"]
        beyond += judged
        new = len(cells - covered)
        covered |= cells
        print(f"{run}: {len(cells)} windows, {new} not covered before, "
              f"{sum(counts.values())} markers in {len(counts)} rules "
              f"({' '.join(sorted(counts))}), {judged} outside the stock rules")

    total = arguments.columns * arguments.rows
    print(f"covered together: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f} %)")
    for row in reversed(range(arguments.rows)):
        print("".join("#" if (column, row) in covered else "." for column in range(arguments.columns)))
    print(f"markers outside the stock rules: {beyond}")
    return 1 if beyond else 0


if __name__ == "__main__":
    sys.exit(main())
