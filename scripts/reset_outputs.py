#!/usr/bin/env python3
import argparse
import re
import sys

CONTROLS = ("pix_tready", "lum_tready", "dep_tvalid", "dep_tlast", "dep_tuser", "apb_pready", "apb_pslverr")
LINE = re.compile(r"reset output (\w+): clock (\w+), known from cycle (-?\d+), unknown in (\d+) cycles after cycle (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        sys.exit(f"FAIL reset {args.label}: {error}")
    results = {match.group(1): match.groups()[1:] for match in LINE.finditer(log)}

    failures = []
    latest = 0
    for name in CONTROLS:
        if name not in results:
            failures.append(f"{name}: no result in the simulation log")
            continue
        clock, first, late, bound = results[name]
        if int(first) < 0 or int(late) > 0:
            failures.append(f"{name} ({clock}): unknown in {late} cycles after cycle {bound} of reset")
        latest = max(latest, int(first))
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    if args.status != 0:
        failures.append(f"the simulation ended with status {args.status}: {errors[0] if errors else 'no message'}")

    for failure in failures:
        print(failure)
    if failures:
        sys.exit(f"FAIL reset {args.label}: {len(failures)} problems among {len(CONTROLS)} control outputs")
    bound = results[CONTROLS[0]][3]
    print(f"PASS reset {args.label}: {len(CONTROLS)} control outputs known from cycle {latest} of reset "
          f"(bound {bound}) through the check window")


if __name__ == "__main__":
    main()
