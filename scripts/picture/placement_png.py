#!/usr/bin/env python3
"""Placement picture of a DEF, cells coloured by unit, for the README and runs/."""
import argparse
import os
import re
import struct
import sys
import zlib

import numpy

UNITS = [
    ("spare_", (0, 0, 0)),
    ("u_fft.", (214, 39, 40)),
    ("u_ws.", (255, 127, 14)),
    ("u_weighting.", (44, 160, 44)),
    ("u_slicer.", (31, 119, 180)),
    ("u_stream_", (148, 103, 189)),
    ("u_", (140, 86, 75)),
    ("", (190, 190, 190)),
]
MACRO = (60, 60, 60)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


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
    units = 1000.0
    die = None
    parts = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    section = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not section or not die:
        sys.exit("placement_png: no COMPONENTS or DIEAREA in " + path)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section.group(1).split(";"):
        found = pattern.search(entry)
        if found:
            name, master, x, y, orient = found.groups()
            parts.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, parts


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(kit, name + ".lef") for name in
             ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
    missing = [path for path in lefs + [args.def_file] if not os.path.exists(path)]
    if missing:
        sys.exit("placement_png: missing " + ", ".join(missing))
    sizes = lef_sizes(lefs)
    die, parts = read_def(args.def_file)

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)
    unknown = set()
    drawn = 0
    for name, master, x, y, orient in parts:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, tall = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        if master.startswith("fake"):
            colour = MACRO
        else:
            colour = next(rgb for prefix, rgb in UNITS if name.startswith(prefix))
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - int((y + tall - die[1]) * scale)
        bottom = max(top + 1, height - int((y - die[1]) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour
        drawn += 1
    if unknown:
        sys.exit("placement_png: masters without a LEF size: " + ", ".join(sorted(unknown)[:5]))
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(args.png, image)
    print("placement_png: %d instances drawn, %s (%d x %d)" % (drawn, args.png, args.width, height))


if __name__ == "__main__":
    main()
