#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import Netlist, NetlistError

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def def_masters(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError(f"no COMPONENTS section in {path}")
    masters = [statement.split()[2] for statement in match.group(2).split(";") if statement.split()[:1] == ["-"]]
    if len(masters) != int(match.group(1)):
        raise ValueError(f"{path} declares {match.group(1)} components and lists {len(masters)}")
    return masters


def netlist_masters(path, top):
    return [master for master, _ in Netlist(path, top).instances.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--top", default="kyllini_sde")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="percent of counted cells")
    parser.add_argument("--rvt-min", type=float, default=30.0, help="percent of counted cells")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        else:
            masters = netlist_masters(args.design, args.top)
    except (OSError, ValueError, NetlistError) as error:
        sys.exit(f"FAIL vt mix: {error}")

    # standard cells with a function; macros, taps, fill and decap are left out
    flavours = Counter()
    skipped = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if not match:
            skipped["macros and other"] += 1
        elif master.startswith(PHYSICAL_ONLY):
            skipped["taps, fill and decap"] += 1
        else:
            flavours[NAMES[match.group(1)]] += 1
    counted = sum(flavours.values())
    if counted == 0:
        sys.exit(f"FAIL vt mix: no standard cells in {args.design}")

    shares = {name: 100.0 * flavours[name] / counted for name in ("SLVT", "LVT", "RVT")}
    figures = ", ".join(f"{name} {shares[name]:.1f}% ({flavours[name]})" for name in shares)
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "nothing"
    print(f"counted {counted} standard cells of {len(masters)} instances; left out {left_out}")
    failures = []
    if shares["SLVT"] > args.slvt_max:
        failures.append(f"SLVT over {args.slvt_max:.0f}%")
    if shares["RVT"] < args.rvt_min:
        failures.append(f"RVT under {args.rvt_min:.0f}%")
    if failures:
        sys.exit(f"FAIL vt mix: {figures}; {' and '.join(failures)}")
    print(f"PASS vt mix: {figures}; SLVT at most {args.slvt_max:.0f}%, RVT at least {args.rvt_min:.0f}%")


if __name__ == "__main__":
    main()
