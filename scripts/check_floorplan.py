#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

PLATFORM_LEF = "platforms/asap7/lef"
SCAN_CLOCKS = ("clk", "pclk")


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)
        return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes, pins, vias = {}, {}, {}
    for path in paths:
        macro = via = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pins[words[1]] = words[1], {}
            elif words[0] == "VIA" and macro is None:
                via, vias[words[1]] = words[1], {}
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                macro = via = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                vias[via][layer] = (x1, y1, x2, y2)
    return sizes, pins, vias


def statements(text):
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def sections(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    head = text[: text.find("COMPONENTS")]
    return text, head, found


def clean(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, lefs):
        self.sizes, self.pin_directions, self.lef_vias = lefs
        text, head, found = sections(path)
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        die = [float(value) / self.dbu for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", head).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            x, y = float(x) / self.dbu, float(y) / self.dbu
            width = int(count_x) * float(step_x) / self.dbu
            self.rows.append((x, y, x + width, y + 0.27))
        self.vias = dict(self.lef_vias)
        self.read_vias(found.get("VIAS", ""))
        self.read_components(found.get("COMPONENTS", ""))
        self.read_pins(found.get("PINS", ""))
        self.read_blockages(found.get("BLOCKAGES", ""))
        self.m7_shapes = []
        self.signal_layers = set()
        self.read_nets(found.get("SPECIALNETS", ""), special=True)
        self.read_nets(found.get("NETS", ""), special=False)

    def read_vias(self, text):
        for tokens in statements(text):
            name = tokens[1]
            values = {}
            rects = {}
            index = 2
            while index < len(tokens):
                if tokens[index] == "+":
                    key = tokens[index + 1]
                    index += 2
                    if key == "RECT":
                        layer = tokens[index]
                        numbers = [float(t) / self.dbu for t in tokens[index + 1: index + 9] if t not in "()"]
                        rects[layer] = tuple(numbers[:4])
                        continue
                    args = []
                    while index < len(tokens) and tokens[index] != "+":
                        args.append(tokens[index])
                        index += 1
                    values[key] = args
                else:
                    index += 1
            if "LAYERS" in values:
                bottom, _, top = values["LAYERS"]
                cut_w, cut_h = (float(v) / self.dbu for v in values["CUTSIZE"])
                space_x, space_y = (float(v) / self.dbu for v in values["CUTSPACING"])
                rows, cols = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
                enclosure = [float(v) / self.dbu for v in values["ENCLOSURE"]]
                origin = [float(v) / self.dbu for v in values.get("ORIGIN", ["0", "0"])]
                offset = [float(v) / self.dbu for v in values.get("OFFSET", ["0"] * 4)]
                width = cols * cut_w + (cols - 1) * space_x
                height = rows * cut_h + (rows - 1) * space_y
                for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                              (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                    cx, cy = origin[0] + ox, origin[1] + oy
                    rects[layer] = (cx - width / 2 - ex, cy - height / 2 - ey, cx + width / 2 + ex, cy + height / 2 + ey)
            self.vias[name] = rects

    def read_components(self, text):
        self.components = {}
        for tokens in statements(text):
            name, master = clean(tokens[1]), tokens[2]
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    place = (token, float(tokens[index + 2]) / self.dbu, float(tokens[index + 3]) / self.dbu, tokens[index + 5])
            self.components[name] = (master, place)

    def bbox(self, name):
        master, (_, x, y, orient) = self.components[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def read_pins(self, text):
        self.pins = {}
        for tokens in statements(text):
            name = clean(tokens[1])
            if "SPECIAL" in tokens or "POWER" in tokens or "GROUND" in tokens:
                continue
            layer = place = None
            for index, token in enumerate(tokens):
                if token == "LAYER":
                    layer = tokens[index + 1]
                    rect = [float(t) / self.dbu for t in tokens[index + 2: index + 10] if t not in "()"]
                if token in ("PLACED", "FIXED"):
                    place = (float(tokens[index + 2]) / self.dbu, float(tokens[index + 3]) / self.dbu)
            self.pins[name] = (layer, place)
            if layer == "M7" and place:
                self.m7_shapes.append((place[0] + rect[0], place[1] + rect[1], place[0] + rect[2], place[1] + rect[3], "pin " + name))

    def read_blockages(self, text):
        self.m7_bands, self.soft_blockages = [], []
        for tokens in statements(text):
            numbers = [float(t) / self.dbu for t in tokens if re.fullmatch(r"-?\d+(\.\d+)?", t)]
            rect = tuple(numbers[-4:])
            if "LAYER" in tokens and tokens[tokens.index("LAYER") + 1] == "M7":
                self.m7_bands.append(rect)
            elif "PLACEMENT" in tokens and "SOFT" in tokens:
                self.soft_blockages.append(rect)
        self.m7_bands.sort()

    def read_nets(self, text, special):
        if not special:
            self.net_conns = {}
            self.pin_net = {}
        for tokens in statements(text):
            name = clean(tokens[1])
            index = 2
            conns = []
            while index < len(tokens) and tokens[index] == "(":
                conns.append((clean(tokens[index + 1]), tokens[index + 2]))
                index += 4
            if not special:
                self.net_conns[name] = conns
                for conn in conns:
                    self.pin_net[conn] = name
            self.read_wiring(tokens[index:], name, special)

    def read_wiring(self, tokens, net, special):
        layer = None
        width = 0.0
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                if special:
                    width = float(tokens[index]) / self.dbu
                    index += 1
                else:
                    width = 0.036
                if not special:
                    self.signal_layers.add(layer)
                continue
            if token == "RECT" and last is not None:
                end = tokens.index(")", index)
                x1, y1, x2, y2 = (float(value) / self.dbu for value in tokens[index + 2: end])
                if layer == "M7":
                    self.m7_shapes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, "patch of " + net))
                index = end + 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1: end]
                x = last[0] if values[0] == "*" else float(values[0]) / self.dbu
                y = last[1] if values[1] == "*" else float(values[1]) / self.dbu
                if last is not None and layer == "M7":
                    self.m7_shapes.append((min(x, last[0]) - width / 2, min(y, last[1]) - width / 2,
                                           max(x, last[0]) + width / 2, max(y, last[1]) + width / 2, "wire of " + net))
                last = (x, y)
                index = end + 1
                continue
            if last is not None and token in self.vias:
                for via_layer, (x1, y1, x2, y2) in self.vias[token].items():
                    if via_layer == "M7":
                        self.m7_shapes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, f"via {token} of {net}"))
                if not special:
                    self.signal_layers.update(self.vias[token])
            index += 1


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def cell_area(design, include_taps):
    total = 0.0
    for master, _ in design.components.values():
        if not include_taps and master.startswith("TAPCELL"):
            continue
        width, height = design.sizes[master]
        total += width * height
    return total


def core_box(design):
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))


def check_floorplan(design, settings, failures):
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = 100 * cell_area(design, include_taps=False) / (width * height)
    target = float(settings["CORE_UTILIZATION"])
    failures.check(abs(utilization - target) <= 2.0,
                   f"utilization at the floorplan is {utilization:.1f}%, not within 2 points of {target:.0f}%")
    target_ratio = float(settings["CORE_ASPECT_RATIO"])
    die = design.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # the die is the macro's outline in its abstract, so it must keep the ratio as well as the core
    for name, (w, h) in (("core", (width, height)), ("die", (die_width, die_height))):
        ratio = w / h
        failures.check(abs(ratio / target_ratio - 1) <= 0.01,
                       f"{name} is {w:.3f} x {h:.3f} um, ratio {ratio:.3f}, not within 1% of {target_ratio}")
    return utilization


def check_macros(design, settings, failures):
    core = core_box(design)
    banks, tables = {}, {}
    for name, (master, place) in design.components.items():
        if master == settings["BANK_MASTER"]:
            match = re.search(settings["BANK_NAME_REGEX"], name)
            if failures.check(match, f"bank {name}: its name gives no tile buffer and bank"):
                banks[int(match.group(1)), int(match.group(2))] = name
        elif master == settings["TABLE_MASTER"]:
            match = re.search(settings["TABLE_NAME_REGEX"], name)
            if failures.check(match, f"table {name}: its name gives no table number"):
                tables[int(match.group(1))] = name
    if not failures.check(len(banks) == 8 and len(tables) == 2,
                          f"expected 8 banks and 2 result tables, found {len(banks)} and {len(tables)}"):
        return
    columns = defaultdict(list)
    for (buffer, bank), name in banks.items():
        status, x, y, orient = design.components[name][1]
        want = "FN" if buffer == 0 else "N"
        failures.check(status == "FIXED", f"bank {name} is {status}, not FIXED")
        failures.check(orient == want, f"bank {name} of buffer {buffer} is {orient}; its pins must face the channel ({want})")
        columns[bank % 2].append(design.bbox(name))
    for name in tables.values():
        status, x, y, orient = design.components[name][1]
        failures.check(status == "FIXED" and orient == "N", f"table {name} is {status} {orient}, not FIXED N")
    west = max(box[2] for box in columns[0])
    east = min(box[0] for box in columns[1])
    failures.check(west < east, "banks 0 and 2 do not stand west of banks 1 and 3")
    for name in list(banks.values()) + list(tables.values()):
        box = design.bbox(name)
        failures.check(box[0] >= core[0] and box[2] <= core[2] and box[1] >= core[1], f"macro {name} is not inside the core")
    tops = sorted({round(design.bbox(name)[3], 3) for name in list(banks.values()) + list(tables.values())})
    failures.check(tops[-1] == round(core[3], 3), f"no SRAM is flush with the core's north edge ({tops[-1]} against {core[3]:.3f})")

    halo_x, halo_y = float(settings["MACRO_HALO_X"]), float(settings["MACRO_HALO_Y"])
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y, name)
                for name in list(banks.values()) + list(tables.values()) for b in [design.bbox(name)]]
    intruders = 0
    for name, (master, place) in design.components.items():
        if master in (settings["BANK_MASTER"], settings["TABLE_MASTER"]) or place is None:
            continue
        box = design.bbox(name)
        for keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"cell {name} lies in the keep-out of {keepout[4]}")
    failures.check(intruders <= 5, f"{intruders} cells in all lie in macro keep-outs")
    bottoms = {round(design.bbox(name)[1], 3) for name in list(banks.values()) + list(tables.values())}
    mouths = [b for b in design.soft_blockages if round(b[3], 3) in bottoms]
    failures.check(len(mouths) >= 3, f"{len(mouths)} soft blockages at channel mouths, expected one for each of the 3 channels")


def check_pins(design, failures):
    die = design.die
    middle = (die[0] + die[2]) / 2
    for name, (layer, place) in design.pins.items():
        if not failures.check(place is not None, f"port {name} is not placed"):
            continue
        x, y = place
        side = ("west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else
                "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else "inside")
        if name.startswith("pix_"):
            want = side == "west"
        elif name.startswith("dep_"):
            want = side == "east"
        elif name.startswith("lum_"):
            want = side == "south" and x >= middle
        elif name.startswith("apb_"):
            want = side == "south" and x < middle
        else:
            want = side == "south"
        failures.check(want, f"port {name} is on the {side} side at ({x:.2f}, {y:.2f})")


def check_layers(design, settings, limits, failures):
    failures.check(settings["MAX_ROUTING_LAYER"] == "M7", f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not M7")
    failures.check(settings["MIN_ROUTING_LAYER"] in ("M1", "M2"), f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}")
    failures.check(limits.get("routing", {}).get("top_layer") == "M7", "the limits' routing top_layer is not M7")
    high = sorted(layer for layer in design.signal_layers if layer in ("M8", "M9", "V7", "V8", "Pad"))
    failures.check(not high, f"signal wiring on {' '.join(high)}")
    for name, (layer, place) in design.pins.items():
        failures.check(layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"), f"port {name} is on {layer}")


def check_bands(design, settings, failures):
    core = core_box(design)
    bands = design.m7_bands
    if not failures.check(bands, "no reserved M7 band"):
        return
    share = sum(min(b[2], core[2]) - max(b[0], core[0]) for b in bands) / (core[2] - core[0])
    target = float(settings["M7_BAND_SHARE"])
    failures.check(abs(share - target) <= 0.02, f"reserved M7 bands cover {100 * share:.1f}% of the core width, not {100 * target:.1f}%")
    failures.check(all(b[1] <= core[1] and b[3] >= core[3] for b in bands), "a reserved M7 band does not cross the core")
    hits = shapes_on_bands(bands, design.m7_shapes)
    for shape, band in hits[:5]:
        failures.append(f"{shape[4]} at x {shape[0]:.3f}..{shape[2]:.3f} lies on the reserved M7 band at {band[0]:.3f}")
    failures.check(len(hits) <= 5, f"{len(hits)} M7 shapes in all lie on reserved bands")
    return share


def shapes_on_bands(bands, shapes):
    starts = [b[0] for b in bands]
    hits = []
    for shape in shapes:
        index = bisect.bisect_right(starts, shape[2]) - 1
        while index >= 0 and bands[index][2] > shape[0]:
            if overlaps(shape, bands[index]):
                hits.append((shape, bands[index]))
                break
            index -= 1
    return hits


def check_scan(design, settings, failures):
    directions = design.pin_directions
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDF")}
    drivers = {}
    for net, conns in design.net_conns.items():
        for inst, pin in conns:
            if inst != "PIN" and directions.get(design.components[inst][0], {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def single_input(inst):
        master = design.components[inst][0]
        inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
        if master.startswith("ICG"):
            return "CLK"
        return inputs[0] if len(inputs) == 1 else None

    ports_of = {}

    def clock_port(net):
        start = net
        for _ in range(64):
            if net in ports_of:
                return ports_of[net]
            ports = [pin for inst, pin in design.net_conns.get(net, []) if inst == "PIN"]
            if ports:
                ports_of[start] = ports[0]
                return ports[0]
            driver = drivers.get(net)
            pin = driver and single_input(driver[0])
            if not pin:
                return None
            net = design.pin_net.get((driver[0], pin))
        return None

    domain = {flop: clock_port(design.pin_net.get((flop, "CLK"))) for flop in flops}

    def data_source(flop):
        net = design.pin_net.get((flop, "D"))
        for _ in range(16):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] in flops:
                return driver[0]
            pin = single_input(driver[0])
            if pin is None:
                return None
            net = design.pin_net.get((driver[0], pin))
        return None

    # repairs may buffer a chain: follow buffers and inverters from a net to the SI pins it reaches
    def scan_loads(net, chain):
        found, port, frontier = [], False, [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in design.net_conns.get(current, []):
                    if inst == "PIN":
                        port = port or pin == f"scan_out[{chain}]"
                    elif inst in flops:
                        if pin == "SI":
                            found.append(inst)
                    elif directions.get(design.components[inst][0], {}).get(pin) == "INPUT" and single_input(inst) == pin \
                            and not design.components[inst][0].startswith("ICG"):
                        output = [p for p, d in directions[design.components[inst][0]].items() if d == "OUTPUT"]
                        if output and (inst, output[0]) in design.pin_net:
                            following.append(design.pin_net[inst, output[0]])
            frontier = following
            if not frontier:
                break
        return found, port

    chain_count = int(settings["SCAN_CHAINS_CLK"]) + int(settings["SCAN_CHAINS_PCLK"])
    no_end = settings.get("SCAN_NO_CHAIN_END", "").split()
    seen = {}
    for chain in range(chain_count):
        net = design.pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            nexts, at_port = scan_loads(net, chain)
            if at_port and not nexts:
                break
            if not failures.check(len(nexts) == 1, f"scan chain {chain}: net {net} feeds {len(nexts)} SI pins"):
                members = None
                break
            flop = nexts[0]
            if not failures.check(flop not in seen, f"scan chain {chain}: {flop} is already on chain {seen.get(flop)}"):
                members = None
                break
            seen[flop] = chain
            members.append(flop)
            net = design.pin_net.get((flop, "QN"))
        if members is None:
            continue
        if not failures.check(net is not None and members, f"scan chain {chain} does not reach scan_out[{chain}]"):
            continue
        want = SCAN_CLOCKS[0] if chain < int(settings["SCAN_CHAINS_CLK"]) else SCAN_CLOCKS[1]
        wrong = [flop for flop in members if domain[flop] != want]
        failures.check(not wrong, f"scan chain {chain}: {len(wrong)} flops are not clocked by {want}, {wrong[:3]}")
        last = members[-1]
        source = data_source(last)
        failures.check(not (source and domain[source] != domain[last]) and not any(fnmatch.fnmatch(last, p) for p in no_end),
                       f"scan chain {chain} ends on the synchronizer stage {last}")
    off = sorted(flops - set(seen))
    failures.check(not off, f"{len(off)} scan flops are on no chain, {off[:3]}")
    return len(seen), len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan with scan flops, for utilization")
    parser.add_argument("--config", action="append", help="flow settings, later files over earlier ones "
                        "(default flow/config.mk)")
    parser.add_argument("--limits", default="signoff/kyllini_sde.limits.toml")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("check_floorplan: FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, PLATFORM_LEF)
    lef_paths = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                 if name.startswith(("asap7_tech", "asap7sc7p5t_28_", "fakeram"))]
    lefs = read_lefs(lef_paths)
    settings = {}
    for path in args.config or ["flow/config.mk"]:
        settings.update(read_settings(path))
    limits = tomllib.load(open(args.limits, "rb"))

    failures = Failures()
    design = Design(args.placed, lefs)
    floorplan = Design(args.floorplan_def, lefs) if args.floorplan_def else design
    utilization = check_floorplan(floorplan, settings, failures)
    check_macros(design, settings, failures)
    check_pins(design, failures)
    check_layers(design, settings, limits, failures)
    share = check_bands(design, settings, failures)
    chained, flops = check_scan(design, settings, failures)

    for failure in failures:
        print("FAIL", failure)
    die = design.die
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, ratio {(die[2] - die[0]) / (die[3] - die[1]):.3f}")
    print(f"utilization {utilization:.1f}%, M7 bands {100 * (share or 0):.1f}% of the core width, "
          f"{chained} of {flops} scan flops on chains, {len(design.m7_shapes)} M7 shapes")
    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failures in {args.placed}")
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
