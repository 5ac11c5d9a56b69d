#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

import plain_sdc

# slack tolerances, ps
SOURCE_TOLERANCE = 0.5
REPORT_TOLERANCE = 1.0
MODEL_TOLERANCE = 1.0
TREE_TOLERANCE = 3.0
SIGNOFF_TOLERANCE = 1.0
# the corners at which the views' worst slack is judged against the recorded sign-off run
SIGNOFF_CORNERS = ("ss", "ff")

REPORT_CORNER = {"slow": "ss", "fast": "ff"}

# Their bound is a set_max_delay from the pin to the reset synchronizer, which the Liberty view cannot carry; the
# chip applies it (doc/integration.rst, "Clocks and resets"). Any other port that the view does not time fails.
RESET_PINS = ("rst_n", "presetn")
GROUPS = ["pix", "lum", "dep", "apb", "scan", "control"]


class CheckError(Exception):
    pass


def group_of(port):
    prefix = port.split("_")[0]
    return prefix if prefix in GROUPS else "control"


# ports of the netlist view
def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z]\w+\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        raise CheckError(f"no ports in {path}")
    return ports


def netlist_header(path):
    lines = []
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"\s*wire\b", line):
                break
            lines.append(line)
    return "".join(lines)


# LEF and GDS in KLayout
def lef_pin_table(path, top, tech_lef):
    """The macro's size (um), its pin shapes by layer and labels, and a row for each signal pin."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    lef = db.Layout()
    lef.read(path, options)
    cell = lef.cell(top)
    if cell is None:
        raise CheckError(f"no macro {top} in {path}")
    size = (cell.bbox().width() * lef.dbu, cell.bbox().height() * lef.dbu)

    pins = {}
    for index in lef.layer_indexes():
        info = lef.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        layer = info.name[:-4]
        for shape in cell.shapes(index).each():
            box = shape.bbox()
            pins.setdefault(layer, []).append(box)
    labels = {}
    for index in lef.layer_indexes():
        info = lef.get_info(index)
        if not info.name.endswith(".LABEL"):
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((info.name[:-6], shape.text.x, shape.text.y))

    table = []
    for name, places in labels.items():
        if name in ("VDD", "VSS"):
            continue
        layer, x, y = places[0]
        boxes = [box for box in pins.get(layer, []) if box.contains(db.Point(x, y))]
        if len(boxes) != 1:
            raise CheckError(f"LEF pin {name} of {path}: {len(boxes)} shapes under its label")
        box = boxes[0]
        table.append({"name": name, "layer": layer, "x1": box.left * lef.dbu, "y1": box.bottom * lef.dbu,
                      "x2": box.right * lef.dbu, "y2": box.top * lef.dbu})
    return size, pins, labels, table


def pin_edges(table, size):
    """Each signal pin's edge and its place along that edge, from the pin's rectangle and the macro's size."""
    edges = {}
    for pin in table:
        distances = {"west": pin["x1"], "east": size[0] - pin["x2"], "south": pin["y1"], "north": size[1] - pin["y2"]}
        edge = min(distances, key=distances.get)
        along = (pin["y1"] + pin["y2"]) / 2 if edge in ("west", "east") else (pin["x1"] + pin["x2"]) / 2
        edges[pin["name"]] = (edge, pin["layer"], along)
    return edges


def pin_order_item(table, size, reference_table, reference_size, reference_lef):
    """The same signal pins as the reference abstract, each on the same edge and layer, in the same order."""
    ours, theirs = pin_edges(table, size), pin_edges(reference_table, reference_size)
    faults = []
    for name in sorted(set(ours) | set(theirs)):
        if name not in ours or name not in theirs:
            faults.append(f"{name} only in {'ours' if name in ours else 'the reference'}")
        elif ours[name][:2] != theirs[name][:2]:
            faults.append(f"{name} on {ours[name][0]} {ours[name][1]}, reference {theirs[name][0]} {theirs[name][1]}")
    counts = {}
    for edge in ("west", "east", "south", "north"):
        order = [name for name, _ in sorted(((n, e[2]) for n, e in ours.items() if e[0] == edge), key=lambda p: p[1])]
        reference = [name for name, _ in sorted(((n, e[2]) for n, e in theirs.items() if e[0] == edge), key=lambda p: p[1])]
        counts[edge] = len(order)
        common = set(order) & set(reference)
        order = [name for name in order if name in common]
        reference = [name for name in reference if name in common]
        for index, (mine, other) in enumerate(zip(order, reference)):
            if mine != other:
                faults.append(f"{edge} edge, place {index}: {mine} where the reference has {other}")
                break
    summary = ", ".join(f"{count} {edge}" for edge, count in counts.items() if count)
    return (f"LEF signal pins keep {reference_lef}'s edges, layers and order", not faults,
            f"{len(ours)} pins against {len(theirs)} ({summary}); {len(faults)} faults {faults[:4]}")


def read_layout(views, top, tech_lef, die, ports, reference_lef=None, order_lef=None):
    import klayout.db as db

    items = []
    size, pins, labels, table = lef_pin_table(os.path.join(views, f"{top}.lef"), top, tech_lef)
    items.append(("LEF size equals the die", abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3,
                  f"{size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f}"))

    # another release's abstract, whose slot the views must fit: the same outline and the same signal pins,
    # each on the same layer and rectangle
    if reference_lef:
        if not os.path.isfile(reference_lef):
            raise CheckError(f"no reference abstract {reference_lef}")
        reference_size, _, _, reference_table = lef_pin_table(reference_lef, top, tech_lef)
        key = lambda pin: (pin["layer"], round(pin["x1"], 3), round(pin["y1"], 3), round(pin["x2"], 3),
                           round(pin["y2"], 3))
        ours = {pin["name"]: key(pin) for pin in table}
        theirs = {pin["name"]: key(pin) for pin in reference_table}
        differ = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
        same_size = all(abs(a - b) < 1e-3 for a, b in zip(size, reference_size))
        items.append((f"LEF outline and signal pins equal {reference_lef}'s", same_size and not differ,
                      f"{len(ours)} pins against {len(theirs)}, {len(differ)} differ {differ[:4]}; "
                      f"{size[0]:.3f} x {size[1]:.3f} against {reference_size[0]:.3f} x {reference_size[1]:.3f} um"))

    # another release's abstract whose pins keep their edges, layers and order in a new outline
    if order_lef:
        if not os.path.isfile(order_lef):
            raise CheckError(f"no reference abstract {order_lef}")
        reference_size, _, _, reference_table = lef_pin_table(order_lef, top, tech_lef)
        items.append(pin_order_item(table, size, reference_table, reference_size, order_lef))

    signal = {pin["name"] for pin in table}
    missing, extra = sorted(set(ports) - signal), sorted(signal - set(ports))
    items.append(("LEF signal pins are the netlist's ports", not missing and not extra,
                  f"{len(signal)} pins; missing {missing[:4]}, extra {extra[:4]}"))
    off_edge = [pin["name"] for pin in table
                if min(pin["x1"], pin["y1"], die[0] - pin["x2"], die[1] - pin["y2"]) > 1e-3]
    items.append(("every signal pin touches the die edge", not off_edge, f"{len(off_edge)} inside {off_edge[:4]}"))
    supplies = {name: [place[0] for place in labels.get(name, [])] for name in ("VDD", "VSS")}
    items.append(("VDD and VSS are pins on M9", all(layers and set(layers) == {"M9"} for layers in supplies.values()),
                  f"{len(pins.get('M9', []))} M9 pin shapes"))

    gds = db.Layout()
    gds.read(os.path.join(views, f"{top}.gds"))
    tops = gds.top_cells()
    items.append(("GDS has one top cell of the block's name", [one.name for one in tops] == [top],
                  ", ".join(one.name for one in tops)))
    box = tops[0].bbox()
    gds_size = (box.width() * gds.dbu, box.height() * gds.dbu)
    items.append(("GDS extent equals the die", abs(gds_size[0] - die[0]) < 1e-3 and abs(gds_size[1] - die[1]) < 1e-3
                  and box.left == 0 and box.bottom == 0, f"{gds_size[0]:.3f} x {gds_size[1]:.3f} um at {box.left}, {box.bottom}"))
    outside = []
    found = set()
    by_name = {pin["name"]: pin for pin in table}
    for index in gds.layer_indexes():
        for shape in tops[0].shapes(index).each():
            if not shape.is_text() or shape.text.string in ("VDD", "VSS"):
                continue
            name = shape.text.string
            found.add(name)
            pin = by_name.get(name)
            x, y = shape.text.x * gds.dbu, shape.text.y * gds.dbu
            if pin is None or not (pin["x1"] - 1e-3 <= x <= pin["x2"] + 1e-3 and pin["y1"] - 1e-3 <= y <= pin["y2"] + 1e-3):
                outside.append(name)
    items.append(("GDS pin labels lie on the LEF pins", not outside and found == signal,
                  f"{len(found)} labels, {len(outside)} off their pin {outside[:4]}"))
    empty = sorted(one.name for one in gds.each_cell() if one.name.startswith("fakeram") and one.bbox().empty())
    items.append(("SRAM macros are empty cells in the GDS", bool(empty), ", ".join(empty)))
    return items, sorted(table, key=lambda pin: pin["name"])


# static timing sessions
def run_session(sta, threads, libs, netlist, top, spef, sdc, result, log, freed=()):
    environment = dict(os.environ, READ_LIBS=" ".join(libs), READ_NETLIST=netlist, READ_TOP=top,
                       READ_SPEF=spef, READ_SDC=sdc, RESULT_FILE=result, READ_FREED=" ".join(freed))
    if os.path.exists(result):
        os.remove(result)
    with open(log, "w") as out:
        status = subprocess.run([sta, "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                 os.path.join(os.path.dirname(__file__), "views_timing.tcl")],
                                env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(result):
        raise CheckError(f"timing session on {sdc} stopped (status {status}), see {log}")
    return read_result(result)


def read_result(path):
    result = {"ports": {}, "latency": [], "wires": {}, "worst": {}, "pins": {}, "held": {}}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                name, direction, check = fields[1:4]
                entry = result["ports"].setdefault(name, {"direction": direction})
                entry[check] = None if fields[4] == "none" else float(fields[4])
                if fields[4] != "none":
                    entry[check + "_arrival"] = float(fields[5])
                    entry[check + "_required"] = float(fields[6])
                    entry[check + "_endpoint"] = fields[7]
            elif fields[0] == "latency_text":
                result["latency"].append(fields[1] if len(fields) > 1 else "")
            elif fields[0] == "wires":
                result["wires"][fields[1]] = int(fields[2])
            elif fields[0] == "worst":
                result["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "held":
                result["held"][fields[1]] = float(fields[2])
            elif fields[0] == "slew":
                result.setdefault("slew", {})[fields[1]] = float(fields[2])
            elif fields[0] == "registers":
                result["registers"] = int(fields[1])
            elif fields[0] == "pins":
                result["pins"][fields[1]] = {"timed": int(fields[2]), "constant": int(fields[3]),
                                             "untimed": int(fields[4]), "examples": fields[5].split() if len(fields) > 5 else []}
            else:
                raise CheckError(f"{path}: unread line {line.strip()}")
    result["latency"] = parse_latency(result["latency"], path)
    return result


def parse_latency(lines, origin):
    """{clock: (min, max)} of the rising edge, from report_clock_latency."""
    latency, clock, edge = {}, None, None
    for line in lines:
        match = re.match(r"Clock (\S+)", line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"(rise|fall) -> (rise|fall)", line.strip())
        if match:
            edge = match.group(1)
            continue
        match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", line)
        if match and clock and edge == "rise":
            latency[clock] = (float(match.group(1)), float(match.group(2)))
    if not latency:
        raise CheckError(f"{origin}: no clock latency")
    return latency


def read_report(path):
    text = open(path).read()
    worst = re.search(r"worst slack (max|min) (-?[\d.]+)", text)
    if not worst:
        raise CheckError(f"{path}: no worst slack")
    section = text.split("# report_clock_latency", 1)
    if len(section) != 2:
        raise CheckError(f"{path}: no report_clock_latency section")
    return {"check": worst.group(1), "worst": float(worst.group(2)),
            "latency": parse_latency(section[1].splitlines(), path)}


def read_signoff_record(path, modes, corners):
    """{(check, mode, corner): ps} from the slack lines of a recorded sign-off run's excerpt."""
    figures = {}
    for line in open(path):
        match = re.match(r"\s*(setup|hold)/(\w+)/(\w+)\s+(-?[\d.]+) ns", line)
        if match:
            figures[(match.group(1), match.group(2), match.group(3).lower())] = 1000 * float(match.group(4))
    wanted = [(check, mode, corner) for check in ("setup", "hold") for mode in modes for corner in corners]
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise CheckError(f"{path}: no slack line for {', '.join('/'.join(key) for key in missing)}")
    return figures


def read_run_record(path):
    text = open(path).read()
    worst = re.search(r"worst slack (max|min) (-?[\d.]+)", text)
    if not worst:
        raise CheckError(f"{path}: no worst slack")
    return float(worst.group(2))


# the block's Liberty view under a wrapper of the same ports
def write_wrapper(netlist, top, path):
    header = netlist_header(netlist)
    header = re.sub(r"\bmodule\s+" + re.escape(top) + r"\b", f"module {top}_wrapper", header, count=1)
    names = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(path, "w") as out:
        out.write(header + f"\n {top} block (\n    {connections});\nendmodule\n")


MODEL_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
                  "set_input_delay", "set_output_delay", "set_timing_derate"}


def write_model_sdc(plain, path):
    """The plain SDC's clocks, drive, load, port delays and the derates on every cell and net, as the chip
    applies them to the view. The exceptions and the SRAM derates name objects inside the block."""
    kept = []
    for _, body in plain_sdc.split_commands(open(plain).read()):
        if not body or body.startswith("#"):
            continue
        words = plain_sdc.split_words(body)
        if words[0] in MODEL_COMMANDS and not (words[0] == "set_timing_derate" and words[-1].startswith("[")):
            kept.append(body)
    with open(path, "w") as out:
        out.write("\n".join(kept) + "\n")
    factors = {}
    for body in kept:
        words = plain_sdc.split_words(body)
        if words[0] == "set_timing_derate" and "-cell_delay" in words:
            side = "early" if "-early" in words else "late"
            factors[side] = float(next(word for word in words[1:] if plain_sdc.is_number(word)))
    if set(factors) != {"early", "late"}:
        raise CheckError(f"{plain}: no early and late cell derate")
    return factors["early"], factors["late"]


def liberty_tree_paths(path, slews):
    """{pin: {min_clock_tree_path: ps, max_clock_tree_path: ps}}, the rising arcs of a Liberty view at the
    clock pin's slew."""
    text = open(path).read()
    templates = {name: [float(value) for value in index.split(",")] for name, index in
                 re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
    found = {}
    for pin, slew in slews.items():
        match = re.search(r'pin\("?' + re.escape(pin) + r'"?\)\s*\{', text)
        if not match:
            raise CheckError(f"{path}: no pin {pin}")
        end = text.find("\n    pin(", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(kind + r';\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', body)
            if not arc:
                raise CheckError(f"{path}: no {kind} on {pin}")
            index = templates[arc.group(1)]
            values = [float(value) for value in arc.group(2).split(",")]
            found.setdefault(pin, {})[kind] = interpolate(index, values, slew)
    return found


def interpolate(index, values, at):
    for number in range(len(index) - 1):
        if at <= index[number + 1] or number == len(index) - 2:
            low, high = index[number], index[number + 1]
            return values[number] + (values[number + 1] - values[number]) * (at - low) / (high - low)
    return values[0]


def port_rows(flat, other, ports):
    rows = {}
    for name, entry in flat["ports"].items():
        for check in ("setup", "hold"):
            mine = entry.get(check)
            theirs = other["ports"].get(name, {}).get(check)
            if mine is None and theirs is None:
                continue
            row = rows.setdefault((group_of(name), entry["direction"], check),
                                  {"worst": None, "other": None, "difference": 0.0, "port": None, "missing": []})
            if mine is None or theirs is None:
                row["missing"].append(name)
                continue
            if row["worst"] is None or mine < row["worst"]:
                row["worst"] = mine
            if row["other"] is None or theirs < row["other"]:
                row["other"] = theirs
            if abs(mine - theirs) >= abs(row["difference"]):
                row["difference"], row["port"] = theirs - mine, name
    return rows


def state(passed):
    """NOTE marks a comparison that is recorded and not judged: the flow's timer and OpenSTA time shift apart."""
    return "NOTE" if passed is None else "PASS" if passed else "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--record-name", default="kyllini_sde",
                        help="configuration whose rows of runs/signoff.csv the views are compared with")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reports", required=True, help="the flow's timing reports")
    parser.add_argument("--runs", required=True, help="folder of the timing_*.txt records")
    parser.add_argument("--sources", required=True, help="folder of the hand-off source SDC of each mode")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--freed", nargs=2, action="append", default=[], metavar=("MODE", "PORTS"),
                        help="ports that the hand-off SDC of a mode leaves free where sign-off holds them constant")
    parser.add_argument("--timed", nargs=2, action="append", default=[], metavar=("MODE", "PORTS"),
                        help="ports that the constraints of a mode time and whose budget is judged in each view")
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--same-pins", metavar="LEF", help="an abstract whose outline and signal pins the views must keep")
    parser.add_argument("--pin-order", metavar="LEF", help="an abstract whose pins' edges, layers and order the views "
                        "must keep")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    libs = {corner: files.split() for corner, files in args.libs}
    freed = {mode: ports.split() for mode, ports in args.freed}
    timed = {mode: ports.split() for mode, ports in args.timed}
    items = []
    results = {"corners": list(libs), "modes": args.modes}
    try:
        die_match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              open(args.layout).read(200000))
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.layout).read(20000))
        if not die_match or not units:
            raise CheckError(f"no DIEAREA in {args.layout}")
        scale = int(units.group(1))
        x1, y1, x2, y2 = (int(value) / scale for value in die_match.groups())
        die = (x2 - x1, y2 - y1)
        results["die"] = die
        netlist = os.path.join(args.views, f"{args.top}.v")
        ports = netlist_ports(netlist)

        layout_items, pins = read_layout(args.views, args.top, args.tech_lef, die, ports, args.same_pins,
                                          args.pin_order)
        items += layout_items
        results["pins"] = pins

        spef = os.path.join(args.views, f"{args.top}.spef")
        wrapper = os.path.join(args.work, f"{args.top}_wrapper.v")
        write_wrapper(netlist, args.top, wrapper)
        flat, source, model, derates = {}, {}, {}, {}
        for corner, files in libs.items():
            for mode in args.modes:
                key = f"{corner}.{mode}"
                plain = os.path.join(args.views, f"{args.top}_{key}.sdc")
                flat[key] = run_session(args.sta, args.threads, files, netlist, args.top, spef, plain,
                                        os.path.join(args.work, f"flat_{key}.tsv"), os.path.join(args.work, f"flat_{key}.log"),
                                        freed.get(mode, ()))
                source[key] = run_session(args.sta, args.threads, files, netlist, args.top, spef,
                                          os.path.join(args.sources, f"{args.top}.{mode}.source.sdc"),
                                          os.path.join(args.work, f"source_{key}.tsv"), os.path.join(args.work, f"source_{key}.log"))
                model_sdc = os.path.join(args.work, f"model_{key}.sdc")
                derates[key] = write_model_sdc(plain, model_sdc)
                view = os.path.join(args.views, f"{args.top}_{key}.lib")
                driver_libs = [one for one in files if "INVBUF" in os.path.basename(one)]
                model[key] = run_session(args.sta, args.threads, driver_libs + [view], wrapper, f"{args.top}_wrapper", "",
                                         model_sdc, os.path.join(args.work, f"model_{key}.tsv"),
                                         os.path.join(args.work, f"model_{key}.log"))

        # wires
        for key, result in flat.items():
            items.append((f"every loaded net has parasitics, {key}", result["wires"].get("unannotated_loaded") == 0,
                          f"{result['wires'].get('unannotated_loaded')} loaded and "
                          f"{result['wires'].get('unannotated_unloaded')} unloaded drivers unannotated"))

        # every register timed; a session that leaves one out hides its paths from the chip
        for key, result in flat.items():
            pins = result["pins"]
            if set(pins) != {"D", "SI"} or not result.get("registers"):
                raise CheckError(f"flat session {key} gave no register count")
            untimed = sum(entry["untimed"] for entry in pins.values())
            examples = [name for entry in pins.values() for name in entry["examples"]][:4]
            items.append((f"every register timed for setup and hold, {key}", untimed == 0,
                          f"{result['registers']} registers; D pins {pins['D']['timed']} timed, {pins['D']['constant']} "
                          f"constant, {pins['D']['untimed']} untimed; SI pins {pins['SI']['timed']} timed, "
                          f"{pins['SI']['constant']} constant, {pins['SI']['untimed']} untimed {examples}"))

        # plain SDC against its source with the helper
        comparison = {}
        for key in flat:
            rows = port_rows(flat[key], source[key], ports)
            worst = max((abs(row["difference"]) for row in rows.values()), default=0.0)
            missing = sorted({name for row in rows.values() for name in row["missing"]})
            setup = source[key]["worst"]["setup"] - flat[key]["worst"]["setup"]
            hold = source[key]["worst"]["hold"] - flat[key]["worst"]["hold"]
            items.append((f"plain SDC times the ports as its source, {key}",
                          worst <= SOURCE_TOLERANCE and not missing and max(abs(setup), abs(hold)) <= SOURCE_TOLERANCE,
                          f"largest port slack difference {worst:.3f} ps; worst setup {flat[key]['worst']['setup']:.3f} "
                          f"against {source[key]['worst']['setup']:.3f}, hold {flat[key]['worst']['hold']:.3f} against "
                          f"{source[key]['worst']['hold']:.3f}; {len(missing)} ports timed by one only"))
            comparison[key] = {"source": {"|".join(group): row for group, row in rows.items()}}

        # the block's own reports
        records = {}
        for mode in args.modes:
            for role, corner in REPORT_CORNER.items():
                key = f"{corner}.{mode}"
                if key not in flat:
                    continue
                report = read_report(os.path.join(args.reports, f"{mode}_{role}.rpt"))
                record = read_run_record(os.path.join(args.runs, f"timing_{mode}_{role}.txt"))
                check = "setup" if report["check"] == "max" else "hold"
                mine = flat[key]["worst"][check]
                # the layout tool's timer and the static timer of the views and of sign-off differ on some
                # arcs of the full adders (8 to 13 ps each on the worst path), so the flow's worst slack is
                # shown beside the views' and sign-off's is the one judged
                items.append((f"worst {check} as in the flow's report, {key}", None,
                              f"views {mine:.3f} ps, {mode}_{role}.rpt {report['worst']:.2f}, "
                              f"runs/timing_{mode}_{role}.txt {record:.2f}"))
                for clock, (low, high) in report["latency"].items():
                    mine_low, mine_high = flat[key]["latency"].get(clock, (None, None))
                    agree = mine_low is not None and abs(mine_low - low) <= REPORT_TOLERANCE \
                        and abs(mine_high - high) <= REPORT_TOLERANCE
                    # the flow's reports time the layout tool's own extraction, which differs from the hand-off
                    # SPEF (runs/handoff_spef.rst), so insertion is judged against the Liberty view below instead
                    agree = None
                    items.append((f"{clock} insertion as in the flow's report, {key}", agree,
                                  f"views {mine_low} to {mine_high} ps, report {low} to {high}"))
                records[key] = {"report_worst": report["worst"], "report_check": check, "record_worst": record,
                                "report_latency": report["latency"]}

        # the recorded sign-off run's worst setup and hold of each mode at SS and FF
        record = f"signoff_{args.record_name}.txt"
        signoff = read_signoff_record(os.path.join(args.runs, record), args.modes, SIGNOFF_CORNERS)
        for (check, mode, corner), figure in sorted(signoff.items()):
            key = f"{corner}.{mode}"
            if key not in flat:
                continue
            held = check in flat[key]["held"]
            mine = flat[key]["held" if held else "worst"][check]
            scope = f" without the paths from {', '.join(freed[mode])}, which sign-off holds constant" if held else ""
            # SS and FF are judged. A TT line of the excerpt is shown beside them: at TT the views' port budgets
            # count from another reference register than sign-off's (runs/views_readback.rst, Release 1.3).
            judged = corner in SIGNOFF_CORNERS
            items.append((f"worst {check} as in the recorded sign-off run, {key}",
                          abs(mine - figure) <= SIGNOFF_TOLERANCE if judged else None,
                          f"views {mine:.3f} ps{scope}, runs/{record} {figure:.3f} ps"
                          + ("" if judged else f", {mine - figure:+.3f} ps, shown and not judged")))

        # the freed ports at their hand-off budget, which no sign-off run times
        for key, result in flat.items():
            for port in freed.get(key.split(".")[1], ()):
                entry = result["ports"].get(port, {})
                slacks = {check: entry.get(check) for check in ("setup", "hold")}
                items.append((f"{port} meets its hand-off budget, {key}",
                              all(value is not None and value >= 0 for value in slacks.values()),
                              f"setup {slacks['setup']} ps, hold {slacks['hold']} ps"
                              + (f" at {entry['hold_endpoint']}" if "hold_endpoint" in entry else "")))

        # ports that the hand-off constraints time where an earlier release held them constant, at their budget in
        # the flat netlist and in the Liberty view
        for key in flat:
            for port in timed.get(key.split(".")[1], ()):
                for label, session in (("netlist", flat[key]), ("Liberty view", model[key])):
                    entry = session["ports"].get(port, {})
                    slacks = {check: entry.get(check) for check in ("setup", "hold")}
                    items.append((f"{port} meets its budget in the {label}, {key}",
                                  all(value is not None and value >= 0 for value in slacks.values()),
                                  f"setup {slacks['setup']} ps, hold {slacks['hold']} ps"
                                  + (f" at {entry['hold_endpoint']}" if "hold_endpoint" in entry else "")))

        # the Liberty view against the flat netlist
        trees = {}
        for key in flat:
            corner = key.split(".")[0]
            rows = port_rows(flat[key], model[key], ports)
            optimism = max((row["difference"] for row in rows.values()), default=0.0)
            pessimism = min((row["difference"] for row in rows.values()), default=0.0)
            missing = sorted({name for row in rows.values() for name in row["missing"]})
            unmodelled = [name for name in missing if name not in RESET_PINS]
            items.append((f"Liberty view is nowhere more optimistic than the netlist, {key}",
                          optimism <= MODEL_TOLERANCE and not unmodelled,
                          f"port slack of the view from {pessimism:.3f} to {optimism:+.3f} ps against the netlist; "
                          f"{len(missing)} port checks in one only {missing[:6]}"))
            comparison[key]["model"] = {"|".join(group): row for group, row in rows.items()}
            trees[key] = liberty_tree_paths(os.path.join(args.views, f"{args.top}_{key}.lib"), flat[key]["slew"])
            for clock, (low, high) in flat[key]["latency"].items():
                tree = trees[key][clock]
                driver = model[key]["latency"][clock]
                early, late = derates[key]
                view = (driver[0] + early * tree["min_clock_tree_path"], driver[1] + late * tree["max_clock_tree_path"])
                trees[key][clock].update({"driver_min": driver[0], "driver_max": driver[1],
                                             "view_min": view[0], "view_max": view[1]})
                items.append((f"{clock} insertion of the Liberty view against the netlist, {key}",
                              abs(view[0] - low) <= TREE_TOLERANCE and abs(view[1] - high) <= TREE_TOLERANCE,
                              f"view {view[0]:.2f} to {view[1]:.2f} ps (tree arcs at {flat[key]['slew'][clock]:.1f} ps "
                              f"slew, derated {early} and {late}, and the driving cell), netlist {low:.2f} to {high:.2f} ps"))

        results["flat"] = {key: {"worst": value["worst"], "held": value["held"], "latency": value["latency"],
                                 "slew": value["slew"],
                                 "freed": {port: value["ports"][port] for port in freed.get(key.split(".")[1], ())},
                                 "registers": value["registers"], "pins": value["pins"],
                                 "resets": {name: value["ports"][name] for name in ("rst_n", "presetn")
                                            if name in value["ports"]}}
                           for key, value in flat.items()}
        results["model"] = {key: {"worst": value["worst"]} for key, value in model.items()}
        results["comparison"] = comparison
        results["records"] = records
        results["trees"] = trees
    except (OSError, CheckError, plain_sdc.SdcError, ImportError, ValueError, KeyError) as error:
        for name, passed, detail in items:
            print(f"{state(passed)} {name}: {detail}")
        sys.exit(f"FAIL views readback: {type(error).__name__}: {error}")

    results["items"] = [{"name": name, "passed": passed, "detail": detail} for name, passed, detail in items]
    with open(os.path.join(args.work, "results.json"), "w") as out:
        json.dump(results, out, indent=1)
    for name, passed, detail in items:
        print(f"{state(passed)} {name}: {detail}")
    failed = [name for name, passed, _ in items if passed is False]
    if failed:
        sys.exit(f"FAIL views readback: {len(failed)} of {len(items)} items")
    noted = sum(passed is None for _, passed, _ in items)
    print(f"PASS views readback: {len(items) - noted} items passed, {noted} noted")


if __name__ == "__main__":
    main()
