#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import Netlist, NetlistError, write_simulation_copy

CHAIN_LINE = re.compile(r"scan chain (\d+): clock (\w+), length (-?\d+), inverted (\S+), mismatches (\d+), unknown (\d+)")
FOLLOW_LIMIT = 64


def chain_clock(chain, clk_chains):
    return "clk" if chain < clk_chains else "pclk"


def next_stage(design, net, chain):
    # repair may buffer a chain, so buffers and inverters are followed to the next SI pin
    frontier, found = [(net, 0)], []
    for _ in range(FOLLOW_LIMIT):
        following = []
        for current, inverted in frontier:
            if current == design.net(f"scan_out[{chain}]"):
                found.append(("port", inverted))
            for name, pin in design.loads.get(current, []):
                master = design.master(name)
                if master.startswith("SDF") and pin == "SI":
                    found.append((name, inverted))
                elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    output = design.pin_net(name, "Y")
                    if output is not None:
                        following.append((output, inverted ^ master.startswith("INV")))
        frontier = following
        if not frontier:
            break
    return found


def trace(design, chains):
    plan = []
    seen = {}
    for chain in range(chains):
        entry = {"chain": chain, "length": -1, "inverted": -1, "problem": None}
        plan.append(entry)
        net = design.net(f"scan_in[{chain}]")
        if f"scan_in[{chain}]" not in design.ports:
            entry["problem"] = f"no port scan_in[{chain}]"
            continue
        length, inverted = 0, 0
        while True:
            stages = next_stage(design, net, chain)
            if len(stages) != 1:
                names = ", ".join(name for name, _ in stages[:3])
                entry["problem"] = f"net {net} after {length} flops reaches {len(stages)} SI pins or ports ({names})"
                break
            name, stage_inverted = stages[0]
            inverted ^= stage_inverted
            if name == "port":
                entry["length"], entry["inverted"] = length, inverted
                break
            if name in seen:
                entry["problem"] = f"{name} is on chain {seen[name]} too"
                break
            seen[name] = chain
            length += 1
            inverted ^= 1
            net = design.pin_net(name, "QN")
            if net is None:
                entry["problem"] = f"{name} drives no QN net"
                break
    flops = sum(1 for master, _ in design.instances.values() if master.startswith("SDF"))
    return plan, flops, len(seen)


def write_plan(path, plan, clk_chains, margin):
    longest = max([entry["length"] for entry in plan] + [0])
    lengths = ", ".join(str(entry["length"]) for entry in plan)
    inverted = ", ".join(str(entry["inverted"]) for entry in plan)
    on_pclk = ", ".join("1" if entry["chain"] >= clk_chains else "0" for entry in plan)
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("package scan_plan;\n")
        out.write(f"  localparam int CHAINS = {len(plan)};\n")
        out.write(f"  localparam int WINDOW = {longest + margin};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"  localparam int INVERTED [CHAINS] = '{{{inverted}}};\n")
        out.write(f"  localparam bit ON_PCLK [CHAINS] = '{{{on_pclk}}};\n")
        out.write("endpackage\n")


def prepare(args):
    try:
        design = Netlist(args.netlist, args.top)
    except (OSError, NetlistError) as error:
        sys.exit(f"FAIL scan shift: {error}")
    plan, flops, chained = trace(design, args.chains)
    json.dump({"plan": plan, "flops": flops, "chained": chained}, open(args.plan_json, "w"), indent=1)
    write_plan(args.plan_sv, plan, args.clk_chains, args.margin)
    write_simulation_copy(args.netlist, args.simulation_netlist)
    for entry in plan:
        if entry["problem"]:
            print(f"scan chain {entry['chain']}: {entry['problem']}")
    print(f"traced {sum(1 for e in plan if not e['problem'])} of {args.chains} chains, {chained} of {flops} scan flops")


def judge(args):
    try:
        saved = json.load(open(args.plan_json))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL scan shift: {error}")
    plan = saved["plan"]
    measured = {}
    for match in CHAIN_LINE.finditer(log):
        chain, clock, length, inverted, mismatches, unknown = match.groups()
        measured[int(chain)] = (clock, int(length), inverted, int(mismatches), int(unknown))
    failures = []
    for entry in plan:
        chain = entry["chain"]
        if entry["problem"]:
            failures.append(f"chain {chain}: {entry['problem']}")
        if chain not in measured:
            failures.append(f"chain {chain}: no result in the simulation log")
            continue
        clock, length, inverted, mismatches, unknown = measured[chain]
        if clock != chain_clock(chain, args.clk_chains):
            failures.append(f"chain {chain}: shifted on {clock}")
        if length != entry["length"] or inverted != str(entry["inverted"]):
            failures.append(f"chain {chain}: measured length {length} inverted {inverted}, "
                            f"traced {entry['length']} inverted {entry['inverted']}")
        if mismatches or unknown:
            failures.append(f"chain {chain}: {mismatches} wrong and {unknown} unknown bits at scan_out")
    if args.status != 0:
        failures.append(f"the simulation ended with status {args.status}")
    if saved["chained"] != saved["flops"]:
        failures.append(f"{saved['flops'] - saved['chained']} scan flops are on no chain")
    for failure in failures:
        print(failure)
    summary = f"{len(plan)} chains, {saved['chained']} of {saved['flops']} scan flops, " \
              f"lengths {min(e['length'] for e in plan)} to {max(e['length'] for e in plan)}"
    if failures or not measured:
        sys.exit(f"FAIL scan shift: {len(failures)} problems; {summary}")
    print(f"PASS scan shift: {summary}, inversion parity as traced")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="kyllini_sde")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clk-chains", type=int, default=15)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--plan-json", required=True)
    parser.add_argument("--plan-sv")
    parser.add_argument("--simulation-netlist")
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=None, help="exit status of the simulation")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
