#!/usr/bin/env python3
import argparse
import statistics
import sys

# agreement asked of the hand-off SPEF
TOTAL_TOLERANCE = 0.01
NET_TOLERANCE = 0.05
NET_SHARE = 0.95


class SpefError(Exception):
    pass


def read_spef(path):
    """{net: [total, grounded, coupled, resistance, resistors]} in pF and ohms, names resolved."""
    names, nets = {}, {}
    net, section, in_map = None, None, False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                in_map = True
                continue
            if in_map:
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                in_map = False
            if words[0] == "*D_NET":
                if len(words) < 3:
                    raise SpefError(f"{path}:{number}: *D_NET without a total")
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]), 0.0, 0.0, 0.0, 0]
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net, section = None, None
            elif net is not None and section == "*CAP":
                if len(words) == 3:
                    nets[net][1] += float(words[2])
                elif len(words) == 4:
                    nets[net][2] += float(words[3])
                else:
                    raise SpefError(f"{path}:{number}: unread capacitor line")
            elif net is not None and section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{path}:{number}: unread resistor line")
                nets[net][3] += float(words[3])
                nets[net][4] += 1
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="the SPEF under test")
    parser.add_argument("--reference", required=True, help="the SPEF that it must agree with")
    parser.add_argument("--worst", type=int, default=8, help="nets listed that differ most")
    args = parser.parse_args()

    try:
        mine, theirs = read_spef(args.spef), read_spef(args.reference)
    except (OSError, ValueError, SpefError) as error:
        sys.exit(f"FAIL SPEF comparison: {error}")

    common = [net for net in theirs if net in mine]
    only_mine = sorted(set(mine) - set(theirs))
    only_theirs = sorted(set(theirs) - set(mine))
    totals = [sum(table[net][field] for net in common) for table in (mine, theirs) for field in range(4)]
    total_share = (totals[0] - totals[4]) / totals[4]
    ratios = {net: (mine[net][0] - theirs[net][0]) / theirs[net][0] for net in common if theirs[net][0] > 0}
    within = sum(abs(ratio) <= NET_TOLERANCE for ratio in ratios.values()) / len(ratios)
    median = statistics.median(abs(ratio) for ratio in ratios.values())

    print(f"nets: {len(mine)} under test, {len(theirs)} in the reference, {len(common)} in both")
    for label, field, unit in (("total capacitance", 0, "pF"), ("grounded capacitance", 1, "pF"),
                               ("coupling capacitance", 2, "pF"), ("resistance", 3, "ohm")):
        low, high = totals[field], totals[field + 4]
        share = (low - high) / high if high else 0.0
        print(f"{label}: {low:.4g} {unit} against {high:.4g} ({100 * share:+.2f}%)")
    resistors = (sum(mine[net][4] for net in common), sum(theirs[net][4] for net in common))
    print(f"resistors: {resistors[0]} against {resistors[1]}")
    print(f"per net: median difference {100 * median:.2f}%, {100 * within:.1f}% of nets within {100 * NET_TOLERANCE:.0f}%")
    differing = [net for net in ratios if mine[net][0] != theirs[net][0]]
    print(f"nets that differ most (total pF, under test against reference): {'' if differing else 'none differs'}")
    for net in sorted(differing, key=lambda net: -abs(mine[net][0] - theirs[net][0]))[:args.worst]:
        print(f"  {net}: {mine[net][0]:.5f} against {theirs[net][0]:.5f} ({100 * ratios[net]:+.1f}%), "
              f"grounded {mine[net][1]:.5f} against {theirs[net][1]:.5f}, "
              f"resistors {mine[net][4]} against {theirs[net][4]}")

    faults = []
    if abs(total_share) > TOTAL_TOLERANCE:
        faults.append(f"total capacitance {100 * total_share:+.2f}%, more than {100 * TOTAL_TOLERANCE:.0f}%")
    if within < NET_SHARE:
        faults.append(f"{100 * within:.1f}% of nets within {100 * NET_TOLERANCE:.0f}%, fewer than {100 * NET_SHARE:.0f}%")
    if only_theirs:
        faults.append(f"{len(only_theirs)} nets of the reference missing, such as {only_theirs[:3]}")
    if only_mine:
        print(f"note: {len(only_mine)} nets under test only, such as {only_mine[:3]}")
    if faults:
        sys.exit("FAIL SPEF comparison: " + "; ".join(faults))
    print("PASS SPEF comparison")


if __name__ == "__main__":
    main()
