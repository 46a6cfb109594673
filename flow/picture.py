#!/usr/bin/env python3
"""Pictures of a placed or routed DEF: the floorplan with its cells by kind, the placement density, or the clock tree."""

import argparse
import fnmatch
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from def_cells import ReadError, def_components, kit_lefs, lef_sizes  # noqa: E402

# COLOURS
BACKGROUND = (16, 16, 24)
OUTLINE = (230, 230, 230)
KINDS = {
    "logic": (70, 170, 90),
    "register": (70, 120, 230),
    "hold": (240, 150, 40),
    "clock": (240, 230, 60),
    "spare": (230, 60, 230),
}
CLUSTER_SPARE = (60, 230, 230)
OFFSET_COLOURS = [(250, 80, 60), (60, 230, 230), (250, 250, 250), (230, 60, 230)]
USED_SPARE = (250, 250, 250)
MACRO_FILL = (60, 60, 80)
DEPTH_COLOURS = [(250, 60, 50), (250, 110, 40), (250, 160, 40), (240, 210, 50), (200, 230, 60), (130, 220, 70),
                 (60, 210, 110), (50, 200, 180), (50, 170, 230), (60, 120, 240), (90, 90, 240), (120, 70, 220)]
OFFSET_CELL = (240, 60, 240)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"^(hold|eco_hold)\d+$", name):
        return "hold"
    if name.startswith("clkbuf") or master.startswith("ICG"):
        return "clock"
    if re.match(r"^(SDF|DFF|DHL|DLL)", master):
        return "register"
    return "logic"


def read_placement(path):
    """Die box, and (name, master, x, y, orient) of every placed component, in DEF units."""
    die = None
    units = None
    placed = []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                break
    if die is None or units is None:
        raise ReadError(path + " has no DIEAREA or UNITS")
    for name, master in def_components(path):
        placed.append((name, master))
    positions = {}
    with open(path) as design:
        inside = False
        statement = ""
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.search(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)), match.group(4))
            statement = ""
    return die, units, [(name, master) + positions[name] for name, master in placed if name in positions]


def read_nets(path):
    """Names of the top-level pins, and the (instance, pin) connections of every net, without its routing."""
    pins = set()
    nets = {}
    section = None
    connections = None
    with open(path) as design:
        for line in design:
            if line.startswith("PINS"):
                section = "pins"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                if section == "nets":
                    break
                section = None
            elif section == "pins":
                words = line.split()
                if words[:1] == ["-"]:
                    pins.add(words[1].replace("\\", ""))
            elif section == "nets":
                words = line.split(None, 2)
                if words[:1] == ["-"]:
                    connections = nets.setdefault(words[1].replace("\\", ""), [])
                    line = words[2] if len(words) > 2 else ""
                elif connections is None or words[:1] != ["("]:
                    connections = None
                    continue

                # The connections end at the first option or at the end of the statement
                parts = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
                connections += [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(parts[0])]
                if len(parts) > 1:
                    connections = None
    return pins, nets


def lef_dimensions(paths):
    dimensions = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    dimensions[macro] = (float(words[1]), float(words[3]))
    return dimensions


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def box(pixels, left, bottom, right, top, colour, fill=False):
    height, width, _ = pixels.shape
    x0, x1 = max(0, int(left)), min(width, max(int(left) + 1, int(right)))
    y0, y1 = max(0, height - max(int(bottom) + 1, int(top))), min(height, height - int(bottom))
    if fill:
        pixels[y0:y1, x0:x1] = colour
    else:
        pixels[y0:y1, x0] = colour
        pixels[y0:y1, x1 - 1] = colour
        pixels[y0, x0:x1] = colour
        pixels[y1 - 1, x0:x1] = colour


def segment(pixels, start, end, colour):
    height, width, _ = pixels.shape
    steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
    columns = numpy.linspace(start[0], end[0], steps).astype(int).clip(0, width - 1)
    rows = (height - 1 - numpy.linspace(start[1], end[1], steps).astype(int)).clip(0, height - 1)
    pixels[rows, columns] = colour


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--kind", choices=["floorplan", "density", "spares", "offsets", "tree"], default="floorplan")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--bin", type=float, default=5.4, help="density bin in um")
    parser.add_argument("--used", help="with --kind spares: a change's plan, whose spares are marked")
    parser.add_argument("--schedule", help="with --kind offsets: the skew schedule, whose registers are marked")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    macro_lefs = [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_128x64")]
    dimensions = lef_dimensions(kit_lefs() + macro_lefs)
    _, classes = lef_sizes(kit_lefs() + macro_lefs)
    die, units, placed = read_placement(arguments.def_file)
    if not placed:
        raise ReadError(arguments.def_file + " has no placed component")

    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = arguments.width / die_width
    width = arguments.width
    height = int(round(die_height * scale))

    # CELLS AND MACROS
    cells = []
    registers = []
    macros = []
    groups = {}
    spare_boxes = {}
    centres = {}
    for name, master, x, y, orient in placed:
        if master not in dimensions:
            raise ReadError("no LEF size for %s (%s)" % (master, name))
        size_x, size_y = dimensions[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        left = (x - die[0]) / units
        bottom = (y - die[1]) / units
        centres[name] = ((left + size_x / 2) * scale, (bottom + size_y / 2) * scale)
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((left, bottom, size_x, size_y))
        elif not re.match(r"(FILLER|TAPCELL|DECAP)", master):
            cells.append((left, bottom, size_x, size_y, kind_of(name, master)))
            if kind_of(name, master) == "register":
                registers.append((name, left, bottom, size_x, size_y))
        if name.startswith("spare_"):
            spare_boxes[name] = (left, bottom, left + size_x, bottom + size_y)
            group = groups.setdefault(name.split("_")[1], [left, bottom, left + size_x, bottom + size_y])
            group[:] = [min(group[0], left), min(group[1], bottom), max(group[2], left + size_x), max(group[3], bottom + size_y)]

    pixels = numpy.zeros((height, width, 3))
    pixels[:] = BACKGROUND
    for left, bottom, size_x, size_y in macros:
        box(pixels, left * scale, bottom * scale, (left + size_x) * scale, (bottom + size_y) * scale, MACRO_FILL, fill=True)

    if arguments.kind in ("floorplan", "spares", "offsets", "tree"):
        # Cells are smaller than a pixel, so each pixel takes the colours of its cells weighted by their area
        coverage = numpy.zeros((height, width, len(KINDS)))
        kinds = list(KINDS)
        for left, bottom, size_x, size_y, kind in cells:
            column = min(width - 1, int((left + size_x / 2) * scale))
            row = min(height - 1, height - 1 - int((bottom + size_y / 2) * scale))
            coverage[row, column, kinds.index(kind)] += size_x * size_y * scale * scale
        total = coverage.sum(axis=2)
        mixed = coverage @ numpy.array([KINDS[kind] for kind in kinds], dtype=float)
        occupied = total > 0
        weight = numpy.minimum(1.0, total)[..., None] * {"floorplan": 1.0, "tree": 0.15}.get(arguments.kind, 0.35)
        colour = numpy.where(occupied[..., None], mixed / numpy.maximum(total, 1e-9)[..., None], 0)
        pixels = numpy.where(occupied[..., None], weight * colour + (1 - weight) * pixels, pixels)
        legend = [(kind, KINDS[kind]) for kind in kinds]
        if arguments.kind == "offsets":
            # The registers of each row of the schedule, each as a box a little larger than the cell
            if not arguments.schedule:
                raise ReadError("--kind offsets needs --schedule")
            rows = []
            for line in open(arguments.schedule):
                if line.strip() and not line.startswith("#"):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 4:
                        raise ReadError("unparsed schedule line: " + line.strip())
                    rows.append(fields)
            if not rows:
                raise ReadError(arguments.schedule + " plans no offset")
            legend = []
            for index, (clock, patterns, offset, _) in enumerate(rows):
                colour = OFFSET_COLOURS[index % len(OFFSET_COLOURS)]
                marked = [item for item in registers if any(fnmatch.fnmatchcase(item[0], pattern) for pattern in patterns.split())]
                if not marked:
                    raise ReadError("no register of the layout matches %s" % patterns)
                for _, left, bottom, size_x, size_y in marked:
                    box(pixels, left * scale - 1, bottom * scale - 1, (left + size_x) * scale + 1, (bottom + size_y) * scale + 1, colour, fill=True)
                legend.append(("%s %s ps" % (clock, offset), colour))
                print("picture: %d registers of %s at %s ps" % (len(marked), patterns, offset))
        if arguments.kind == "tree":
            # CLOCK TREE
            # Followed level by level from the pin, through buffers, the mux (the first other cell) and clock gates.
            # Only the outputs of cells reached from lclk are followed, so the mux's scan clock side stays out.
            pins, nets = read_nets(arguments.def_file)
            if "lclk" not in pins:
                raise ReadError(arguments.def_file + " has no pin lclk")
            start = [name for name, connections in nets.items() if ("PIN", "lclk") in connections]
            if not start:
                raise ReadError(arguments.def_file + " has no net on the pin lclk")
            driven = {connection: name for name, connections in nets.items() for connection in connections}
            masters = {name: master for name, master, _, _, _ in placed}
            pin_cells = [instance for instance, _ in nets[start[0]] if instance != "PIN"]
            depths = {}
            edges = []
            reached = []
            macro_pins = 0
            others = 0
            mux = None
            level = [(start[0], None)]
            while level:
                following = []
                for net, driver in level:
                    depth = depths.get(driver, -1)
                    for instance, pin in nets[net]:
                        master = masters.get(instance, "")
                        if re.match(r"(DFF|SDF)", master) and pin == "CLK":
                            reached.append((instance, depth))
                            continue
                        if classes.get(master, "").startswith("BLOCK") and pin in ("clk", "wclk", "rclk"):
                            macro_pins += 1
                            continue
                        if instance in depths or instance == "PIN":
                            continue
                        if pin == "A" and (master.startswith("BUF") or instance.startswith("clkbuf_offset_")):
                            output = "Y"
                        elif master.startswith("ICG") and pin == "CLK":
                            output = "GCLK"
                        elif mux is None and master.startswith("OA222"):
                            output = "Y"
                            mux = instance
                        else:
                            others += 1
                            continue
                        depths[instance] = -1 if mux is None else 0 if instance == mux else depth + 1
                        if driver is not None:
                            edges.append((driver, instance))
                        if (instance, output) in driven:
                            following.append((driven[(instance, output)], instance))
                level = following
            if not reached:
                raise ReadError("no register of %s is clocked from lclk" % arguments.def_file)

            # DOTS, LINES AND MARKERS
            # The cells before the mux take the colour of the mux
            last = len(DEPTH_COLOURS) - 1
            deepest = max(depths.values(), default=-1)
            shades = {depth: DEPTH_COLOURS[min(max(depth, 0), last)] for depth in range(-1, deepest + 1)}
            for name, depth in reached:
                column = min(width - 1, int(centres[name][0]))
                row = min(height - 1, height - 1 - int(centres[name][1]))
                pixels[row, column] = 0.5 * pixels[row, column] + 0.5 * numpy.array(shades[depth])
            for driver, load in edges:
                segment(pixels, centres[driver], centres[load], shades[depths[driver]])
            for name, depth in depths.items():
                x, y = centres[name]
                if name == mux or name in pin_cells:
                    continue
                if name.startswith("clkbuf_offset_"):
                    box(pixels, x - 1, y - 1, x + 2, y + 2, OFFSET_CELL, fill=True)
                elif masters[name].startswith("ICG"):
                    box(pixels, x - 2, y - 2, x + 3, y + 3, shades[depth])
                else:
                    box(pixels, x - 1, y - 1, x + 2, y + 2, shades[depth], fill=True)
            for name in pin_cells + [mux] if mux else pin_cells:
                x, y = centres[name]
                box(pixels, x - 4, y - 4, x + 5, y + 5, OUTLINE, fill=True)
            legend = [("depth %d" % depth, DEPTH_COLOURS[depth]) for depth in range(min(deepest, last) + 1)]
            counts = [list(depths.values()).count(index) for index in range(deepest + 1)]
            print("picture: lclk tree of %d cells, %d before the mux %s; by depth from the mux: %s"
                  % (len(depths), list(depths.values()).count(-1), mux, " ".join("%d:%d" % item for item in enumerate(counts))))
            print("picture: %d clock gates, %d offset cells, %d registers, %d macro clock pins, deepest level %d, %d other loads"
                  % (sum(1 for name in depths if masters[name].startswith("ICG")),
                     sum(1 for name in depths if name.startswith("clkbuf_offset_")), len(reached), macro_pins, deepest, others))
        if arguments.kind == "spares":
            # Each group as a box a little larger than its strip, the cluster in its own colour
            if not groups:
                raise ReadError(arguments.def_file + " holds no spare cell")
            for name, (left, bottom, right, top) in sorted(groups.items()):
                colour = CLUSTER_SPARE if name.startswith("c") else KINDS["spare"]
                box(pixels, left * scale - 2, bottom * scale - 2, right * scale + 2, top * scale + 2, colour, fill=True)
            legend = [("grid", KINDS["spare"]), ("cluster", CLUSTER_SPARE)]
            print("picture: %d spare groups" % len(groups))
            if arguments.used:
                # Each spare that the change uses as a box of its own around the cell
                used = [line.split("\t")[0] for line in open(arguments.used) if line.startswith("spare_")]
                missing = [name for name in used if name not in spare_boxes]
                if not used or missing:
                    raise ReadError("%s names %d spares, %d of them not in the layout" % (arguments.used, len(used), len(missing)))
                for name in used:
                    left, bottom, right, top = spare_boxes[name]
                    box(pixels, left * scale - 3, bottom * scale - 3, right * scale + 3, top * scale + 3, USED_SPARE, fill=True)
                legend.append(("used", USED_SPARE))
                print("picture: %d spares used by the change" % len(used))
    else:
        # Standard-cell area over each bin's free area
        bins_x = int(numpy.ceil(die_width / arguments.bin))
        bins_y = int(numpy.ceil(die_height / arguments.bin))
        used = numpy.zeros((bins_y, bins_x))
        for left, bottom, size_x, size_y, _ in cells:
            used[int((bottom + size_y / 2) / arguments.bin), int((left + size_x / 2) / arguments.bin)] += size_x * size_y
        blocked = numpy.zeros((bins_y, bins_x))
        for left, bottom, size_x, size_y in macros:
            for row in range(int(bottom / arguments.bin), min(bins_y, int(numpy.ceil((bottom + size_y) / arguments.bin)))):
                for column in range(int(left / arguments.bin), min(bins_x, int(numpy.ceil((left + size_x) / arguments.bin)))):
                    low_x = max(left, column * arguments.bin)
                    high_x = min(left + size_x, (column + 1) * arguments.bin)
                    low_y = max(bottom, row * arguments.bin)
                    high_y = min(bottom + size_y, (row + 1) * arguments.bin)
                    blocked[row, column] += max(0, high_x - low_x) * max(0, high_y - low_y)
        free = numpy.maximum(arguments.bin * arguments.bin - blocked, 1e-9)
        density = numpy.where(free > 0.1 * arguments.bin * arguments.bin, used / free, 0)
        for row in range(bins_y):
            for column in range(bins_x):
                if density[row, column] <= 0:
                    continue
                level = min(1.0, density[row, column])
                colour = (40 + 215 * level, 60 + 120 * (1 - abs(2 * level - 1)), 200 * (1 - level))
                box(pixels, column * arguments.bin * scale, row * arguments.bin * scale,
                    min(width, (column + 1) * arguments.bin * scale), min(height, (row + 1) * arguments.bin * scale), colour, fill=True)
        legend = [("%d%%" % (100 * level), (40 + 215 * level, 60 + 120 * (1 - abs(2 * level - 1)), 200 * (1 - level)))
                  for level in (0.2, 0.5, 0.8, 1.0)]
        print("picture: density peak %.0f%%, bins over 90%%: %d of %d with cells"
              % (100 * density.max(), int((density > 0.9).sum()), int((density > 0).sum())))

    # OUTLINES
    for left, bottom, size_x, size_y in macros:
        box(pixels, left * scale, bottom * scale, (left + size_x) * scale, (bottom + size_y) * scale, OUTLINE)
    box(pixels, 0, 0, width, height, OUTLINE)

    # LEGEND
    # A small swatch per colour in the lower right corner, without text, since no font is at hand
    for index, (_, colour) in enumerate(legend):
        right = width - 6 - 14 * (len(legend) - 1 - index)
        box(pixels, right - 10, 6, right, 16, colour, fill=True)

    write_png(arguments.png_file, pixels)
    print("picture: %s, %d x %d pixels, %d cells, %d macros, swatches left to right: %s"
          % (arguments.png_file, width, height, len(cells), len(macros), ", ".join(name for name, _ in legend)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, ReadError) as error:
        print("FAIL: %s" % error)
        sys.exit(2)
