#!/usr/bin/env python3
"""Failing endpoints by class of path, from the table that flow/scripts/path_classes.tcl writes."""

import argparse
import csv
import re
import sys

MACRO = re.compile(r"(\.port\.bank\.macro|\.table_macro\.macro)/")
READ_DATA = re.compile(r"^buffer\[\d\]\.bank\[\d\]\.port\.read_data")
PORT_REGISTER = re.compile(r"^(buffer\[\d\]\.bank\[\d\]|result_table\[\d\])\.port\.")

# first match wins
CLASSES = [
    ("crossings", lambda s, e: "synchronizer.first_stage" in e or "hold_data" in s or s in ("rst_n", "presetn")),
    ("guide port", lambda s, e: s.startswith("lum_") or e == "lum_tready"),
    ("depth port", lambda s, e: s == "dep_tready" or e.startswith("dep_")),
    ("pixel port", lambda s, e: s.startswith("pix_") or e == "pix_tready"),
    ("APB and scan ports", lambda s, e: re.match(r"(apb_|scan_)", s) or re.match(r"(apb_|scan_)", e)),
    ("macro reads into the blur window", lambda s, e: (MACRO.search(s) or READ_DATA.match(s)) and e.startswith("blur.")),
    ("macro reads into the splat merge",
     lambda s, e: (MACRO.search(s) or READ_DATA.match(s)) and e.startswith("splat_merge.")),
    ("macro reads, other", lambda s, e: MACRO.search(s) or READ_DATA.match(s)),
    ("macro inputs", lambda s, e: MACRO.search(e)),
    ("writes into the bank and table ports", lambda s, e: PORT_REGISTER.match(e)),
    ("splat accumulate", lambda s, e: e.startswith("splat_accumulate.")),
    ("blur lane arithmetic", lambda s, e: e.startswith("blur.")),
    ("decide", lambda s, e: e.startswith("decide.")),
    ("splat merge, other", lambda s, e: e.startswith("splat_merge.")),
    ("slice", lambda s, e: e.startswith("slice.")),
    ("cost", lambda s, e: e.startswith("cost.")),
    ("other", lambda s, e: True),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    raise AssertionError("no class")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True)
    args = parser.parse_args()

    rows = {name: [] for name, _ in CLASSES}
    worst_path = {}
    with open(args.endpoints) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack", "start", "end"]:
            sys.exit(f"FAIL path classes: unexpected header {header} in {args.endpoints}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[0])
                start, end = fields[1], fields[2]
            except (ValueError, IndexError):
                sys.exit(f"FAIL path classes: line {number} of {args.endpoints} unparsed: {line!r}")
            name = classify(start, end)
            rows[name].append(slack)
            if name not in worst_path or slack < worst_path[name][0]:
                worst_path[name] = (slack, start, end)

    writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
    writer.writerow(["class", "endpoints", "worst_ps", "total_ps", "worst_start", "worst_end"])
    total = 0
    for name, _ in CLASSES:
        slacks = rows[name]
        if not slacks:
            continue
        total += len(slacks)
        slack, start, end = worst_path[name]
        writer.writerow([name, len(slacks), f"{min(slacks):.1f}", f"{sum(slacks):.1f}", start, end])
    writer.writerow(["all", total, "", "", "", ""])


if __name__ == "__main__":
    main()
