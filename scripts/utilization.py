#!/usr/bin/env python3
import argparse
import os
import sys

import check_floorplan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the floorplan with scan flops and taps")
    parser.add_argument("--target", type=float, default=52.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FAIL utilization: FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, check_floorplan.PLATFORM_LEF)
    try:
        lefs = check_floorplan.read_lefs([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                                          if name.startswith(("asap7_tech", "asap7sc7p5t_28_", "fakeram"))])
        design = check_floorplan.Design(args.layout, lefs)
        if not design.rows or not design.components:
            raise ValueError(f"no rows or no components in {args.layout}")
        core = check_floorplan.core_box(design)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        fill = 0.0
        for master, _ in design.components.values():
            width, height = design.sizes[master]
            if master.startswith("FILLER"):
                fill += width * height
                continue
            kind = "taps" if master.startswith("TAPCELL") else "macros" if master.startswith("fakeram") else "cells"
            cells[kind] += width * height
    except (OSError, ValueError, KeyError, AttributeError) as error:
        sys.exit(f"FAIL utilization: {args.layout}: {type(error).__name__}: {error}")

    utilization = 100.0 * sum(cells.values()) / core_area
    parts = ", ".join(f"{kind} {area:.1f}" for kind, area in cells.items())
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2; {parts} um2"
          + (f", fill {fill:.1f} um2 left out" if fill else ""))
    outside = core_area - cells["macros"]
    print(f"standard cells and taps outside the macros: {100.0 * (cells['cells'] + cells['taps']) / outside:.1f}% "
          f"of {outside:.0f} um2")
    verdict = "PASS" if abs(utilization - args.target) <= args.tolerance else "FAIL"
    line = f"{verdict} utilization: {utilization:.2f}% of the core, target {args.target:.0f}% within {args.tolerance:.1f} points"
    if verdict == "FAIL":
        sys.exit(line)
    print(line)


if __name__ == "__main__":
    main()
