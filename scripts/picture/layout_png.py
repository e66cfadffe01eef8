#!/usr/bin/env python3
"""Picture of the final DEF: SRAMs by instance, standard-cell density and clock gates, without fill, taps or supply grid.

Usage: layout_png.py 6_final.def layout.png [--width 900]
"""
import argparse
import os
import re
import sys

import numpy

import klayout.db as db
import klayout.lay as lay

SRAMS = ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE_GROUP = re.compile(r"^(spare_g\d+)_")
SITE = 0.054
ROW = 0.27
TILE_SITES = 20
TILE_ROWS = 4

# Density shades, upper bound of the cell area share and colour
SHADES = [
    (0.40, 0xDCE9F5),
    (0.52, 0xA9C8E6),
    (0.60, 0x6F9FD2),
    (0.68, 0x3A72B5),
    (1.01, 0x17427A),
]
SRAM_FILL = 0xD9D9D9
OUTLINE = 0x303030
GATE = 0xD62728
TEXT = 0x202020
SPARE = 0xFF9F1C


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = 1000.0
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not match or not section:
        sys.exit("layout_png: no COMPONENTS or DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    parts = []
    for entry in section.group(1).split(";"):
        found = pattern.search(entry)
        if found:
            name, master, x, y, orient = found.groups()
            parts.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, parts


def footprint(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return x, y, x + width, y + height


def density(die, boxes):
    # Cells stand on sites and rows, so a grid of sites gives their area exactly
    columns = int(round((die[2] - die[0]) / SITE))
    rows = int(round((die[3] - die[1]) / ROW))
    grid = numpy.zeros((rows, columns), dtype=numpy.float32)
    for left, bottom, right, top in boxes:
        first = int(round((left - die[0]) / SITE))
        last = int(round((right - die[0]) / SITE))
        low = int(round((bottom - die[1]) / ROW))
        high = int(round((top - die[1]) / ROW))
        grid[low:high, first:last] = 1
    rows -= rows % TILE_ROWS
    columns -= columns % TILE_SITES
    tiles = grid[:rows, :columns].reshape(rows // TILE_ROWS, TILE_ROWS, columns // TILE_SITES, TILE_SITES).mean(axis=(1, 3))

    # Mean over each tile and its eight neighbours, or single cells read as noise
    padded = numpy.pad(tiles, 1)
    smooth = sum(padded[1 + down:1 + down + tiles.shape[0], 1 + across:1 + across + tiles.shape[1]]
                 for down in (-1, 0, 1) for across in (-1, 0, 1)) / 9
    return numpy.where(tiles > 0, smooth, 0)


def add_label(cell, layer, text, x, y, height, dbu, vertical=False, align=db.Text.HAlignCenter):
    label = db.Text(text, db.Trans(db.Trans.R90 if vertical else db.Trans.R0, int(round(x / dbu)), int(round(y / dbu))))
    label.size = int(round(height / dbu))
    label.halign = align
    label.valign = db.Text.VAlignCenter
    cell.shapes(layer).insert(label)


def clear_of(srams, y, start, end):
    return not any(box[1] - 1 < y < box[3] + 1 and box[0] < end and start < box[2] for _, box in srams)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(kit, name + ".lef") for name in SRAMS]
    missing = [path for path in lefs + [args.def_file] if not os.path.exists(path)]
    if missing:
        sys.exit("layout_png: missing " + ", ".join(missing))
    sizes = lef_sizes(lefs)
    die, parts = read_def(args.def_file)
    unknown = sorted({master for _, master, _, _, _ in parts if master not in sizes})
    if unknown:
        sys.exit("layout_png: masters without a LEF size: " + ", ".join(unknown[:5]))

    srams = [(name, footprint(sizes, master, x, y, orient)) for name, master, x, y, orient in parts if master in SRAMS]
    gates = [(name, footprint(sizes, master, x, y, orient)) for name, master, x, y, orient in parts
             if CLOCK_GATE.match(master)]
    cells = [footprint(sizes, master, x, y, orient) for name, master, x, y, orient in parts
             if master not in SRAMS and not PHYSICAL.match(master)]
    groups = {}
    for name, master, x, y, orient in parts:
        found = SPARE_GROUP.match(name)
        if found:
            left, bottom, right, top_edge = footprint(sizes, master, x, y, orient)
            groups.setdefault(found.group(1), []).append(((left + right) / 2, (bottom + top_edge) / 2))
    if len(srams) != 7:
        sys.exit("layout_png: %d SRAMs in %s, 7 expected" % (len(srams), args.def_file))
    shares = density(die, cells)

    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("picture")
    layers = {}
    for index in range(len(SHADES)):
        layers["shade%d" % index] = layout.layer(1, index)
    for name, number in (("sram", 2), ("gate", 3), ("die", 4), ("text", 5), ("spare", 6)):
        layers[name] = layout.layer(number, 0)

    def box_of(left, bottom, right, top_edge):
        return db.Box(int(round(left / dbu)), int(round(bottom / dbu)), int(round(right / dbu)), int(round(top_edge / dbu)))

    # Density tiles, merged shade by shade
    tile_width = TILE_SITES * SITE
    tile_height = TILE_ROWS * ROW
    lower = 0.02
    for index, (upper, _) in enumerate(SHADES):
        region = db.Region()
        for row, column in zip(*numpy.nonzero((shares > lower) & (shares <= upper))):
            left = die[0] + column * tile_width
            bottom = die[1] + row * tile_height
            region.insert(box_of(left, bottom, left + tile_width, bottom + tile_height))
        top.shapes(layers["shade%d" % index]).insert(region.merged())
        lower = upper

    # SRAMs, named by the instance that holds the macro
    for name, (left, bottom, right, top_edge) in srams:
        top.shapes(layers["sram"]).insert(box_of(left, bottom, right, top_edge))
        label = name.split(".")[0]
        vertical = (top_edge - bottom) > 1.5 * (right - left)
        across = top_edge - bottom if vertical else right - left
        size = min(4.0, 0.8 * across / (0.85 * len(label)))
        add_label(top, layers["text"], label, (left + right) / 2, (bottom + top_edge) / 2, size, dbu, vertical)

    # Clock gates, named without u_cg_, with the label beside the mark where no SRAM is in the way
    mark = 1.0
    size = 3.0
    for name, (left, bottom, right, top_edge) in gates:
        x = (left + right) / 2
        y = (bottom + top_edge) / 2
        top.shapes(layers["gate"]).insert(box_of(x - mark, y - mark, x + mark, y + mark))
        label = re.sub(r"^u_cg_|\.u_icg$", "", name)
        reach = 0.85 * size * len(label) + 4 * mark
        if clear_of(srams, y, x, x + reach):
            add_label(top, layers["text"], label, x + 1.6 * mark, y, size, dbu, align=db.Text.HAlignLeft)
        elif clear_of(srams, y, x - reach, x):
            add_label(top, layers["text"], label, x - 1.6 * mark, y, size, dbu, align=db.Text.HAlignRight)
        else:
            add_label(top, layers["text"], label, x, y - mark - size, size, dbu)

    # Spare groups, a ring at each group's centroid
    ring = 1.4
    for points in groups.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        outer = db.Region(box_of(x - ring, y - ring, x + ring, y + ring))
        top.shapes(layers["spare"]).insert(outer - db.Region(box_of(x - ring + 0.5, y - ring + 0.5, x + ring - 0.5, y + ring - 0.5)))

    # Legend below the die
    step = 30.0
    y = die[1] - 6.0
    for index, (upper, _) in enumerate(SHADES):
        x = die[0] + 2.0 + index * step
        top.shapes(layers["shade%d" % index]).insert(box_of(x, y - 1.8, x + 6.0, y + 1.8))
        low = 2 if index == 0 else int(round(100 * SHADES[index - 1][0]))
        text = "%d-%d%%" % (low, round(100 * upper)) if upper < 1 else "over %d%%" % low
        add_label(top, layers["text"], text, x + 7.0, y, 3.0, dbu, align=db.Text.HAlignLeft)
    x = die[0] + 2.0 + len(SHADES) * step
    top.shapes(layers["gate"]).insert(box_of(x + 2.0, y - mark, x + 2.0 + 2 * mark, y + mark))
    add_label(top, layers["text"], "clock gate u_cg_*", x + 5.0, y, 3.0, dbu, align=db.Text.HAlignLeft)
    legend_bottom = die[1] - 10.0
    if groups:
        x = die[0] + 2.0
        y -= 6.0
        outer = db.Region(box_of(x + 2.0 - ring, y - ring, x + 2.0 + ring, y + ring))
        top.shapes(layers["spare"]).insert(outer - db.Region(box_of(x + 2.5 - ring, y - ring + 0.5, x + 1.5 + ring, y + ring - 0.5)))
        add_label(top, layers["text"], "spare-cell group", x + 5.0, y, 3.0, dbu, align=db.Text.HAlignLeft)
        legend_bottom -= 6.0

    die_box = box_of(*die)
    inside = die_box.enlarged(-int(0.5 / dbu), -int(0.5 / dbu))
    top.shapes(layers["die"]).insert(db.Region(die_box) - db.Region(inside))

    # Image
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#202020")
    index = view.show_layout(layout, False)
    styles = [("shade%d" % number, colour, colour, 0) for number, (_, colour) in enumerate(SHADES)]
    styles += [("sram", SRAM_FILL, OUTLINE, 2), ("gate", GATE, GATE, 1), ("die", OUTLINE, OUTLINE, 0),
               ("text", TEXT, TEXT, 1), ("spare", SPARE, SPARE, 1)]
    for name, fill, frame, width in styles:
        info = layout.get_info(layers[name])
        node = lay.LayerProperties()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    area = db.DBox(die[0] - 1.0, legend_bottom, die[2] + 1.0, die[3] + 1.0)
    view.zoom_box(area)
    height = max(1, int(args.width * area.height() / area.width()))
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, db.DBox(), False)
    print("layout_png: %d cells in %d x %d tiles, 7 SRAMs, %d clock gates, %d spare groups, wrote %s (%d x %d)"
          % (len(cells), shares.shape[1], shares.shape[0], len(gates), len(groups), args.png, args.width, height))


if __name__ == "__main__":
    main()
