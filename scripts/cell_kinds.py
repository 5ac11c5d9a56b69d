#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLOCK_TREE = ("clkbuf", "clkinv", "sram_clock_buffer")


def def_components(path):
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return components
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    sys.exit(f"cell_kinds: no COMPONENTS section in {path}")


def netlist_instances(path):
    text = open(path).read()
    names = re.findall(r"^\s*[A-Za-z_]\w*_ASAP7_75t_\w+\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, flags=re.M)
    if not names:
        sys.exit(f"cell_kinds: no standard cells in {path}")
    return {name.replace("\\", "") for name in names}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--macros", default="fakeram")
    args = parser.parse_args()

    components = def_components(args.layout)
    synthesized = netlist_instances(args.netlist)

    kinds = Counter()
    for name, master in components.items():
        if master.startswith(PHYSICAL) or name.startswith("PHY_EDGE"):
            continue
        if master.startswith(args.macros):
            continue
        if name in synthesized:
            kinds["scan flops" if master.startswith("SDF") else "logic"] += 1
        elif name.startswith("hold"):
            kinds["hold buffers"] += 1
        elif name.startswith(CLOCK_TREE):
            kinds["clock tree"] += 1
        else:
            kinds["repair buffers"] += 1

    placed = sum(kinds.values())
    missing = len(synthesized - set(components))
    print(f"synthesized {len(synthesized)}, of which {missing} were removed or renamed in layout")
    for kind in ("logic", "scan flops", "clock tree", "hold buffers", "repair buffers"):
        print(f"{kind:15s} {kinds[kind]:7d} {100 * kinds[kind] / placed:5.1f}%")
    print(f"{'placed':15s} {placed:7d}")


if __name__ == "__main__":
    main()
