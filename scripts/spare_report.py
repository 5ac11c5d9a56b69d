#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import sys
from collections import Counter, defaultdict

KINDS = {
    "dff": "SDFHx1_ASAP7_75t_R",
    "pdff": "SDFHx1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "buf": "BUFx4f_ASAP7_75t_R",
}
FLOP_CLOCKS = {"dff": "clk", "pdff": "pclk"}
REGIONS = ("west", "west_channel", "engine", "east_channel", "east", "south")
PLAN_HEADER = ["group", "region", "x", "y", "pclk"]
STD_CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef")
SPARE = re.compile(r"spare_g(\d\d)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"spare_g(\d\d)_tie$")
PHYSICAL = ("FILLER", "TAPCELL")
SCAN_FLOP = "SDF"
TIE_MASTER = "TIELO"
CHAIN_BUFFERS = ("BUF", "HB", "INV")
CLOCK_BUFFERS = ("BUF", "CKINV", "INV")
CLOCK_GATE = "ICG"
FOLLOW_LIMIT = 64
PROBLEMS_SHOWN = 60


class Problems(list):
    def add(self, message):
        self.append(message)


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "block": False, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "CLASS":
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND") and pin:
                masters[macro]["pins"].pop(pin, None)
    return masters


class Layout:
    def __init__(self, path):
        self.units = None
        self.cells = {}
        self.physical = 0
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}
        self.read(path)

    def read(self, path):
        section, declared, found = None, {}, Counter()
        net, header, pending = None, False, ""
        for number, line in enumerate(open(path), 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if line.startswith("END " + section):
                if pending:
                    raise ValueError(f"line {number}: unfinished entry before END {section}")
                section, net, header = None, None, False
                continue
            if section == "COMPONENTS":
                stripped = line.strip()
                if not stripped:
                    continue
                pending = f"{pending} {stripped}" if pending else stripped
                if not stripped.endswith(";"):
                    continue
                self.component(pending.split(), number)
                found["COMPONENTS"] += 1
                pending = ""
            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    found["PINS"] += 1
                    if "DIRECTION" not in words:
                        raise ValueError(f"line {number}: port {words[1]} has no direction on its first line")
                    self.ports[unescape(words[1])] = words[words.index("DIRECTION") + 1]
            else:
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split()
                    net, header = unescape(words[1]), True
                    self.nets[net] = []
                    found["NETS"] += 1
                    words = words[2:]
                elif header:
                    words = stripped.split()
                else:
                    continue
                header = self.connections(net, words, number)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in declared:
                raise ValueError(f"no {name} section")
            if found[name] != declared[name]:
                raise ValueError(f"{name} declares {declared[name]} entries, {found[name]} read")
        if section is not None:
            raise ValueError(f"{section} section has no end")
        if not self.units:
            raise ValueError("no UNITS DISTANCE MICRONS line")

    def component(self, words, number):
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"line {number}: unreadable component")
        master = words[2]
        if master.startswith(PHYSICAL):
            self.physical += 1
            return
        position = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                position = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        self.cells[unescape(words[1])] = (master, position)

    def connections(self, net, words, number):
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise ValueError(f"line {number}: unreadable connection in net {net}")
                instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
                self.nets[net].append((instance, pin))
                self.pin_nets[(instance, pin)] = net
                index += 4
            elif word in ("+", ";"):
                return False
            else:
                raise ValueError(f"line {number}: unexpected '{word}' in net {net}")
        return True


class Netlist:
    def __init__(self, layout, masters, problems):
        self.layout = layout
        self.masters = masters
        self.drivers = {}
        self.loads = {}
        unknown = set()
        for net, pins in layout.nets.items():
            drivers, loads = [], []
            for instance, pin in pins:
                if instance == "PIN":
                    if pin not in layout.ports:
                        problems.add(f"net {net} names port {pin}, which is not in PINS")
                    (drivers if layout.ports.get(pin) == "INPUT" else loads).append((instance, pin))
                    continue
                master = self.master(instance)
                if master is None:
                    problems.add(f"net {net} names {instance}, which is not in COMPONENTS")
                    continue
                if master not in masters:
                    unknown.add(master)
                    continue
                direction = masters[master]["pins"].get(pin)
                (drivers if direction == "OUTPUT" else loads).append((instance, pin))
            self.drivers[net], self.loads[net] = drivers, loads
        for master in sorted(unknown):
            problems.add(f"master {master} is in no LEF read")

    def master(self, instance):
        cell = self.layout.cells.get(instance)
        return cell[0] if cell else None

    def net(self, instance, pin):
        return self.layout.pin_nets.get((instance, pin))

    def output_pin(self, instance):
        pins = self.masters.get(self.master(instance), {}).get("pins", {})
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def input_pins(self, instance):
        pins = self.masters.get(self.master(instance), {}).get("pins", {})
        return sorted(pin for pin, direction in pins.items() if direction == "INPUT")

    def source(self, net, buffers, gate=None, limit=FOLLOW_LIMIT):
        # up the tree to a port; returns the port (or None), the inversions on the way and what stopped it
        inverted = 0
        for _ in range(limit):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, inverted, None
            master = self.master(instance)
            if master.startswith(buffers):
                upstream = self.net(instance, "A")
                inverted ^= master.startswith(("INV", "CKINV"))
            elif gate and master.startswith(gate):
                upstream = self.net(instance, "CLK")
            else:
                return None, inverted, f"net {net} is driven by {instance} ({master})"
            if upstream is None:
                return None, inverted, f"{instance} ({master}) has no input net"
            net = upstream
        return None, inverted, f"more than {limit} stages above net {net}"


class Regions:
    def __init__(self, layout, masters, bank_master, macro_prefix, problems):
        units = layout.units
        boxes = []
        for name, (master, position) in layout.cells.items():
            if not master.startswith(macro_prefix):
                continue
            if position is None or masters.get(master, {}).get("size") is None:
                problems.add(f"macro {name} ({master}) has no placement or no LEF size")
                continue
            width, height = masters[master]["size"]
            if position[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = position[0] / units, position[1] / units
            boxes.append((master, x, y, x + width, y + height))
        self.columns, self.south = [], None
        if not boxes:
            problems.add(f"no {macro_prefix}* macros placed")
            return
        self.south = min(box[2] for box in boxes)
        for _, left, _, right, _ in sorted(box for box in boxes if box[0] == bank_master):
            if self.columns and left < self.columns[-1][1]:
                self.columns[-1][1] = max(self.columns[-1][1], right)
            else:
                self.columns.append([left, right])
        if len(self.columns) != 4:
            problems.add(f"expected four columns of {bank_master}, found {len(self.columns)}")
            self.columns = []

    def of(self, x, y):
        if not self.columns:
            return None
        (west, west_inner), (west_outer, engine_east), (east_west, east_inner), (east_outer, east) = self.columns
        if y < self.south:
            return "south"
        if x < west:
            return "west"
        if west_inner <= x < west_outer:
            return "west_channel"
        if engine_east <= x < east_west:
            return "engine"
        if east_inner <= x < east_outer:
            return "east_channel"
        if x >= east:
            return "east"
        return "west bank column" if x < engine_east else "east bank column"

    def describe(self):
        if not self.columns:
            return "regions unknown"
        (a, b), (c, d), (e, f), (g, h) = self.columns
        return (f"west x < {a:.2f}, west_channel {b:.2f} to {c:.2f}, engine {d:.2f} to {e:.2f}, "
                f"east_channel {f:.2f} to {g:.2f}, east x >= {h:.2f}, south y < {self.south:.2f} um")


def read_plan(path, problems):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != PLAN_HEADER:
        raise ValueError(f"{path}: header is not {' '.join(PLAN_HEADER)}")
    groups = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        match = re.fullmatch(r"g?(\d+)", fields[0])
        try:
            if len(fields) != len(PLAN_HEADER) or not match or fields[1] not in REGIONS or fields[4] not in "01":
                raise ValueError
            row = {"region": fields[1], "x": float(fields[2]), "y": float(fields[3]), "pclk": fields[4] == "1"}
        except ValueError:
            problems.add(f"{path}:{number}: unreadable row '{line}'")
            continue
        group = int(match.group(1))
        if group in groups:
            problems.add(f"{path}:{number}: group {group:02d} twice")
        groups[group] = row
    if not groups:
        raise ValueError(f"{path}: no groups")
    return groups


def centre(layout, masters, instance):
    master, position = layout.cells[instance]
    width, height = masters.get(master, {}).get("size") or (0.0, 0.0)
    return position[0] / layout.units + width / 2, position[1] / layout.units + height / 2


def find_spares(layout, problems):
    spares, ties = {}, {}
    for name, (master, position) in layout.cells.items():
        if not name.startswith("spare_"):
            continue
        tie, spare = TIE.match(name), SPARE.match(name)
        if tie:
            ties[int(tie.group(1))] = name
        elif spare and spare.group(2) in KINDS:
            spares[name] = {"name": name, "group": int(spare.group(1)), "kind": spare.group(2), "master": master}
        else:
            problems.add(f"{name}: not a spare name of a known kind")
            continue
        if position is None:
            problems.add(f"{name} is not placed")
    return spares, ties


def judge_groups(spares, ties, plan, netlist, regions, problems):
    tie_nets = {}
    groups = set(plan) | set(ties) | {spare["group"] for spare in spares.values()}
    for group in sorted(groups):
        label, row = f"group {group:02d}", plan.get(group)
        members = [spare for spare in spares.values() if spare["group"] == group]
        if row is None:
            problems.add(f"{label} is in the layout but not in the plan")
        elif not members:
            problems.add(f"{label} of the plan has no spares in the layout")
        elif any(spare["kind"] == "pdff" for spare in members) != row["pclk"]:
            problems.add(f"{label}: pclk flops {'missing' if row['pclk'] else 'present'}, plan has pclk "
                         f"{int(row['pclk'])}")
        if row and regions.columns and regions.of(row["x"], row["y"]) != row["region"]:
            problems.add(f"{label}: plan centre ({row['x']:.1f}, {row['y']:.1f}) lies in "
                         f"{regions.of(row['x'], row['y'])}, plan says {row['region']}")

        # tie cell: the only driver of its net, in its group's region
        tie = ties.get(group)
        if tie is None:
            problems.add(f"{label} has no tie cell")
            continue
        if not netlist.master(tie).startswith(TIE_MASTER):
            problems.add(f"{tie} is a {netlist.master(tie)}, not a {TIE_MASTER} cell")
        tie_nets[group] = netlist.net(tie, "L")
        if tie_nets[group] is None:
            problems.add(f"{tie} drives no net")
        elif netlist.drivers[tie_nets[group]] != [(tie, "L")]:
            problems.add(f"{tie} is not the only driver of {tie_nets[group]}")
        if row and regions.columns and netlist.layout.cells[tie][1]:
            x, y = centre(netlist.layout, netlist.masters, tie)
            if regions.of(x, y) != row["region"]:
                problems.add(f"{tie} at ({x:.1f}, {y:.1f}) lies in {regions.of(x, y)}, its group in {row['region']}")
    return tie_nets


def judge_spare(spare, netlist, tie_nets, regions, plan, problems):
    name, kind = spare["name"], spare["kind"]
    if spare["master"] != KINDS[kind]:
        problems.add(f"{name} is a {spare['master']}, expected {KINDS[kind]}")
    if spare["position"] and regions.columns:
        spare["cell_region"] = regions.of(*spare["position"])
        expected = plan.get(spare["group"], {}).get("region")
        if expected and spare["cell_region"] != expected:
            x, y = spare["position"]
            problems.add(f"{name} at ({x:.1f}, {y:.1f}) lies in {spare['cell_region']}, its group in {expected}")

    # inputs: D of a flop, every input of a combinational cell
    tie_net = tie_nets.get(spare["group"])
    flop = kind in FLOP_CLOCKS
    inputs = ["D"] if flop else netlist.input_pins(name)
    if not inputs:
        problems.add(f"{name}: no input pins in the LEF of {spare['master']}")
    for pin in inputs:
        net = netlist.net(name, pin)
        if net is None:
            problems.add(f"{name} {pin} is floating (on no net)")
        elif not netlist.drivers.get(net):
            problems.add(f"{name} {pin} is floating (net {net} has no driver)")
        elif net != tie_net:
            spare["used"].append(f"{pin} on {net}")

    # outputs: a flop may drive the next scan input only, through chain buffers at most
    output = "QN" if flop else netlist.output_pin(name)
    net = netlist.net(name, output) if output else None
    if output is None:
        problems.add(f"{name}: no single output pin in the LEF of {spare['master']}")
    elif net is not None:
        if flop:
            others = scan_fanout(netlist, net, (name, output))
        else:
            others = [connection for connection in netlist.layout.nets[net] if connection != (name, output)]
        if others:
            shown = ", ".join(f"{instance} {pin}" for instance, pin in others[:3])
            spare["used"].append(f"{output} on {net} drives {shown}" + (" and more" if len(others) > 3 else ""))


def scan_fanout(netlist, net, driver):
    # every load below the net that is neither a scan input nor a buffer on the way to one
    frontier, others = [(net, driver)], []
    for _ in range(FOLLOW_LIMIT):
        following = []
        for current, source in frontier:
            others += [other for other in netlist.drivers.get(current, []) if other != source]
            for instance, pin in netlist.loads.get(current, []):
                master = netlist.master(instance) or ""
                output = netlist.net(instance, netlist.output_pin(instance)) if instance != "PIN" else None
                scan_port = instance == "PIN" and pin.startswith("scan_out[")
                if scan_port or (master.startswith(SCAN_FLOP) and pin == "SI"):
                    continue
                if master.startswith(CHAIN_BUFFERS) and pin == "A" and output is not None:
                    following.append((output, (instance, netlist.output_pin(instance))))
                else:
                    others.append((instance, pin))
        frontier = following
        if not frontier:
            break
    return others


def trace_chains(netlist, chains, clk_chains, problems):
    table, position = [], {}
    for chain in range(chains):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        entry = {"chain": chain, "clock": "clk" if chain < clk_chains else "pclk", "length": 0, "spares": 0,
                 "inverted": 0, "complete": False}
        table.append(entry)
        net = netlist.net("PIN", port_in)
        if net is None:
            problems.add(f"chain {chain}: port {port_in} is on no net")
            continue
        while True:
            stages = next_stages(netlist, net, port_out)
            if len(stages) != 1:
                names = ", ".join(name for name, _ in stages[:3])
                problems.add(f"chain {chain}: net {net} after {entry['length']} flops reaches {len(stages)} scan "
                             f"inputs or ports{': ' + names if names else ''}")
                break
            name, inverted = stages[0]
            entry["inverted"] ^= inverted
            if name == port_out:
                entry["complete"] = True
                break
            if name in position:
                problems.add(f"chain {chain}: {name} is already on chain {position[name]}")
                break
            position[name] = chain
            entry["length"] += 1
            entry["spares"] += name.startswith("spare_")
            entry["inverted"] ^= 1
            net = netlist.net(name, "QN")
            if net is None:
                problems.add(f"chain {chain}: {name} QN is on no net")
                break
    return table, position


def next_stages(netlist, net, port_out):
    frontier, found = [(net, 0)], []
    for _ in range(FOLLOW_LIMIT):
        following = []
        for current, inverted in frontier:
            for instance, pin in netlist.loads.get(current, []):
                if instance == "PIN":
                    if pin == port_out:
                        found.append((port_out, inverted))
                    continue
                master = netlist.master(instance)
                if master.startswith(SCAN_FLOP) and pin == "SI":
                    found.append((instance, inverted))
                elif master.startswith(CHAIN_BUFFERS) and pin == "A":
                    output = netlist.net(instance, netlist.output_pin(instance))
                    if output is not None:
                        following.append((output, inverted ^ master.startswith("INV")))
        frontier = following
        if not frontier:
            break
    return found


def judge_flop(spare, netlist, position, clk_chains, problems):
    name, domain = spare["name"], FLOP_CLOCKS[spare["kind"]]
    chain = position.get(name)
    spare["chain"] = chain
    if chain is None:
        problems.add(f"{name} is on no scan chain")
    elif (chain >= clk_chains) != (domain == "pclk"):
        problems.add(f"{name} ({domain}) is on chain {chain}, a {'pclk' if chain >= clk_chains else 'clk'} chain")

    net = netlist.net(name, "CLK")
    if net is None:
        problems.add(f"{name} CLK is floating")
    else:
        root, _, stop = netlist.source(net, CLOCK_BUFFERS, CLOCK_GATE)
        if root != domain:
            problems.add(f"{name} CLK on {net} traces to {root or stop}, expected port {domain}")

    net = netlist.net(name, "SE")
    if net is None:
        problems.add(f"{name} SE is floating")
    else:
        root, inverted, stop = netlist.source(net, CHAIN_BUFFERS)
        if root != "scan_en" or inverted:
            reached = f"{'inverted ' if inverted else ''}port {root}" if root else stop
            problems.add(f"{name} SE on {net} traces to {reached}, expected port scan_en")


def pclk_registers(layout, netlist, masters):
    registers, roots = [], {}
    for name, (master, position) in layout.cells.items():
        if not master.startswith(SCAN_FLOP) or name.startswith("spare_") or position is None:
            continue
        net = netlist.net(name, "CLK")
        if net not in roots:
            roots[net] = netlist.source(net, CLOCK_BUFFERS, CLOCK_GATE)[0] if net else None
        if roots[net] == "pclk":
            registers.append((name, centre(layout, masters, name)))
    return registers


def farthest(cells, targets):
    # the cell farthest (Manhattan) from its nearest target; targets sorted by x
    xs = [x for x, _ in targets]
    worst = (-1.0, None)
    for name, (x, y) in cells:
        best = float("inf")
        start = bisect.bisect_left(xs, x)
        for index in range(start, len(targets)):
            if xs[index] - x >= best:
                break
            best = min(best, xs[index] - x + abs(targets[index][1] - y))
        for index in range(start - 1, -1, -1):
            if x - xs[index] >= best:
                break
            best = min(best, x - xs[index] + abs(targets[index][1] - y))
        if best > worst[0]:
            worst = (best, name)
    return worst


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ValueError("FLOW_HOME is not set and no --lef given")
    directory = os.path.join(flow_home, "platforms", "asap7", "lef")
    macros = sorted(name for name in os.listdir(directory) if name.startswith("fakeram"))
    return [os.path.join(directory, name) for name in list(STD_CELL_LEFS) + macros]


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return "\n".join("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
                     for row in [header] + rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="layout with the spare cells")
    parser.add_argument("--plan", required=True, help="group plan, tab separated")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's under FLOW_HOME)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clk-chains", type=int, default=15)
    parser.add_argument("--bank-master", default="fakeram7_256x256")
    parser.add_argument("--macros", default="fakeram", help="name prefix of the macro masters")
    parser.add_argument("--max-distance", type=float, default=52.0,
                        help="largest distance from a cell to the nearest unused spare of each kind but pdff, um")
    parser.add_argument("--allow-used", action="store_true",
                        help="list rewired spares instead of failing on them (metal ECO layouts)")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    problems = Problems()
    try:
        masters = read_lefs(args.lef or default_lefs())
        plan = read_plan(args.plan, problems)
        layout = Layout(args.layout)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL spare report: {type(error).__name__}: {error}")
    netlist = Netlist(layout, masters, problems)
    regions = Regions(layout, masters, args.bank_master, args.macros, problems)

    # groups, then each spare's connections
    spares, ties = find_spares(layout, problems)
    if not spares:
        problems.add(f"no spare cells in {args.layout}")
    tie_nets = judge_groups(spares, ties, plan, netlist, regions, problems)
    for name in sorted(spares):
        spare = spares[name]
        spare["used"] = []
        spare["position"] = centre(layout, masters, name) if layout.cells[name][1] else None
        judge_spare(spare, netlist, tie_nets, regions, plan, problems)
    used = sorted(name for name, spare in spares.items() if spare["used"])
    if not args.allow_used:
        for name in used:
            problems.add(f"{name} is not an unused spare: {'; '.join(spares[name]['used'])}")

    # scan chains and clocks of every spare flop
    chains, position = trace_chains(netlist, args.chains, args.clk_chains, problems)
    for name in sorted(spares):
        if spares[name]["kind"] in FLOP_CLOCKS:
            judge_flop(spares[name], netlist, position, args.clk_chains, problems)

    # distance from the placed cells to the nearest unused spare of each kind
    cells = [(name, centre(layout, masters, name)) for name, (master, cell_position) in layout.cells.items()
             if cell_position and not name.startswith("spare_") and not masters.get(master, {}).get("block")
             and not master.startswith(args.macros)]
    unplaced = [name for name, (_, cell_position) in layout.cells.items()
                if not cell_position and not name.startswith("spare_")]
    if unplaced:
        problems.add(f"{len(unplaced)} cells are not placed, {unplaced[0]} first")
    if not cells:
        problems.add("no placed standard cells")
    registers = pclk_registers(layout, netlist, masters)
    if not registers:
        problems.add("no scan register is clocked by pclk")
    distances = {}
    for kind in KINDS:
        targets = sorted(spare["position"] for spare in spares.values()
                         if spare["kind"] == kind and not spare["used"] and spare["position"])
        sources = registers if kind == "pdff" else cells
        if not targets:
            problems.add(f"no unused {kind} spare")
            continue
        distance, cell = farthest(sources, targets)
        if cell is None:
            continue
        x, y = dict(sources)[cell]
        distances[kind] = {"unused": len(targets), "distance_um": round(distance, 2), "cell": cell,
                           "x_um": round(x, 2), "y_um": round(y, 2)}
        if kind != "pdff" and distance > args.max_distance:
            problems.add(f"{cell} is {distance:.1f} um from the nearest unused {kind}, more than "
                         f"{args.max_distance:g} um")

    # report
    print(f"spare report of {args.layout} against {args.plan}")
    print(f"regions from the macros: {regions.describe()}")
    print(f"groups {len(plan)} in the plan ({sum(row['pclk'] for row in plan.values())} with pclk flops), "
          f"{len(ties)} tie cells, {len(spares)} spares")
    print(f"cells measured from: {len(cells)} placed standard cells ({layout.physical} fill and tap cells left "
          f"out), {len(registers)} registers on pclk")
    print()
    by_region = defaultdict(Counter)
    for spare in spares.values():
        by_region[spare["kind"]][plan.get(spare["group"], {}).get("region", "unplanned")] += 1
    columns = list(REGIONS) + (["unplanned"] if any("unplanned" in count for count in by_region.values()) else [])
    rows = [[kind] + [by_region[kind][region] for region in columns] + [sum(by_region[kind].values())]
            for kind in KINDS]
    rows.append(["all"] + [sum(by_region[kind][region] for kind in KINDS) for region in columns] + [len(spares)])
    print("spares by kind and region of their group")
    print(table(rows, ["kind"] + columns + ["total"]))
    domains = Counter(FLOP_CLOCKS[spare["kind"]] for spare in spares.values() if spare["kind"] in FLOP_CLOCKS)
    print(f"spare flops by clock: clk {domains['clk']}, pclk {domains['pclk']}; combinational spares "
          f"{len(spares) - sum(domains.values())}")
    placed_in = sum(1 for spare in spares.values()
                    if spare.get("cell_region") == plan.get(spare["group"], {}).get("region"))
    print(f"spares standing in their group's region by position: {placed_in} of {len(spares)}")
    print()
    rows = [[entry["chain"], entry["clock"], entry["length"] if entry["complete"] else "broken", entry["spares"],
             entry["inverted"]] for entry in chains]
    print("scan chains")
    print(table(rows, ["chain", "clock", "length", "spares", "inverted"]))
    print()
    if used:
        print(f"used spares ({len(used)})")
        for name in used:
            print(f"  {name}: {'; '.join(spares[name]['used'])}")
    else:
        print("used spares: none")
    print()
    print("largest distance to the nearest unused spare of each kind (pdff: from the pclk registers)")
    rows = [[kind, entry["unused"], f"{entry['distance_um']:.1f}", entry["cell"],
             f"({entry['x_um']:.1f}, {entry['y_um']:.1f})"] for kind, entry in distances.items()]
    print(table(rows, ["kind", "unused", "um", "farthest cell", "at"]))
    print()

    verdict = "FAIL" if problems else "PASS"
    if args.json:
        figures = {"layout": args.layout, "plan": args.plan, "verdict": verdict, "groups": len(plan),
                   "spares": len(spares), "used": used, "max_distance_um": args.max_distance,
                   "by_kind": {kind: sum(by_region[kind].values()) for kind in KINDS},
                   "by_region": {region: sum(by_region[kind][region] for kind in KINDS) for region in columns},
                   "by_clock": dict(domains), "chains": chains, "distance": distances, "problems": problems}
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)

    held = sum(entry["spares"] for entry in chains)
    lengths = [entry["length"] for entry in chains]
    summary = (f"{len(plan)} groups, {len(spares)} spares ({len(used)} used), {held} spare flops on "
               f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    if problems:
        for problem in problems[:PROBLEMS_SHOWN]:
            print(f"problem: {problem}")
        if len(problems) > PROBLEMS_SHOWN:
            print(f"... and {len(problems) - PROBLEMS_SHOWN} more")
        sys.exit(f"FAIL spare report: {len(problems)} problem{'' if len(problems) == 1 else 's'}; {summary}")
    worst = max((entry["distance_um"], kind) for kind, entry in distances.items() if kind != "pdff")
    print(f"PASS spare report: {summary}, largest distance {worst[0]:.1f} um ({worst[1]}) within "
          f"{args.max_distance:g} um, pdff {distances['pdff']['distance_um']:.1f} um from the pclk registers")


if __name__ == "__main__":
    main()
