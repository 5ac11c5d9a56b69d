#!/usr/bin/env python3
"""Worst slack of each mode and corner before and after the release 1.3 ECO, from sign-off's own figures.

Before: the figures line of a committed sign-off excerpt, from the release 1.3 configuration run on the release 1.1
layout. After: report.json of the release 1.3 run. Prints setup and hold of every mode at every corner, and fails
when a figure is missing or unreadable, when worst setup at SS or worst hold at FF or SS of any mode is negative
after the ECO, or when one of those figures of func is worse after it than before by more than the tolerance.
"""
import argparse
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
# the figures that the ECO must keep met, and in func must not make worse
JUDGED = [("setup", "SS"), ("hold", "FF"), ("hold", "SS")]


def figures_from_excerpt(path):
    with open(path) as text:
        lines = [line for line in text if line.startswith("figures:")]
    if not lines:
        raise SystemExit(f"FAIL eco_slack_compare: {path} has no figures line")
    figures = {}
    for word in lines[-1].split()[1:]:
        name, _, value = word.partition("=")
        try:
            figures[name] = float(value)
        except ValueError:
            raise SystemExit(f"FAIL eco_slack_compare: {path}: unreadable figure {word!r}")
    return figures


def figures_from_report(path):
    with open(path) as report:
        data = json.load(report)
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise SystemExit(f"FAIL eco_slack_compare: {path} has no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="sign-off excerpt with a figures line")
    parser.add_argument("--after", required=True, help="report.json of the run after the ECO")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="how much worse a judged func figure may read after the ECO")
    args = parser.parse_args()

    before = figures_from_excerpt(args.before)
    after = figures_from_report(args.after)
    failures = []
    print(f"{'mode':6} {'corner':6} {'check':6} {'before_ps':>10} {'after_ps':>10} {'change_ps':>10}")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in before or name not in after:
                    failures.append(f"{name} missing ({'before' if name not in before else 'after'})")
                    continue
                old, new = 1000 * before[name], 1000 * float(after[name])
                judged = (check, corner) in JUDGED
                print(f"{mode:6} {corner:6} {check:6} {old:10.1f} {new:10.1f} {new - old:+10.1f}"
                      + ("  judged" if judged else ""))
                if judged and new < 0:
                    failures.append(f"{mode} {check} at {corner} is {new:.1f} ps after the ECO")
                if judged and mode == "func" and new < old - args.tolerance_ps:
                    failures.append(f"func {check} at {corner} is worse after the ECO: {old:.1f} to {new:.1f} ps")
    for failure in failures:
        print(f"FAIL eco_slack_compare: {failure}")
    if failures:
        return 1
    print("PASS eco_slack_compare: the judged figures are met after the ECO, and no func figure is worse by more "
          f"than {args.tolerance_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
