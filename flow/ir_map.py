"""Map of the static drop of VDD and VSS over the die, from per-instance voltages."""

import argparse
import csv
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")

# Colour steps from no drop to the limit, then one colour above it
RAMP = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c,
        0xa4fc3b, 0xd1e834, 0xf3c63a, 0xfe9b2d, 0xf36315, 0xd93806, 0xb11901]
OVER = 0xff00ff
DBU = 0.001


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True,
                        help="DEF of the layout, for the die and the macro outlines")
    parser.add_argument("--vdd", required=True, help="voltage file of VDD")
    parser.add_argument("--vss", required=True, help="voltage file of VSS")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--sources", help="sign-off configuration whose feed points are drawn")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def macro_sizes():
    sizes = {}
    for name in os.listdir(LEF_DIR):
        if not name.startswith("fake"):
            continue
        macro = None
        with open(os.path.join(LEF_DIR, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
    return sizes


def read_def(path, sizes):
    """Die box and macro boxes in um, read from the COMPONENTS section."""
    die = None
    macros = {}
    statement = ""
    inside = False
    placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] * DBU, numbers[1] * DBU, numbers[2] * DBU, numbers[3] * DBU)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                match = placement.match(statement.strip())
                statement = ""
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x, y = int(x) * DBU, int(y) * DBU
                    macros[name.replace("\\", "")] = (x, y, x + width, y + height)
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    if not macros:
        sys.exit(f"{path}: no memory macros found")
    return die, macros


def read_voltages(path, supply_volts):
    """Instance name, x, y and drop in mV."""
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            drop = abs(float(row["Voltage"]) - supply_volts) * 1e3
            points.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                           float(row["Y location"]), drop))
    if not points:
        sys.exit(f"{path}: no instance voltages")
    return points


def read_sources(path):
    """Feed points in um of each net, from the sources lists of a sign-off configuration."""
    feeds = {}
    net = None
    with open(path) as text:
        for line in text:
            match = re.match(r"^sources\.(\S+)\s*=", line)
            if match:
                net = match.group(1)
                feeds[net] = []
            elif line.startswith("]"):
                net = None
            elif net:
                point = re.search(r'\["M9",\s*([\d.]+),\s*([\d.]+)\]', line)
                if point:
                    feeds[net].append((float(point.group(1)), float(point.group(2))))
    if not feeds:
        sys.exit(f"{path}: no sources lists")
    return feeds


def colour_index(drop, limit_mv):
    if drop > limit_mv:
        return len(RAMP)
    return min(int(drop / limit_mv * len(RAMP)), len(RAMP) - 1)


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def main():
    arguments = parse_arguments()
    die, macros = read_def(arguments.def_file, macro_sizes())
    limit_mv = arguments.supply * arguments.limit * 10.0
    width = die[2] - die[0]
    height = die[3] - die[1]

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("MAP")
    fills = [layout.layer(index + 1, 0) for index in range(len(RAMP) + 1)]
    outline = layout.layer(100, 0)
    marker = layout.layer(101, 0)
    label = layout.layer(102, 0)
    feed = layout.layer(103, 0)
    feeds = read_sources(arguments.sources) if arguments.sources else {}

    gap = 0.14 * height
    panels = [("VDD", arguments.vdd, arguments.supply), ("VSS", arguments.vss, 0.0)]
    for number, (net, path, volts) in enumerate(panels):
        y_shift = (len(panels) - 1 - number) * (height + gap)
        points = read_voltages(path, volts)
        regions = [db.Region() for _ in fills]

        # Cells: worst drop in each bin
        worst_bins = {}
        for name, x, y, drop in points:
            if name in macros:
                continue
            key = (int((x - die[0]) / arguments.bin), int((y - die[1]) / arguments.bin))
            worst_bins[key] = max(drop, worst_bins.get(key, 0.0))
        for (column, row), drop in worst_bins.items():
            x1 = die[0] + column * arguments.bin
            y1 = die[1] + row * arguments.bin + y_shift
            regions[colour_index(drop, limit_mv)].insert(
                box(x1, y1, x1 + arguments.bin, y1 + arguments.bin))

        # Memories: their own drop over the whole outline
        for name, x, y, drop in points:
            if name in macros:
                x1, y1, x2, y2 = macros[name]
                shape = box(x1, y1 + y_shift, x2, y2 + y_shift)
                regions[colour_index(drop, limit_mv)].insert(shape)
                top.shapes(outline).insert(db.Region(shape).edges())
        for layer, region in zip(fills, regions):
            top.shapes(layer).insert(region.merged())
        top.shapes(outline).insert(db.Region(box(die[0], die[1] + y_shift, die[2], die[3] + y_shift)).edges())

        for x, y in feeds.get(net, []):
            top.shapes(feed).insert(box(x - 0.8, y - 0.8 + y_shift, x + 0.8, y + 0.8 + y_shift))

        # Worst instance
        name, x, y, drop = max(points, key=lambda point: point[3])
        top.shapes(marker).insert(db.Region(box(x - 3, y - 3 + y_shift, x + 3, y + 3 + y_shift)).edges())
        text = (f"{net}: worst {drop:.2f} mV ({100 * drop / 1e3 / arguments.supply:.2f}% of "
                f"{arguments.supply:.2f} V) at {name}")
        top.shapes(label).insert(db.Text(text, db.Trans(db.Point(round(die[0] / DBU),
                                                                 round((die[3] + y_shift + 0.03 * height) / DBU)))))

    # Colour bar in mV, up to the limit
    bar_x = die[2] + 0.04 * width
    bar_width = 0.035 * width
    bar_height = 2 * height + gap
    step = bar_height / (len(RAMP) + 1)
    for index in range(len(RAMP) + 1):
        y1 = die[1] + index * step
        top.shapes(fills[index]).insert(box(bar_x, y1, bar_x + bar_width, y1 + step))
        low = index * limit_mv / len(RAMP)
        caption = f"> {limit_mv:.1f} mV" if index == len(RAMP) else f"{low:.1f}"
        top.shapes(label).insert(db.Text(caption, db.Trans(db.Point(round((bar_x + 1.3 * bar_width) / DBU),
                                                                   round(y1 / DBU)))))
    if arguments.title:
        top.shapes(label).insert(db.Text(arguments.title, db.Trans(db.Point(
            round(die[0] / DBU), round((die[3] + height + gap + 0.12 * height) / DBU)))))

    with tempfile.TemporaryDirectory() as scratch:
        oasis = os.path.join(scratch, "map.oas")
        layout.write(oasis)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("text-color", "#000000")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", str(0.035 * height))
        view.set_config("grid-visible", "false")
        view.load_layout(oasis, False)
        view.clear_layers()
        for index, layer in enumerate(fills):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index + 1}/0"
            properties.fill_color = (RAMP + [OVER])[index]
            properties.frame_color = (RAMP + [OVER])[index]
            properties.dither_pattern = 0
            properties.width = 0
            view.insert_layer(view.end_layers(), properties)
        for source, colour, line_width in (("100/0", 0x000000, 1), ("101/0", 0x000000, 2),
                                           ("102/0", 0x000000, 1), ("103/0", 0xffffff, 1)):
            properties = lay.LayerPropertiesNode()
            properties.source = source
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0 if source == "103/0" else 1
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        frame = db.DBox(die[0] - 0.02 * width, die[1] - 0.02 * height,
                        bar_x + bar_width + 0.16 * width, die[1] + bar_height + 0.22 * height)
        view.zoom_box(frame)
        image_height = round(arguments.width * frame.height() / frame.width())
        view.save_image(arguments.out, arguments.width, image_height)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
