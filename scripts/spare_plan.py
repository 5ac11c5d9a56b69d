#!/usr/bin/env python3
import argparse
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_macro_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, macro_sizes):
    units, macros, rows, pclk_sinks = 1000, [], [], []
    positions, masters, section, net = {}, {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "ROW":
            match = ROW.match(line)
            if match:
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, _ = match.groups()
            positions[name] = (int(x) / units, int(y) / units)
            masters[name] = master
            if master in macro_sizes:
                width, height = macro_sizes[master]
                left, bottom = int(x) / units, int(y) / units
                macros.append((left, bottom, left + width, bottom + height))
        elif section == "NETS":
            start = NET_START.match(line)
            if start:
                net = start.group(1)
            if net and "pclk" in net:
                for instance, pin in CONNECTION.findall(line):
                    if pin == "CLK" and masters.get(instance, "").startswith("SDF"):
                        pclk_sinks.append(positions[instance])
    if not macros or not rows:
        sys.exit(f"spare_plan: {path} has no macros or no rows")
    row_height = sorted({y for _, y, _ in rows})
    core = (min(x for x, _, _ in rows) / units, row_height[0] / units,
            max(right for _, _, right in rows) / units,
            (row_height[-1] + (row_height[-1] - row_height[-2])) / units)
    return core, macros, pclk_sinks


def regions(core, macros):
    # columns of macros from west to east; the gaps between them are the channels and the engine column
    spans = []
    for left, _, right, _ in sorted(macros):
        if spans and left <= spans[-1][1] + 1e-6:
            spans[-1][1] = max(spans[-1][1], right)
        else:
            spans.append([left, right])
    if len(spans) != 5:
        sys.exit(f"spare_plan: expected five macro columns, found {len(spans)}")
    bottom = min(b for _, b, _, _ in macros)
    top = max(t for _, _, _, t in macros)
    names = ["west_channel", "engine", "east_channel", "east"]
    found = [("west", core[0], spans[0][0], bottom, top)]
    for name, (west, east) in zip(names, zip(spans, spans[1:])):
        found.append((name, west[1], east[0], bottom, top))
    found.append(("east", spans[-1][1], core[2], bottom, top))
    found.append(("south", core[0], core[2], core[1], bottom))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="largest column and row, um")
    parser.add_argument("--pclk-reach", type=float, required=True,
                        help="a south group this close to a pclk scan register carries pclk flops, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    core, macros, pclk_sinks = read_def(args.def_file, read_macro_sizes(args.macro_lef))
    if not pclk_sinks:
        sys.exit("spare_plan: no scan register on a pclk net")
    groups = []
    for name, west, east, south, north in regions(core, macros):
        columns = max(1, math.ceil((east - west) / args.pitch - 1e-9))
        rows = max(1, math.ceil((north - south) / args.pitch - 1e-9))
        for row in range(rows):
            for column in range(columns):
                x = west + (column + 0.5) * (east - west) / columns
                y = south + (row + 0.5) * (north - south) / rows
                near = min(math.hypot(x - px, y - py) for px, py in pclk_sinks)
                groups.append((name, x, y, int(name == "south" and near <= args.pclk_reach)))

    with open(args.out, "w") as out:
        out.write("group\tregion\tx\ty\tpclk\n")
        for index, (name, x, y, pclk) in enumerate(groups):
            out.write(f"{index:02d}\t{name}\t{x:.3f}\t{y:.3f}\t{pclk}\n")
    counts = {}
    for name, _, _, _ in groups:
        counts[name] = counts.get(name, 0) + 1
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"spare_plan: {len(groups)} groups ({summary}), {sum(g[3] for g in groups)} with pclk flops")


if __name__ == "__main__":
    main()
