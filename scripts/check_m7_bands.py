#!/usr/bin/env python3
import argparse
import os
import re
import sys

import check_floorplan


def abstract_m7_shapes(path, top):
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if not match:
        raise ValueError(f"no MACRO {top} in {path}")
    shapes, owner, layer = [], None, None
    for line in match.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            owner, layer = (f"pin {words[1]}" if words[0] == "PIN" else "obstruction"), None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "M7":
            x1, y1, x2, y2 = (float(value) for value in words[-4:])
            shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), f"abstract {owner}"))
        elif words[0] in ("POLYGON", "VIA") and layer == "M7":
            raise ValueError(f"{path}: {words[0]} on M7 is not read")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--top", default="kyllini_sde")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FAIL M7 bands: FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, check_floorplan.PLATFORM_LEF)
    failures = check_floorplan.Failures()
    try:
        lefs = check_floorplan.read_lefs([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                                          if name.startswith(("asap7_tech", "asap7sc7p5t_28_", "fakeram"))])
        settings = check_floorplan.read_settings(args.config)
        design = check_floorplan.Design(args.layout, lefs)
        if not design.rows:
            raise ValueError(f"no rows in {args.layout}")
        abstract = abstract_m7_shapes(args.lef, args.top)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        sys.exit(f"FAIL M7 bands: {type(error).__name__}: {error}")

    # band geometry and the layout's shapes on the bands
    share = check_floorplan.check_bands(design, settings, failures)
    layout_hits = check_floorplan.shapes_on_bands(design.m7_bands, design.m7_shapes)

    # the abstract must show the bands open to the routes above
    abstract_hits = check_floorplan.shapes_on_bands(design.m7_bands, abstract)
    for shape, band in abstract_hits[:5]:
        failures.append(f"{shape[4]} at x {shape[0]:.3f}..{shape[2]:.3f} covers the band at {band[0]:.3f}")

    for failure in failures:
        print(failure)
    figure = (f"{len(design.m7_bands)} bands over {100 * (share or 0):.1f}% of the core width; "
              f"{len(layout_hits)} of {len(design.m7_shapes)} layout M7 shapes and "
              f"{len(abstract_hits)} of {len(abstract)} abstract M7 shapes on them")
    if failures:
        sys.exit(f"FAIL M7 bands: {figure}")
    print(f"PASS M7 bands: {figure}")


if __name__ == "__main__":
    main()
