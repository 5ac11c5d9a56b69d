#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"(?:\s+\S+%)?\s*$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report_power at the typical corner")
    parser.add_argument("--label", required=True, help="for example before or after leakage recovery")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"FAIL leakage {args.label}: {error}")
    if "(Watts)" not in text:
        sys.exit(f"FAIL leakage {args.label}: {args.report} is no power report in watts")
    leakage = {match.group(1): float(match.group(4)) for match in ROW.finditer(text) if match.group(1) in GROUPS}
    missing = [group for group in GROUPS if group not in leakage]
    if missing:
        sys.exit(f"FAIL leakage {args.label}: no {', '.join(missing)} row in {args.report}")
    parts = sum(leakage[group] for group in GROUPS[:-1])
    if abs(parts - leakage["Total"]) > 0.01 * leakage["Total"] + 1e-9:
        sys.exit(f"FAIL leakage {args.label}: the rows add up to {parts:.3e} W, not the total {leakage['Total']:.3e} W")

    cells = leakage["Total"] - leakage["Macro"] - leakage["Pad"]
    print(f"PASS leakage {args.label}: {1e3 * leakage['Total']:.4f} mW at TT, "
          f"standard cells {1e3 * cells:.4f} mW, SRAM macros {1e3 * leakage['Macro']:.4f} mW")


if __name__ == "__main__":
    main()
