#!/usr/bin/env python3
import math
import os
import re
import sys

HEIGHT_STEP = 2.16
WIDTH_STEP = 0.216


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text)
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, flags=re.M)
    return modules, [m for m, _ in masters]


def scan_twin(master):
    twin = re.sub(r"^DFF([HL])Q(N?)x(\d)", r"SDF\1x\3", master)
    return twin if twin != master else None


def snap(value, step):
    return round(value / step) * step


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    env = os.environ
    sizes = lef_sizes(env["SC_LEFS"].split() + env["MACRO_LEFS"].split())
    macro_names = {env["BANK_MASTER"], env["TABLE_MASTER"]}

    modules, masters = netlist_masters(netlist)
    if len(modules) != 1:
        sys.exit(f"outline: expected one flat module in {netlist}, found {len(modules)}")

    cell_area = macro_area = 0.0
    cells = macros = 0
    unknown = set()
    for master in masters:
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        size = sizes.get(scan_twin(master) or master)
        if size is None:
            unknown.add(master)
            continue
        area = size[0] * size[1]
        if master in macro_names:
            macro_area += area
            macros += 1
        else:
            cell_area += area
            cells += 1
    if unknown:
        sys.exit("outline: no LEF size for " + " ".join(sorted(unknown)[:10]))
    if macros != 10:
        sys.exit(f"outline: expected 10 SRAM macros, found {macros}")

    utilization = float(env["CORE_UTILIZATION"]) / 100
    ratio = float(env["CORE_ASPECT_RATIO"])
    core_area = (cell_area + macro_area) / utilization
    # the height is a whole number of 2.16 um (8 rows, 45 M4 tracks), so that
    # an SRAM flush with the north edge lands on rows and tracks
    height = snap(math.sqrt(core_area / ratio), HEIGHT_STEP)
    width = snap(core_area / height, WIDTH_STEP)
    margin_x = float(env["CORE_MARGIN_X"])
    margin_y = float(env["CORE_MARGIN_Y"])

    lines = [
        f"# {cells} cells of {cell_area:.1f} um2 with scan flops, {macros} macros of {macro_area:.1f} um2",
        f"# {100 * (cell_area + macro_area) / (width * height):.1f}% of a {width:.3f} x {height:.3f} um core,"
        f" ratio {width / height:.3f}",
        f"set die_area {{0 0 {width + 2 * margin_x:.3f} {height + 2 * margin_y:.3f}}}",
        f"set core_area {{{margin_x:.3f} {margin_y:.3f} {width + margin_x:.3f} {height + margin_y:.3f}}}",
        "",
    ]
    with open(output, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines[:2]))


if __name__ == "__main__":
    main()
