#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# tracks of the upper layers by preferred direction (um)
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
# the macros obstruct M1 to M4
OVER_MACRO = ("M5", "M6", "M7")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and pin not in pins[macro]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"route_supply: no {name} section")
    return match.group(1)


class Placed:
    def __init__(self, path, sizes, pins):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.sizes, self.macro_pins = sizes, pins
        self.components = {}
        for statement in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, float(x) / self.dbu, float(y) / self.dbu, orient)
        self.ports = {}
        for statement in section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement, re.S)
            if match:
                self.ports[match.group(1)] = (float(match.group(2)) / self.dbu, float(match.group(3)) / self.dbu)
        self.nets = []
        for statement in section(text, "NETS").split(";"):
            if "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ USE CLOCK" in statement:
                continue
            head = statement.split("+ ROUTED")[0]
            points = []
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                point = self.pin_point(instance, pin)
                if point:
                    points.append(point)
            if len(points) > 1:
                self.nets.append(points)

    def pin_point(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin)
        place = self.components.get(instance)
        if not place:
            return None
        master, x, y, orient = place
        width, height = self.sizes.get(master, (0.0, 0.0))
        offset = self.macro_pins.get(master, {}).get(pin)
        if offset is None:
            return (x + width / 2, y + height / 2)
        px, py = offset
        if orient in ("FN", "MY"):
            px = width - px
        return (x + px, y + py)

    def macros(self, master):
        boxes = []
        for name, (cell, x, y, orient) in self.components.items():
            if cell == master:
                width, height = self.sizes[cell]
                boxes.append((x, y, x + width, y + height))
        return sorted(boxes)


def stacks(banks):
    columns = defaultdict(list)
    for box in banks:
        columns[round(box[0], 3)].append(box)
    result = []
    for x, boxes in sorted(columns.items()):
        boxes.sort(key=lambda box: box[1])
        result.append((min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                       max(b[3] for b in boxes), boxes))
    return result


def tracks(length, layers, adjustment):
    return sum(int(length / PITCH[layer] * (1 - adjustment.get(layer, 0.0))) for layer in layers)


def main():
    parser = argparse.ArgumentParser(description="Routing demand of the crossbar, read from a placed DEF, against "
                                     "the tracks of the outline of a floorplan DEF, after the flow's global-route adjustments.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF for the demand")
    parser.add_argument("--outline-def", required=True, help="floorplan DEF of the outline for the supply")
    parser.add_argument("--config", action="append", required=True, help="flow settings, later over earlier")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("route_supply: FLOW_HOME is not set")
    settings = read_settings(args.config)
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if name.startswith(("asap7sc7p5t_28_", "fakeram"))]
    sizes, pins = read_lef(lefs)
    bank_master = settings["BANK_MASTER"]

    # global-route adjustments of the flow (M6 holds the crossbar's own)
    adjustment = {}
    for key, layers in (("GRT_PIN_LAYER", "GRT_PIN_LAYERS"), ("GRT_UPPER_LAYER", "GRT_UPPER_LAYERS")):
        low, high = settings[layers].split("-")
        for number in range(int(low[1:]), int(high[1:]) + 1):
            adjustment[f"M{number}"] = float(settings[key + "_ADJUSTMENT"])
    adjustment[settings["GRT_CROSSBAR_LAYER"]] = float(settings["GRT_CROSSBAR_LAYER_ADJUSTMENT"])
    # one third of M7 is kept for the chip
    adjustment["M7"] = 1 - (1 - adjustment.get("M7", 0.0)) * (1 - float(settings["M7_BAND_SHARE"]))

    placed = Placed(args.placed, sizes, pins)
    outline = Placed(args.outline_def, sizes, pins)
    demand_stacks = stacks(placed.macros(bank_master))
    supply_stacks = stacks(outline.macros(bank_master))
    if len(demand_stacks) != 4 or len(supply_stacks) != 4:
        sys.exit(f"route_supply: expected 4 bank stacks, found {len(demand_stacks)} and {len(supply_stacks)}")

    print("stack\tcrossing_nets\tM6_tracks\tM5_M7_tracks\tcorridor_tracks\tuse_pct")
    for index, (demand, supply) in enumerate(zip(demand_stacks, supply_stacks)):
        x1, y1, x2, y2, _ = demand
        crossing = sum(1 for points in placed.nets
                       if min(p[0] for p in points) < x1 and max(p[0] for p in points) > x2
                       and any(y1 <= p[1] <= y2 for p in points))
        sx1, sy1, sx2, sy2, boxes = supply
        height = sum(b[3] - b[1] for b in boxes)
        corridor = (sy2 - sy1) - height
        over = tracks(height, ("M6",), adjustment)
        upright = tracks(sx2 - sx1, ("M5", "M7"), adjustment)
        gap = tracks(corridor, HORIZONTAL, adjustment)
        print(f"{index}\t{crossing}\t{over}\t{upright}\t{gap}\t{100 * crossing / (over + gap):.0f}")

    # pin channels between the two banks of each column, and the pins that open into them
    print("channel\twidth_um\tpins\tvertical_tracks\tpins_per_track_row")
    columns = [(supply_stacks[0], supply_stacks[1]), (supply_stacks[2], supply_stacks[3])]
    demand_columns = [(demand_stacks[0], demand_stacks[1]), (demand_stacks[2], demand_stacks[3])]
    for index, ((west, east), (dwest, deast)) in enumerate(zip(columns, demand_columns)):
        width = east[0] - west[2]
        inside = sum(1 for points in placed.nets for p in points if dwest[2] <= p[0] <= deast[0] and p[1] >= dwest[1])
        vertical = tracks(width, VERTICAL, adjustment)
        print(f"{index}\t{width:.2f}\t{inside}\t{vertical}\t{inside / vertical:.1f}")


if __name__ == "__main__":
    main()
