#!/usr/bin/env python3
"""Pictures of the routed layout, drawn from its DEF."""

import argparse
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
]

# Datatypes for the DEF reader's kinds of shape
ROUTING, LABEL, PIN, SPECIAL, VIA, OBSTRUCTION = 0, 1, 2, 10, 20, 30
OUTLINE = (100, 0)

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]

# Colours
BACKGROUND = (0, 0, 0)
CORE = (24, 24, 24)
CELLS = (112, 112, 112)
MACROS = (30, 66, 40)
MACRO_EDGE = (150, 230, 160)
DIE_EDGE = (255, 255, 255)
POWER = (200, 200, 200)
WIRES = {
    "M1": (200, 200, 200), "M2": (70, 110, 255), "M3": (255, 70, 70),
    "M4": (60, 210, 60), "M5": (255, 210, 30), "M6": (255, 90, 255),
    "M7": (40, 230, 230),
}
CLOCK_WIRES = (255, 225, 0)
CLOCK_CELLS = (255, 60, 255)
ADDED_CELLS = (255, 150, 0)
REMOVED_CELLS = (0, 200, 255)
TEXT = (230, 230, 230)


def read_masters(lef_paths):
    """Class and output pins of every LEF macro"""
    classes, outputs = {}, {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    outputs[macro] = set()
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = pin = None
    return classes, outputs


def read_clock_nets(def_path):
    """Nets of type CLOCK in the DEF, each with its (instance, pin) list"""
    # The layout's properties carry the names without DEF's escapes
    def plain(name):
        return re.sub(r"\\(.)", r"\1", name)

    use_clock = re.compile(r"\+\s*USE\s+CLOCK\b")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    name, connections, is_clock, in_header = None, [], False, False
    in_nets = False
    with open(def_path) as text:
        for line in text:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if is_clock:
                    nets[name] = connections
                name, connections, is_clock, in_header = plain(stripped.split()[1]), [], False, True
            if name is None:
                continue
            # Connections come first and end at the first option
            if in_header:
                connections += [(plain(instance), pin)
                                for instance, pin in connection.findall(stripped.split("+")[0])]
                in_header = "+" not in stripped and ";" not in stripped
            if use_clock.search(stripped):
                is_clock = True
    if is_clock:
        nets[name] = connections
    return nets


def components(def_path):
    """Placed components of a DEF: name to (master, x, y) in DEF units"""
    found = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as text:
        in_components = False
        for line in text:
            if not in_components:
                in_components = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = placed.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                found[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def changed_cells(layout, top, start_def, final_def, classes):
    """Cells that the ECO added (as placed) and removed (where they stood)"""
    start = components(start_def)
    final = components(final_def)
    if not start or not final:
        sys.exit("no placed components in %s or %s" % (start_def, final_def))

    def kept(master):
        return classes.get(master, "") not in ("CORE SPACER", "CORE WELLTAP")

    added_names = {name for name, (master, _, _) in final.items() if name not in start and kept(master)}
    added = db.Region()
    for instance in top.each_inst():
        if instance.property("instance") in added_names:
            added.insert(instance.bbox())
    removed = db.Region()
    units = 1000.0
    for name, (master, x, y) in start.items():
        if name in final or not kept(master):
            continue
        cell = layout.cell(master)
        if cell is None:
            continue
        box = cell.bbox()
        origin = db.Point(round(x / units / layout.dbu), round(y / units / layout.dbu))
        removed.insert(db.Box(origin, origin + db.Vector(box.width(), box.height())))
    return added, removed, len(added_names)


def connections(def_path):
    """Pins of each instance with their nets, from the NETS section of a DEF"""
    found = {}
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as text:
        in_nets = False
        net = None
        for line in text:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            elif stripped.startswith("+") or net is None:
                net = None if stripped.startswith("+ ROUTED") else net
                continue
            head = stripped.split("+", 1)[0]
            for instance, name in pin.findall(head):
                if instance != "PIN":
                    found.setdefault(re.sub(r"\\(.)", r"\1", instance), set()).add((name, net))
            if "+" in stripped or stripped.endswith(";"):
                net = None
    return found


def rewired_cells(top, start_def, final_def):
    """Cells whose pins moved to other nets between two DEFs of one placement"""
    start = connections(start_def)
    final = connections(final_def)
    names = {name for name in set(start) | set(final) if start.get(name) != final.get(name)}
    region = db.Region()
    for instance in top.each_inst():
        if (instance.property("instance") or "").replace("\\", "") in names:
            region.insert(instance.bbox())
    return region, len(names)


def load(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    # The LEF macros name a GDS cell (FOREIGN), and the reader leaves such
    # cells empty unless it is told to build them from the LEF
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (%d/%d)" % OUTLINE
    config.routing_datatype = ROUTING
    config.labels_datatype = LABEL
    config.lef_labels_datatype = LABEL
    config.pins_datatype = PIN
    config.lef_pins_datatype = PIN
    config.special_routing_datatype = SPECIAL
    config.via_geometry_datatype = VIA
    config.obstructions_datatype = OBSTRUCTION
    config.net_property_name = "net"
    config.instance_property_name = "instance"
    layout = db.Layout()
    layout.read(def_path, options)

    # Every LEF macro that the DEF does not place is a top cell as well
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                return layout, layout.cell(words[1])
            if words[:1] == ["COMPONENTS"]:
                break
    sys.exit("no DESIGN statement in %s" % def_path)


def layer_region(layout, top, name, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == datatype:
            return db.Region(top.begin_shapes_rec(index))
    return db.Region()


def outlines(layout, top, classes):
    """Standard cells without the spacers, the macros and the die, as regions"""
    index = layout.layer(*OUTLINE)
    die = db.Region(top.shapes(index))
    spacers = [cell.cell_index() for cell in layout.each_cell()
               if classes.get(cell.name) == "CORE SPACER"]
    cells, macros = db.Region(), db.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.min_depth = 1
    iterator.unselect_cells(spacers)
    while not iterator.at_end():
        polygon = iterator.shape().polygon.transformed(iterator.trans())
        master = layout.cell(iterator.cell_index()).name
        (macros if classes.get(master, "").startswith("BLOCK") else cells).insert(polygon)
        iterator.next()
    return cells, macros, die


def find_channel(top, classes, band, margin):
    """Box of a band's logic channel, between the pin edges of its two columns"""
    pattern = re.compile(r"u_buffers\.band\[%d\]\..*half\[([01])\]\." % band)
    west, east = [], []
    for instance in top.each_inst():
        if not classes.get(instance.cell.name, "").startswith("BLOCK"):
            continue
        match = pattern.match(str(instance.property("instance") or ""))
        if match:
            (west if match.group(1) == "0" else east).append(instance.dbbox())
    if not west or not east:
        sys.exit("no buffer columns of band %d in the layout" % band)
    channel = db.DBox(max(box.right for box in west) - margin,
                      min(box.bottom for box in west + east) - margin,
                      min(box.left for box in east) + margin, top.dbbox().top)
    if channel.width() < 2 * margin + 10.0:
        sys.exit("band %d's channel is only %.2f um wide" % (band, channel.width() - 2 * margin))
    return channel


def clock_shapes(layout, top, clock_nets, outputs, area):
    """Wires of the clock nets, and the cells that drive them, within an area"""
    region = area.to_itype(layout.dbu)
    wires = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in SIGNAL_LAYERS and info.datatype == ROUTING:
            for shape in top.shapes(index).each_touching(region):
                if shape.property("net") in clock_nets:
                    wires.insert(shape.polygon)

    drivers = set()
    for connections in clock_nets.values():
        drivers.update(connection for connection in connections if connection[0] != "PIN")
    cells = db.Region()
    for instance in top.each_touching_inst(region):
        name = instance.property("instance")
        pins = outputs.get(instance.cell.name, ())
        if name is not None and any((name, pin) in drivers for pin in pins):
            cells.insert(instance.bbox())
    return wires, cells


class Raster:
    """Pixel grid over an area of the layout, north row first"""

    def __init__(self, layout, area, width):
        box = area.to_itype(layout.dbu)
        self.dbu = layout.dbu
        self.pixel = max(1, round(box.width() / width))
        self.origin = box.p1
        self.width = width
        self.height = math.ceil(box.height() / self.pixel)
        self.image = numpy.zeros((self.height, self.width, 3), dtype=numpy.float32)
        self.image[:] = BACKGROUND

    def coverage(self, region):
        """Share of each pixel that the region covers"""
        size = db.Vector(self.pixel, self.pixel)
        areas = region.rasterize(self.origin, size, size, self.width, self.height)
        return numpy.array(areas, dtype=numpy.float32)[::-1] / float(self.pixel) ** 2

    def edge(self, region):
        """One pixel along the inside of a region's outline"""
        return self.coverage(region - region.sized(-self.pixel)) > 0

    def paint(self, colour, alpha):
        alpha = numpy.asarray(alpha, dtype=numpy.float32)[:, :, None]
        self.image *= 1.0 - alpha
        self.image += alpha * numpy.array(colour, dtype=numpy.float32)

    def dim(self, factor):
        self.image = factor * self.image.mean(axis=2, keepdims=True).repeat(3, axis=2)


def tinted(colour, layers):
    """A colour under the given number of power layers' tint"""
    for _ in range(layers):
        colour = tuple(0.8 * own + 0.2 * power for own, power in zip(colour, POWER))
    return colour


def draw_layout(raster, layout, top, cells, macros, die):
    raster.paint(CORE, raster.coverage(die))
    raster.paint(CELLS, raster.coverage(cells))
    raster.paint(MACROS, raster.coverage(macros))
    raster.paint(MACRO_EDGE, raster.edge(macros))

    # Wires are finer than a pixel, and every layer runs all over the
    # channels, so a blend of all of them comes out grey. Each pixel therefore
    # takes the colour of the layer that is busiest there, measured against
    # that layer's own densest pixels, in proportion to its wire there.
    shares = []
    for name in SIGNAL_LAYERS:
        wires = layer_region(layout, top, name, ROUTING) + layer_region(layout, top, name, PIN)
        density = raster.coverage(wires)
        full = numpy.percentile(density[density > 0], 95) if density.any() else 1.0
        shares.append(numpy.clip(density / full, 0.0, 1.0))
    shares = numpy.stack(shares)
    if not shares.any():
        sys.exit("no signal wires in the layout")
    busiest = numpy.argmax(shares, axis=0)
    for layer, name in enumerate(SIGNAL_LAYERS):
        raster.paint(WIRES[name], numpy.where(busiest == layer, shares[layer], 0.0) * 0.75)

    # Top mesh as a faint tint. The rails and the straps on M5 to M7 would
    # cover most of the core at this scale and are left out.
    for name in POWER_LAYERS:
        raster.paint(POWER, 0.2 * raster.coverage(layer_region(layout, top, name, SPECIAL)))
    raster.paint(DIE_EDGE, raster.edge(die))


def draw_legend(raster, rows, entries, caption, scale_um):
    """Caption, colour swatches with labels, and a scale bar in the bottom rows"""
    raster.image[-rows:] = BACKGROUND
    generator = db.TextGenerator.default_generator()
    height = 9 * raster.pixel
    magnification = height * raster.dbu / (generator.height() * generator.dbu())
    x = raster.origin.x + 3 * raster.pixel
    y = raster.origin.y + 3 * raster.pixel
    text = db.Region()

    def label(words, left):
        region = generator.text(words, raster.dbu, magnification).moved(left, y)
        text.insert(region)
        return region.bbox().right + 3 * height

    if caption:
        x = label(caption, x)
    for colour, words in entries:
        raster.paint(colour, raster.coverage(db.Region(db.Box(x, y, x + 2 * height, y + height))))
        x = label(words, x + 2 * height + 2 * raster.pixel)
    bar = round(scale_um / raster.dbu)
    text.insert(db.Box(x, y + 4 * raster.pixel, x + bar, y + 6 * raster.pixel))
    label("%g um" % scale_um, x + bar + 2 * raster.pixel)
    raster.paint(TEXT, numpy.clip(1.5 * raster.coverage(text), 0.0, 1.0))


def palette_of(image, colours, keep):
    """Fixed colours, then k-means centres of the others, weighted by pixel count"""
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.int32).reshape(-1, 3)
    unique, inverse, counts = numpy.unique(pixels, axis=0, return_inverse=True, return_counts=True)
    fixed = numpy.array(keep, dtype=numpy.float64).reshape(-1, 3)
    if colours <= len(fixed):
        sys.exit("a palette of %d colours leaves no room beside the %d fixed ones" % (colours, len(fixed)))
    centres = unique[numpy.argsort(counts)[::-1][:colours - len(fixed)]].astype(numpy.float64)
    weights = counts.astype(numpy.float64)[:, None]
    for _ in range(12):
        label = nearest(unique, numpy.vstack([fixed, centres])) - len(fixed)
        for k in range(len(centres)):
            member = label == k
            if member.any():
                centres[k] = (unique[member] * weights[member]).sum(axis=0) / weights[member].sum()
    palette = numpy.rint(numpy.vstack([fixed, centres])).astype(numpy.int32)
    return palette, nearest(unique, palette)[inverse.ravel()], len(unique)


def nearest(points, palette):
    label = numpy.empty(len(points), dtype=numpy.int64)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096].astype(numpy.float64)
        distance = ((chunk[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        label[start:start + 4096] = numpy.argmin(distance, axis=1)
    return label


def write_png(path, image, colours, keep):
    """Indexed PNG, so that the picture stays small"""
    height, width, _ = image.shape
    palette, index, found = palette_of(image, colours, keep)
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = index.reshape(height, width)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))
    return found, len(palette)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--colors", type=int, default=40, help="palette size, at most 256")
    parser.add_argument("--rewired-from", metavar="START_DEF",
                        help="mark the cells whose pins moved to other nets since START_DEF")
    parser.add_argument("--changed-from", metavar="START_DEF",
                        help="crop to the cells that an ECO added or removed since this DEF")
    parser.add_argument("--spares", action="store_true",
                        help="pick out the spare groups and the revision tie cells")
    parser.add_argument("--clock-band", type=int, metavar="BAND",
                        help="crop to this band's channel and pick out the clock nets")
    args = parser.parse_args()
    if not 16 <= args.colors <= 256:
        sys.exit("--colors must lie between 16 and 256")

    lef_paths = [os.path.join(args.platform, "lef", name) for name in LEF_FILES]
    classes, outputs = read_masters(lef_paths)
    layout, top = load(args.def_file, lef_paths)
    cells, macros, die = outlines(layout, top, classes)
    if cells.is_empty() or macros.is_empty():
        sys.exit("%s: no standard cells or no macros drawn" % args.def_file)

    if args.changed_from is not None:
        added, removed, count = changed_cells(layout, top, args.changed_from, args.def_file, classes)
        if added.is_empty():
            sys.exit("no cells added since %s" % args.changed_from)
        # The scan buffers at the far ends of long scan wires lie all over the
        # die, so the picture shows where most of the change is: the middle
        # 90 % of the added cells in each direction
        margin = 8.0
        centres = [(polygon.bbox().center().x, polygon.bbox().center().y) for polygon in added.each()]
        xs = sorted(x for x, _ in centres)
        ys = sorted(y for _, y in centres)
        low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
        area = db.Box(xs[low], ys[low], xs[high], ys[high]).to_dtype(layout.dbu).enlarged(margin, margin)
        area = area & top.dbbox()
        print("%d cells added and %d removed, within %s" % (count, removed.count(), area))
        caption = "ECO"
        entries = [(ADDED_CELLS, "added"), (REMOVED_CELLS, "removed"), (CELLS, "kept")]
        scale = 20
        greys = []
    elif args.rewired_from is not None:
        rewired, count = rewired_cells(top, args.rewired_from, args.def_file)
        if rewired.is_empty():
            sys.exit("no cell rewired since %s" % args.rewired_from)
        margin = 8.0
        area = rewired.bbox().to_dtype(layout.dbu).enlarged(margin, margin) & top.dbbox()
        print("%d cells rewired, within %s" % (count, area))
        caption = "metal ECO"
        entries = [(ADDED_CELLS, "rewired"), (CELLS, "kept")]
        scale = 10
        greys = []
    elif args.spares:
        spares = db.Region()
        revision = db.Region()
        for instance in top.each_inst():
            name = instance.property("instance") or ""
            if name.startswith("spare_"):
                spares.insert(instance.bbox())
            elif name.replace("\\", "").startswith("u_registers.u_revision."):
                revision.insert(instance.bbox())
        if spares.is_empty() or revision.is_empty():
            sys.exit("%s: no spare cells or no revision tie cells" % args.def_file)
        print("%d spare cells, %d revision tie cells" % (spares.count(), revision.count()))
        pad = 3 * top.dbbox().width() / args.width
        area = top.dbbox().enlarged(pad, pad)
        caption = "spares"
        entries = [(ADDED_CELLS, "spare groups"), (REMOVED_CELLS, "revision ties"), (CELLS, "logic")]
        scale = 50
        greys = []
    elif args.clock_band is None:
        pad = 3 * top.dbbox().width() / args.width
        area = top.dbbox().enlarged(pad, pad)
        caption = ""
        entries = [(CELLS, "cells"), (MACROS, "macros")]
        entries += [(WIRES[name], name) for name in SIGNAL_LAYERS[1:]]
        entries += [(tinted(CORE, 1), "M8 M9 power")]
        scale = 50
        # Greys of the core and the cells under one and two power layers, which
        # the palette would otherwise merge with the nearest wire colour
        greys = [CORE, tinted(CORE, 2), CELLS, tinted(CELLS, 1), tinted(CELLS, 2)]
    else:
        clock_nets = read_clock_nets(args.def_file)
        if not clock_nets:
            sys.exit("%s: no nets of type CLOCK" % args.def_file)
        area = find_channel(top, classes, args.clock_band, 6.0)
        wires, tree = clock_shapes(layout, top, clock_nets, outputs, area)
        print("%d clock nets; %d clock wire shapes and %d tree cells in band %d's channel %s"
              % (len(clock_nets), wires.count(), tree.count(), args.clock_band, area))
        if wires.is_empty():
            sys.exit("no clock wires in band %d's channel" % args.clock_band)
        caption = "band %d" % args.clock_band
        entries = [(CLOCK_WIRES, "clock nets"), (CLOCK_CELLS, "buffers, gates")]
        scale = 5
        greys = []

    legend = 16
    pixel = area.width() / args.width
    raster = Raster(layout, db.DBox(area.left, area.bottom - legend * pixel, area.right, area.top),
                    args.width)
    draw_layout(raster, layout, top, cells, macros, die)
    if args.changed_from is not None:
        raster.dim(0.5)
        raster.paint((110, 110, 110), raster.edge(macros))
        raster.paint(REMOVED_CELLS, raster.coverage(removed))
        raster.paint(ADDED_CELLS, raster.coverage(added))
    if args.rewired_from is not None:
        raster.dim(0.5)
        raster.paint((110, 110, 110), raster.edge(macros))
        raster.paint(ADDED_CELLS, raster.coverage(rewired))
    if args.spares:
        raster.dim(0.5)
        raster.paint((110, 110, 110), raster.edge(macros))
        # Each group is some 5 um wide, under two pixels at this scale, so it
        # is drawn as a square of 3 um around its cells
        raster.paint(ADDED_CELLS, raster.coverage(spares.sized(round(1.0 / layout.dbu)).merged()) > 0)
        raster.paint(REMOVED_CELLS, raster.coverage(revision.sized(round(2.0 / layout.dbu)).merged()) > 0)
    if args.clock_band is not None:
        raster.dim(0.4)
        raster.paint((110, 110, 110), raster.edge(macros))
        raster.paint(CLOCK_CELLS, raster.coverage(tree))
        raster.paint(CLOCK_WIRES, raster.coverage(wires) > 0)
    draw_legend(raster, legend, entries, caption, scale)

    keep = [BACKGROUND, TEXT, DIE_EDGE, MACRO_EDGE] + [colour for colour, _ in entries] + greys
    found, used = write_png(args.png, raster.image, args.colors, keep)
    print("%s: %d x %d pixels, %d colours reduced to %d, %d bytes"
          % (args.png, raster.width, raster.height, found, used, os.path.getsize(args.png)))


if __name__ == "__main__":
    main()
