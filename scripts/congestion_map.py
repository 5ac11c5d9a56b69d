#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

import numpy

SCALE = 4  # pixels per um


def lef_sizes(directory):
    sizes = {}
    for name in sorted(os.listdir(directory)):
        if not name.startswith(("asap7sc7p5t_28_", "fakeram")):
            continue
        macro = None
        for line in open(os.path.join(directory, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                           (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
            out.write(struct.pack(">I", len(data)) + kind + data)
            out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description="Cell density of a placed DEF, its macros, and the gcells that "
                                     "the global router's congestion report lists, as a PNG.")
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("congestion_map: FLOW_HOME is not set")
    sizes = lef_sizes(os.path.join(flow_home, "platforms/asap7/lef"))
    text = open(args.placed).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups()]
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1

    # cell area in 2 um bins, shown as grey from empty to full
    density = numpy.zeros((int(die[3] / 2) + 1, int(die[2] / 2) + 1))
    macros = []
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", components):
        size = sizes.get(master)
        if size is None or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        x, y = float(x) / dbu, float(y) / dbu
        if master.startswith("fakeram"):
            macros.append((x, y, size))
        else:
            density[int(y / 2), int(x / 2)] += size[0] * size[1] / 4.0
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    shade = (numpy.clip(density, 0, 1) * 200 + 30).astype(numpy.uint8)
    grey = numpy.kron(shade, numpy.ones((2 * SCALE, 2 * SCALE), dtype=numpy.uint8))[:height, :width]
    image[:grey.shape[0], :grey.shape[1]] = grey[..., None]
    for x, y, (w, h) in macros:
        image[int(y * SCALE):int((y + h) * SCALE), int(x * SCALE):int((x + w) * SCALE)] = (200, 110, 140)

    # each listed gcell, widened to 2 um so that it shows
    count = 0
    for box in re.findall(r"bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)", open(args.report).read()):
        x1, y1, x2, y2 = (float(v) for v in box)
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        image[max(int((cy - 1) * SCALE), 0):int((cy + 1) * SCALE), max(int((cx - 1) * SCALE), 0):int((cx + 1) * SCALE)] = (255, 40, 40)
        count += 1
    write_png(args.out, image[::-1].copy())
    print(f"congestion map: {count} gcells over capacity, {len(macros)} macros, die {die[2]:.1f} x {die[3]:.1f} um, {args.out}")


if __name__ == "__main__":
    main()
