#!/usr/bin/env python3
import argparse
import re
import sys

TIE_PIN = re.compile(r"\(\s*spare_g(\d\d)_tie\s+L\s*\)")
SPARE_INPUT = re.compile(r"\(\s*(spare_g(\d\d)_[a-z0-9]+_\d+)\s+(\w+)\s*\)")


def connection(instance, pin):
    return re.compile(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(instance), re.escape(pin)))


def choose(header, wanted):
    # the first spare input on its own group's tie net, unless one is named
    text = " ".join(header)
    if wanted:
        return wanted if connection(*wanted).search(text) else None
    tie = TIE_PIN.search(text)
    if not tie:
        return None
    for instance, group, pin in SPARE_INPUT.findall(text):
        if group == tie.group(1):
            return instance, pin
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="layout with the spare cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare", help="spare instance whose input to float (default: the first tied one)")
    parser.add_argument("--pin", help="its input pin, with --spare")
    args = parser.parse_args()
    if bool(args.spare) != bool(args.pin):
        sys.exit("spare_fault_copy: --spare and --pin go together")
    wanted = (args.spare, args.pin) if args.spare else None

    floated, section, header, net = None, None, [], None
    try:
        with open(args.layout) as layout, open(args.out, "w") as out:
            for line in layout:
                if line.startswith("NETS "):
                    section = "NETS"
                elif line.startswith("END NETS"):
                    section = None
                if section != "NETS" or floated:
                    out.write(line)
                    continue

                # hold a net's connection lines until its first option or end
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    header, net = [line], stripped.split()[1]
                elif header:
                    header.append(line)
                else:
                    out.write(line)
                    continue
                if not re.search(r"(^|\s)[+;]", line):
                    continue
                target = choose(header, wanted)
                if target:
                    pattern = connection(*target)
                    header = [pattern.sub("", part, count=1) if pattern.search(part) else part for part in header]
                    floated = (target, net)
                out.writelines(header)
                header = []
    except OSError as error:
        sys.exit(f"spare_fault_copy: {error}")
    if not floated:
        sys.exit(f"spare_fault_copy: no {' '.join(wanted) if wanted else 'tied spare input'} in the nets of "
                 f"{args.layout}")
    (instance, pin), net = floated
    print(f"spare_fault_copy: {instance} {pin} left floating (taken off net {net}) in {args.out}")


if __name__ == "__main__":
    main()
