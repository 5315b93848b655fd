#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block."""

import argparse
import collections
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_ALLOW = "M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6"
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

# ASAP7 placement site width (um)
SITE_WIDTH = 0.054


class CheckError(Exception):
    pass


# layer names from the kit

def read_layer_names(platform):
    names = {}
    properties_path = os.path.join(platform, "KLayout", "asap7.lyp")
    technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        properties = ElementTree.parse(properties_path).getroot()
        with open(technology_path) as stream:
            technology = stream.read()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer map of the kit cannot be read: {error}")

    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not label:
            continue
        purpose = ""
        if len(label) > 1 and label[-1].lower() in PURPOSES:
            purpose = label.pop().lower()
        names[(int(source.group(1)), int(source.group(2)))] = (" ".join(label), purpose)

    # The technology's LEF/DEF map also names layers that the display properties leave blank (235/0).
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", technology):
        key = (int(layer), int(datatype))
        if key not in names:
            base, _, purpose = name.partition(".")
            names[key] = (base, purpose.lower() or "drawing")

    if not names:
        raise CheckError(f"no layer names found in {properties_path} or {technology_path}")
    return names


# reading

def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"{path}: cannot be read: {str(error).strip()}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"{path}: no cell named {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = ", ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{path}: {len(tops)} top cells ({listed}), name one with --top")
    return tops[0]


# canonical digest

def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def shape_text(shape):
    if shape.is_box():
        return "box " + shape.box.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    if shape.is_polygon():
        return "polygon " + shape.polygon.to_s()
    if shape.is_text():
        return f"text {shape.text.to_s()} size={shape.text_size}"
    raise CheckError(f"unexpected shape {shape.to_s()}")


def instance_transforms(instance):
    if not instance.is_regular_array() and not instance.is_complex():
        return [instance.trans.to_s()]
    base = instance.cplx_trans
    steps = [db.Vector()]
    if instance.is_regular_array():
        steps = [instance.a * i + instance.b * j for i in range(instance.na) for j in range(instance.nb)]
    transforms = []
    for step in steps:
        element = db.ICplxTrans(db.Trans(step)) * base
        transforms.append(element.to_s() if element.is_complex() else element.s_trans().to_s())
    return transforms


def layer_digests(path, top_name):
    """Flat shape count and digest of the top cell per (layer, datatype) and per cell with no layout."""
    start = time.time()
    layout = read_layout(path)
    top = top_cell(layout, path, top_name)
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    below = set(top.called_cells()) | {top.cell_index()}

    # Cells that are placed but have no layout in the stream (the SRAM abstracts) get a key
    # of their own, so that their placements are compared although they hold no shapes.
    keys = dict(layers)
    for index in below:
        if layout.cell(index).is_ghost_cell():
            keys[("no layout", layout.cell(index).name)] = ("no layout", layout.cell(index).name)

    # A cell's digest on a layer covers its own shapes there and, for every child with
    # shapes on it, the child's digest with the sorted list of its placements. Children
    # of equal digest are pooled so that a renamed or duplicated cell still compares equal.
    result = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in below:
            continue
        cell = layout.cell(cell_index)

        own = {}
        if cell.is_ghost_cell():
            own[("no layout", cell.name)] = (1, sha(["no layout " + cell.name]))
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines = sorted(shape_text(shape) for shape in shapes.each())
            own[index] = (len(lines), sha(lines))

        placements = collections.defaultdict(list)
        for instance in cell.each_inst():
            placements[instance.cell_index].extend(instance_transforms(instance))
        for transforms in placements.values():
            transforms.sort()
        placement_digest = {child: sha(transforms) for child, transforms in placements.items()}

        digests = {}
        for index in keys:
            count, own_digest = own.get(index, (0, ""))
            groups = collections.defaultdict(list)
            for child, transforms in placements.items():
                entry = result[child].get(index)
                if entry:
                    groups[entry[1]].append(child)
                    count += entry[0] * len(transforms)
            if not own_digest and not groups:
                continue
            parts = ["own " + own_digest]
            for child_digest in sorted(groups):
                members = groups[child_digest]
                if len(members) == 1:
                    pooled = placement_digest[members[0]]
                else:
                    pooled = sha(sorted(t for child in members for t in placements[child]))
                parts.append(f"child {child_digest} at {pooled}")
            digests[index] = (count, sha(parts))
        result[cell_index] = digests

    table = {keys[index]: entry for index, entry in result[top.cell_index()].items()}
    return table, top.name, time.time() - start


def digest_worker(arguments):
    try:
        return layer_digests(*arguments)
    except CheckError as error:
        return error


# damaged copy

def write_damage(path, output, top_name, names):
    layout = read_layout(path)
    top = top_cell(layout, path, top_name)
    gate = [key for key, (base, purpose) in names.items() if base == "Gate" and purpose == "drawing"]
    if not gate:
        raise CheckError("no Gate drawing layer in the kit's layer map")
    gate_index = layout.find_layer(*gate[0])
    if gate_index is None:
        raise CheckError(f"{path}: no Gate shapes")

    candidates = []
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if not child.shapes(gate_index).is_empty() and not instance.is_regular_array():
            box = instance.bbox()
            candidates.append((box.left, box.bottom, child.name, instance))
    if not candidates:
        raise CheckError(f"{path}: no instance with Gate shapes in its own cell")
    left, bottom, cell_name, instance = min(candidates, key=lambda entry: entry[:3])

    # The instance gets a copy of its cell so that the move touches one placement only.
    original = layout.cell(instance.cell_index)
    copy = layout.create_cell(f"{original.name}_GATE_MOVED")
    copy.copy_shapes(original)
    copy.copy_instances(original)
    shape = min(copy.shapes(gate_index).each(), key=lambda item: (item.bbox().left, item.bbox().bottom))
    before = shape.bbox()
    step = int(round(SITE_WIDTH / layout.dbu))
    shape.transform(db.Trans(db.Vector(step, 0)))
    instance.cell_index = copy.cell_index()

    try:
        layout.write(output)
    except Exception as error:
        raise CheckError(f"{output}: cannot be written: {str(error).strip()}")
    where = (instance.cplx_trans * before).to_dtype(layout.dbu)
    print(f"damage: Gate {gate[0][0]}/{gate[0][1]} shape {where.to_s()} um of instance {cell_name} "
          f"at ({left * layout.dbu:.3f}, {bottom * layout.dbu:.3f}) um moved {SITE_WIDTH} um east, "
          f"in cell {copy.name}")
    print(f"damage: written {output}")


# comparison

def compare(arguments, names, allow):
    start = time.time()
    for path in (arguments.first, arguments.second):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise CheckError(f"{path}: no such file or not readable")
    jobs = [(arguments.first, arguments.top), (arguments.second, arguments.top)]
    with multiprocessing.get_context("fork").Pool(2) as pool:
        outcomes = pool.map(digest_worker, jobs)
    for outcome in outcomes:
        if isinstance(outcome, Exception):
            raise outcome
    (first, first_top, first_time), (second, second_top, second_time) = outcomes

    keys = set(first) | set(second)
    if not keys:
        raise CheckError("neither top cell holds any shape")
    unnamed = sorted(key for key in keys if key[0] != "no layout" and key not in names)
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        raise CheckError(f"layers with no name in the kit's layer map: {listed}")

    rows = []
    failing = []
    differ = 0
    placed = sorted(key for key in keys if key[0] == "no layout")
    for key in sorted(keys - set(placed)) + placed:
        first_count, first_digest = first.get(key, (0, None))
        second_count, second_digest = second.get(key, (0, None))
        equal = first_digest == second_digest
        if key[0] == "no layout":
            row = [key[1], "no layout", "-"]
            allowed = False
            label = f"{key[1]} placements"
        else:
            base, purpose = names[key]
            row = [base, purpose or "-", f"{key[0]}/{key[1]}"]
            allowed = base.upper() in allow
            label = f"{base} {key[0]}/{key[1]}"
        if not equal:
            differ += 1
            if not allowed:
                failing.append(label)
        rows.append(tuple(row + [str(first_count), str(second_count),
                                 "equal" if equal else "differs", "yes" if allowed else "no"]))

    header = ("layer", "purpose", "gds", "shapes 1", "shapes 2", "result", "may differ")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"1: {arguments.first} (top {first_top})", f"2: {arguments.second} (top {second_top})", ""]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"time: {time.time() - start:.1f} s (file 1 {first_time:.1f} s, file 2 {second_time:.1f} s, "
                 f"read in parallel)")
    if failing:
        lines.append(f"gds layers: {differ} differ, {len(failing)} not allowed: {', '.join(failing)}")
    else:
        lines.append(f"gds layers: {differ} differ, all allowed")
    return lines, 1 if failing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS to check")
    parser.add_argument("--allow", default=DEFAULT_ALLOW, help="layers that may differ (default %(default)s)")
    parser.add_argument("--damage", metavar="OUT.gds",
                        help="write a copy of the second file with one Gate shape moved by a site, then exit")
    parser.add_argument("--report", metavar="FILE", help="write the table to this file too")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="ASAP7 platform folder (default %(default)s)")
    arguments = parser.parse_args()

    try:
        names = read_layer_names(arguments.platform)
        if arguments.damage:
            write_damage(arguments.second, arguments.damage, arguments.top, names)
            return 0
        known = {base.upper() for base, _ in names.values()}
        allow = {name.strip().upper() for name in arguments.allow.split(",") if name.strip()}
        unknown = sorted(allow - known)
        if unknown:
            raise CheckError(f"--allow names layers the kit does not have: {', '.join(unknown)}")
        lines, status = compare(arguments, names, allow)
    except CheckError as error:
        lines, status = [f"gds layers: error: {error}"], 2
    except Exception as error:
        lines, status = [f"gds layers: error: {type(error).__name__}: {error}"], 2

    print("\n".join(lines))
    if arguments.report:
        try:
            with open(arguments.report, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"gds layers: error: report cannot be written: {error}")
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
