#!/usr/bin/env python3
"""Delay cells of the release 1.3 scan_en hold repair, from the scan_en paths of the release 1.1 layout at FF.

Reads the buffer tree table of flow/scripts/scan_en_paths.tcl. The tree runs from the port as a trunk of single
buffers to its first fanout buffer, whose loads head the branches. Each branch whose worst endpoint has less hold
slack than the target gets one delay cell ahead of the buffer that heads it: the smallest of the given cells whose
delay covers the shortfall and the margin. The margin allows for the new cell's wire and for the sharper slew
that the head buffer then gets. Branches that meet the target get nothing. Writes one row a delay cell.

Fails on a table that it can't read, on a tree without one root and one first fanout buffer, on a branch head that
is not a buffer, on a shortfall that no given cell covers, and when no branch is short (nothing to repair).
"""
import argparse
import csv
import sys


def read_table(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL eco_scan_en_plan: {path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise SystemExit(f"FAIL eco_scan_en_plan: {path} lacks the columns {', '.join(missing)}")
    return rows


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"FAIL eco_scan_en_plan: {what} is not a number: {text!r}")


def parse_cells(text):
    cells = []
    for entry in text.split():
        name, _, delay = entry.partition(":")
        if not name or not delay:
            raise SystemExit(f"FAIL eco_scan_en_plan: delay cell entry {entry!r} is not NAME:PS")
        cells.append((number(delay, f"delay of {name}"), name))
    if not cells:
        raise SystemExit("FAIL eco_scan_en_plan: no delay cells given")
    return sorted(cells)


def plan(tree, target, margin, cells):
    drivers = {row["driver"]: row for row in tree}
    children = {}
    for row in tree:
        if row["parent"] != "-":
            if row["parent"] not in drivers:
                raise SystemExit(f"FAIL eco_scan_en_plan: parent {row['parent']} of {row['driver']} not in the tree")
            children.setdefault(row["parent"], []).append(row["driver"])
    roots = [row["driver"] for row in tree if row["parent"] == "-"]
    if len(roots) != 1:
        raise SystemExit(f"FAIL eco_scan_en_plan: {len(roots)} roots in the tree")

    # down the trunk to the first buffer that drives more than one load
    trunk = [roots[0]]
    while True:
        row = drivers[trunk[-1]]
        below = children.get(trunk[-1], [])
        if int(row["fanout"]) > 1 or len(below) != 1:
            break
        trunk.append(below[0])
    fanout = trunk[-1]
    heads = sorted(children.get(fanout, []))
    if drivers[fanout]["cell"] == "port" or not heads:
        raise SystemExit(f"FAIL eco_scan_en_plan: no first fanout buffer below the port (trunk {' '.join(trunk)})")
    if int(drivers[fanout]["fanout"]) != len(heads):
        raise SystemExit(f"FAIL eco_scan_en_plan: {fanout} drives endpoints as well as branches")

    rows = []
    for head in heads:
        row = drivers[head]
        if not row["cell"].startswith("BUF"):
            raise SystemExit(f"FAIL eco_scan_en_plan: branch head {head} is a {row['cell']}, not a buffer")
        worst = number(row["worst_hold_below_ps"], f"worst hold below {head}")
        shortfall = target - worst
        if shortfall <= 0:
            continue
        fitting = [cell for cell in cells if cell[0] >= shortfall + margin]
        if not fitting:
            raise SystemExit(f"FAIL eco_scan_en_plan: branch {head} needs {shortfall:.1f} ps and a margin of "
                             f"{margin} ps, more than any delay cell gives")
        delay, cell = fitting[0]
        rows.append({"branch_head": head, "head_cell": row["cell"], "x_um": row["x_um"], "y_um": row["y_um"],
                     "endpoints": row["endpoints_below"], "worst_hold_ps": f"{worst:.1f}",
                     "shortfall_ps": f"{shortfall:.1f}", "delay_cell": cell, "cell_delay_ps": f"{delay:.1f}"})
    if not rows:
        raise SystemExit(f"FAIL eco_scan_en_plan: every branch meets {target} ps, nothing to repair")
    return trunk, heads, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tree", required=True, help="scan_en_<corner>_tree.tsv of the start layout")
    parser.add_argument("--target", type=float, required=True, help="hold slack (ps) that every endpoint is to reach")
    parser.add_argument("--margin", type=float, required=True, help="ps that a chosen cell gives beyond the shortfall")
    parser.add_argument("--cells", required=True, help="delay cells as NAME:PS, with their delay at the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tree = read_table(args.tree, ["driver", "parent", "cell", "fanout", "x_um", "y_um", "endpoints_below",
                                  "worst_hold_below_ps"])
    trunk, heads, rows = plan(tree, args.target, args.margin, parse_cells(args.cells))
    columns = ["branch_head", "head_cell", "x_um", "y_um", "endpoints", "worst_hold_ps", "shortfall_ps", "delay_cell",
               "cell_delay_ps"]
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/eco_scan_en_plan.py from {args.tree}; target {args.target} ps, margin "
                     f"{args.margin} ps; trunk {' '.join(trunk)}; {len(heads)} branches\n")
        writer = csv.DictWriter(handle, columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"eco_scan_en_plan: trunk {' '.join(trunk)}, {len(heads)} branches, {len(rows)} short of {args.target} ps: "
          + ", ".join(f"{row['branch_head']} {row['worst_hold_ps']} ps gets {row['delay_cell']}" for row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
