#!/usr/bin/env python3
import argparse
import sys
import tomllib
from collections import defaultdict

PERIOD_SHARE = 0.05
MEAN_WINDOW_PS = 30.0
EXPECTED_GROUPS = {"pix", "lum", "dep", "apb"}


def periods(limits_path):
    limits = tomllib.load(open(limits_path, "rb"))
    found = {}
    for clock in limits["timing"]["clock"]:
        if "func" in clock.get("modes", ["func"]) and clock["name"] != "*":
            found.setdefault(clock["name"], 1000.0 * clock["period_ns"])
    return found


def read_arrivals(path):
    arrivals = defaultdict(list)
    groups = set()
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unparsed line")
        group, clock, _, early, late = fields
        arrivals[clock].append((float(early), float(late)))
        groups.add(group)
    missing = EXPECTED_GROUPS - groups
    if missing:
        raise ValueError(f"{path}: no registers on the ports {', '.join(sorted(missing))}_*")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corners", nargs="+", help="CORNER=ARRIVALS.tsv")
    parser.add_argument("--limits", default="signoff/kyllini_sde.limits.toml")
    parser.add_argument("--parasitics", default="extracted", help="what the timer had for wires, for the report")
    args = parser.parse_args()

    try:
        clock_periods = periods(args.limits)
        tables = {}
        for entry in args.corners:
            corner, _, path = entry.partition("=")
            tables[corner] = read_arrivals(path)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL port clock skew: {error}")

    print(f"{'corner':8} {'clock':6} {'registers':>9} {'mean':>8} {'min':>8} {'max':>8} {'skew':>7} {'off mean':>8} {'bound':>6}  (ps, late arrival)")
    failures = []
    worst = {}
    for corner, arrivals in tables.items():
        for clock, period in clock_periods.items():
            late = [pair[1] for pair in arrivals.get(clock, [])]
            if not late:
                failures.append(f"{corner} {clock}: no port registers")
                continue
            mean = sum(late) / len(late)
            deviation = max(abs(value - mean) for value in late)
            bound = max(PERIOD_SHARE * period, MEAN_WINDOW_PS)
            print(f"{corner:8} {clock:6} {len(late):9} {mean:8.1f} {min(late):8.1f} {max(late):8.1f} "
                  f"{max(late) - min(late):7.1f} {deviation:8.1f} {bound:6.1f}")
            if deviation > bound:
                failures.append(f"{corner} {clock}: a port register is {deviation:.1f} ps off the mean, bound {bound:.1f} ps")
            worst[clock] = max(worst.get(clock, 0.0), deviation)
    for failure in failures:
        print(failure)
    figures = ", ".join(f"{clock} {value:.1f} ps" for clock, value in worst.items())
    note = "" if args.parasitics == "extracted" else f" ({args.parasitics})"
    if failures:
        sys.exit(f"FAIL port clock skew{note}: largest distance from the mean {figures}")
    print(f"PASS port clock skew{note}: largest distance from the mean {figures}, "
          f"within {100 * PERIOD_SHARE:.0f}% of the period or {MEAN_WINDOW_PS:.0f} ps")


if __name__ == "__main__":
    main()
