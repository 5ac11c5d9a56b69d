#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict

FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "macro_power_mw", "power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ("clock tree", "clock gate", "flop", "logic", "tie", "spare", "macro")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLOCK_TREE = ("clkbuf_", "clkinv_", "clkload", "sram_clock_buffer")
TIE = ("TIEHI", "TIELO")
SPARE = "spare_"
MACRO = "fakeram"
FLOP_DATA = ("D", "SI")
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
TOP = "top"
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "k": 1e3}
INDEX = re.compile(r"\[\d+\]")
SUFFIX = re.compile(r"\$_\w*$")


class InputError(Exception):
    pass


def fail(message):
    sys.exit(f"FAIL power breakdown: {message}")


def opened(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(str(error))


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


# instances.tsv

def read_instances(path):
    rows = {}
    physical = Counter()
    with opened(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header is {header}, expected {HEADER}")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {line_number}"
            if len(fields) != len(HEADER):
                raise InputError(f"{where}: {len(fields)} columns, expected {len(HEADER)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise InputError(f"{where}: empty instance or cell")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{where}: total_w {total:.6e} is not internal + switching + leakage")
            if cell.startswith(PHYSICAL):
                if total != 0.0:
                    raise InputError(f"{where}: physical cell {name} ({cell}) has power {total:.3e} W")
                physical[cell] += 1
                continue
            if name in rows:
                raise InputError(f"{where}: instance {name} appears twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows, physical


# report.json

def read_figures(path):
    try:
        with opened(path) as text:
            report = json.load(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no 'figures' object")
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise InputError(f"{path}: figures lack {', '.join(missing)}")
    for key in FIGURES:
        if isinstance(figures[key], bool) or not isinstance(figures[key], (int, float)):
            raise InputError(f"{path}: figure {key} is {figures[key]!r}, not a number")
    return report, figures


# activity.tcl

def read_activity(path):
    activity = {}
    trailer = False
    with opened(path) as text:
        for line_number, line in enumerate(text, start=1):
            line = line.rstrip("\n")
            where = f"{path} line {line_number}"
            if trailer:
                trailer = line != "}"
                continue
            if line.startswith("foreach "):
                # the loop that hands the table to the timer, up to its closing brace
                trailer = True
                continue
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{where}: not an activity line: {line[:120]}")
            name = match.group(1).replace("\\", "")
            rate, duty = number(match.group(2), where), number(match.group(3), where)
            if rate < 0 or not 0.0 <= duty <= 1.0:
                raise InputError(f"{where}: activity {{{rate} {duty}}} out of range")
            activity[name] = (rate, duty)
    if trailer:
        raise InputError(f"{path}: the foreach loop is not closed")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


# liberty

class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []


def liberty_tree(text, where):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    # some cells end a simple attribute at the line break, without the semicolon
    text = re.sub(r"^([ \t]*\w+[ \t]*:[^;{}\n]*[^;{}\s])[ \t]*$", r"\1;", text, flags=re.M)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index, count = 0, len(tokens)

    def ahead(position):
        if position >= count:
            raise InputError(f"{where}: ends inside a statement")
        return tokens[position]

    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise InputError(f"{where}: unbalanced '}}'")
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif token in ("{", "(", ")", ":", ","):
            raise InputError(f"{where}: unexpected '{token}'")
        elif ahead(index + 1) == ":":
            end = index + 2
            while ahead(end) != ";":
                if tokens[end] in ("{", "}"):
                    raise InputError(f"{where}: attribute {token} runs into '{tokens[end]}'")
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif ahead(index + 1) == "(":
            end = index + 2
            while ahead(end) != ")":
                end += 1
            args = [argument.strip('"') for argument in tokens[index + 2:end] if argument != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].complex[token].append(args)
                index = end + 1
        else:
            raise InputError(f"{where}: unexpected '{token}' after '{tokens[index - 1] if index else ''}'")
    if len(stack) != 1:
        raise InputError(f"{where}: {len(stack) - 1} group(s) left open")
    return root


def unit_scale(header, attribute, base, where):
    match = re.search(attribute + r'\s*:\s*"?\s*([\d.]+)\s*([a-zA-Z]?)' + base + r'\s*"?\s*;', header)
    if not match:
        raise InputError(f"{where}: no {attribute} in the library header")
    return float(match.group(1)) * PREFIX[match.group(2)]


def first_value(group, where):
    rows = group.complex.get("values")
    if not rows or not rows[0]:
        raise InputError(f"{where}: {group.kind} has no values")
    return number(rows[0][0].split(",")[0].strip(), where)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.sequential = False
        self.gate = False
        self.gate_enable = self.gate_clock = self.gate_out = None
        self.clock_energy = {}


def read_pin(cell, group, inherited, where):
    direction = group.attributes.get("direction", inherited)
    for name in group.args:
        if direction is None:
            raise InputError(f"{where}: pin {name} has no direction")
        cell.directions[name] = direction
        if group.attributes.get("clock") == "true":
            cell.clocks.add(name)
        if group.attributes.get("clock_gate_enable_pin") == "true":
            cell.gate_enable = name
        if group.attributes.get("clock_gate_clock_pin") == "true":
            cell.gate_clock = name
        if group.attributes.get("clock_gate_out_pin") == "true":
            cell.gate_out = name
    for inner in group.groups:
        if inner.kind == "pin":
            read_pin(cell, inner, direction, where)


def clock_energy(group, energy_scale, where):
    energies = defaultdict(float)
    for power in group.groups:
        if power.kind != "internal_power":
            continue
        tables = [first_value(table, where) for table in power.groups if table.kind in ("rise_power", "fall_power")]
        if not tables:
            raise InputError(f"{where}: internal_power without rise_power or fall_power")
        energies[power.attributes.get("when", "")] += energy_scale * sum(tables) / len(tables)
    return dict(energies)


def read_liberty(paths, needed):
    cells = {}
    for path in paths:
        with opened(path) as text:
            library = text.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', library, flags=re.M)]
        if not starts:
            raise InputError(f"{path}: no cells")
        header = library[:starts[0][0]]
        scale = None
        for position, (start, name) in enumerate(starts):
            if name not in needed or name in cells:
                continue
            where = f"{path} cell {name}"
            end = starts[position + 1][0] if position + 1 < len(starts) else library.rindex("}")
            root = liberty_tree(library[start:end], where)
            if len(root.groups) != 1 or root.groups[0].kind != "cell":
                raise InputError(f"{where}: cell group does not parse on its own")
            group = root.groups[0]
            cell = Cell(name)
            cell.gate = "clock_gating_integrated_cell" in group.attributes
            for inner in group.groups:
                if inner.kind in ("pin", "bus", "bundle"):
                    read_pin(cell, inner, None, where)
                elif inner.kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
            if cell.gate and not (cell.gate_enable and cell.gate_clock and cell.gate_out):
                raise InputError(f"{where}: clock gate without enable, clock or out pin")
            if cell.sequential and not cell.gate:
                if scale is None:
                    scale = (unit_scale(header, "voltage_unit", "V", path) * unit_scale(header, "current_unit", "A", path)
                             * unit_scale(header, "time_unit", "s", path))
                if len(cell.clocks) != 1:
                    raise InputError(f"{where}: sequential cell with {len(cell.clocks)} clock pins")
                clock = next(iter(cell.clocks))
                pin = next(inner for inner in group.groups if inner.kind == "pin" and clock in inner.args)
                cell.clock_energy = clock_energy(pin, scale, where)
                if not cell.clock_energy:
                    raise InputError(f"{where}: no internal_power on clock pin {clock}")
            cells[name] = cell
    missing = sorted(needed - set(cells))
    if missing:
        raise InputError(f"no Liberty view for {len(missing)} cell(s): {', '.join(missing[:8])}")
    return cells


# when conditions

def parse_when(text, where):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise InputError(f"{where}: cannot read when '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise InputError(f"{where}: when '{text}' ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = expression()
            if take() != ")":
                raise InputError(f"{where}: unbalanced when '{text}'")
        elif token in ("0", "1"):
            take()
            node = ("const", token == "1")
        elif token[0].isalpha() or token[0] == "_":
            node = ("pin", take())
        else:
            raise InputError(f"{where}: unexpected '{token}' in when '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = expression()
    if position != len(tokens):
        raise InputError(f"{where}: trailing '{tokens[position]}' in when '{text}'")
    return tree


def literals(tree):
    if tree[0] == "pin":
        return [(tree[1], True)]
    if tree[0] == "not" and tree[1][0] == "pin":
        return [(tree[1][1], False)]
    if tree[0] == "and":
        left, right = literals(tree[1]), literals(tree[2])
        if left is not None and right is not None:
            return left + right
    return None


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


def holds(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not holds(tree[1], values)
    left, right = holds(tree[1], values), holds(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


class Condition:
    def __init__(self, text, energy, where):
        self.text = text
        self.energy = energy
        self.tree = parse_when(text, where) if text else None
        self.literals = literals(self.tree) if self.tree else []
        self.pins = sorted(pins_of(self.tree)) if self.tree else []
        if self.literals is None and len(self.pins) > 10:
            raise InputError(f"{where}: when '{text}' has too many pins to enumerate")

    def duty(self, duties):
        if self.literals is not None:
            value = 1.0
            for pin, level in self.literals:
                value *= duties[pin] if level else 1.0 - duties[pin]
            return value
        total = 0.0
        for code in range(1 << len(self.pins)):
            values = {pin: bool(code >> bit & 1) for bit, pin in enumerate(self.pins)}
            if holds(self.tree, values):
                weight = 1.0
                for pin in self.pins:
                    weight *= duties[pin] if values[pin] else 1.0 - duties[pin]
                total += weight
        return total


# def

def read_def(path):
    components = {}
    physical = Counter()
    ports = {}
    nets = []
    section = None
    seen = set()
    declared = {}
    connecting = False
    pin_name = None
    with opened(path) as layout:
        for line in layout:
            stripped = line.strip()
            if not stripped:
                continue
            head = stripped.split(None, 1)[0]
            if head == "END" and section and stripped.split()[1:2] == [section]:
                seen.add(section)
                section = None
                continue
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                    words = stripped.split()
                    declared[head] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            if section == "COMPONENTS":
                if head == "-":
                    words = stripped.split()
                    if len(words) < 3:
                        raise InputError(f"{path}: component line '{stripped[:80]}' has no cell")
                    name, cell = words[1].replace("\\", ""), words[2]
                    if cell.startswith(PHYSICAL):
                        physical[cell] += 1
                    elif name in components:
                        raise InputError(f"{path}: component {name} appears twice")
                    else:
                        components[name] = cell
            elif section == "PINS":
                if head == "-":
                    pin_name = stripped.split()[1].replace("\\", "")
                match = re.search(r"\+ DIRECTION (\w+)", stripped)
                if match and pin_name is not None:
                    ports[pin_name] = match.group(1)
            elif section == "NETS":
                if head == "-":
                    nets.append((stripped.split()[1].replace("\\", ""), []))
                    connecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if connecting:
                    cut = len(stripped)
                    for mark in ("+", ";"):
                        found = stripped.find(mark)
                        if found >= 0:
                            cut = min(cut, found)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped[:cut]):
                        nets[-1][1].append((inst.replace("\\", ""), pin.replace("\\", "")))
                    if cut < len(stripped):
                        connecting = False
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise InputError(f"{path}: no complete {needed} section")
    for needed, found in (("COMPONENTS", len(components) + sum(physical.values())), ("NETS", len(nets))):
        if declared[needed] != found:
            raise InputError(f"{path}: {needed} declares {declared[needed]} but holds {found}")
    if not components:
        raise InputError(f"{path}: COMPONENTS holds no cells")
    if not nets:
        raise InputError(f"{path}: NETS holds no nets")
    return components, physical, ports, nets


# naming

def unit_of(name):
    if "." not in name:
        return None
    return SUFFIX.sub("", INDEX.sub("", name.split(".", 1)[0]))


def register_group(name):
    return INDEX.sub("", SUFFIX.sub("", name))


def kind_of(name, cell, library):
    if cell.startswith(MACRO):
        return "macro"
    if name.startswith(SPARE):
        return "spare"
    if cell.startswith(TIE):
        return "tie"
    if library.gate:
        return "clock gate"
    if name.startswith(CLOCK_TREE):
        return "clock tree"
    if library.sequential:
        return "flop"
    return "logic"


# analysis

class Design:
    def __init__(self, rows, cells, components, ports, nets, activity):
        self.rows = rows
        self.cells = cells
        self.activity = activity
        self.kind = {}
        for name, (cell, *_) in rows.items():
            if components.get(name) != cell:
                found = components.get(name)
                raise InputError(f"instance {name} is {cell} in instances.tsv but "
                                 f"{'missing' if found is None else found} in the DEF")
            self.kind[name] = kind_of(name, cell, cells[cell])
        extra = len(components) - len(rows)
        if extra:
            raise InputError(f"the DEF has {extra} placed cell(s) that instances.tsv lacks")
        self.sinks = defaultdict(list)
        self.driver = {}
        self.inputs = defaultdict(list)
        for net, connections in nets:
            drivers, loads = [], []
            for inst, pin in connections:
                if inst == "PIN":
                    if pin not in ports:
                        raise InputError(f"net {net}: port {pin} is not in the DEF PINS")
                    (drivers if ports[pin] == "INPUT" else loads).append((None, pin))
                    continue
                if inst not in self.kind:
                    raise InputError(f"net {net}: instance {inst} is not in instances.tsv")
                direction = self.direction(inst, pin, net)
                if direction == "output":
                    drivers.append((inst, pin))
                elif direction == "input":
                    loads.append((inst, pin))
                else:
                    raise InputError(f"net {net}: {inst} {pin} is {direction}")
            if len(drivers) > 1:
                raise InputError(f"net {net} has {len(drivers)} drivers")
            if drivers and drivers[0][0] is not None:
                self.sinks[drivers[0]] = loads
            for load in loads:
                if load[0] is not None:
                    self.driver[load] = drivers[0] if drivers else None
                    self.inputs[load[0]].append(load[1])
        self.outputs = defaultdict(list)
        for inst, pin in sorted(self.sinks):
            self.outputs[inst].append(pin)

    def direction(self, inst, pin, net):
        library = self.cells[self.rows[inst][0]]
        direction = library.directions.get(pin) or library.directions.get(INDEX.sub("", pin))
        if direction is None:
            raise InputError(f"net {net}: {self.rows[inst][0]} has no pin {pin} in its Liberty view")
        return direction

    def rate(self, inst, pin):
        key = f"{inst}.{pin}"
        if key not in self.activity:
            raise InputError(f"activity.tcl has no toggle rate for {key}")
        return self.activity[key]

    def clock_pin(self, inst):
        return next(iter(self.cells[self.rows[inst][0]].clocks))

    def is_clock_load(self, inst, pin):
        return self.kind[inst] in ("flop", "macro", "spare") and pin in self.cells[self.rows[inst][0]].clocks

    def endpoint(self, inst, pin):
        kind = self.kind[inst]
        library = self.cells[self.rows[inst][0]]
        if kind in ("flop", "spare") and library.sequential:
            return pin in FLOP_DATA
        if kind == "macro":
            return pin not in library.clocks
        if kind == "clock gate":
            return pin == library.gate_enable
        return False

    def through(self, inst):
        return self.kind[inst] in ("logic", "tie")

    def clock_through(self, inst, pin):
        kind = self.kind[inst]
        if kind == "clock tree":
            return True
        return kind == "clock gate" and pin == self.cells[self.rows[inst][0]].gate_clock

    def loads_of(self, inst):
        for pin in self.outputs.get(inst, ()):
            for load in self.sinks[(inst, pin)]:
                if load[0] is not None:
                    yield load

    def named_units(self):
        units = {}
        for name, kind in self.kind.items():
            if kind == "spare":
                units[name] = "spare"
            elif kind in ("flop", "macro", "clock gate"):
                units[name] = unit_of(name) or TOP
        return units

    def logic_units(self, units):
        # a reverse search from the endpoints gives each cell its distance, and the first load on a
        # shortest path then carries the unit, which is what a forward breadth-first walk would find
        distance = {}
        frontier = []
        for name in self.kind:
            if self.through(name) and any(self.endpoint(*load) for load in self.loads_of(name)):
                distance[name] = 1
                frontier.append(name)
        layers = []
        while frontier:
            layers.append(frontier)
            following = []
            for name in frontier:
                for pin in self.inputs.get(name, ()):
                    source = self.driver.get((name, pin))
                    if source is None or source[0] is None:
                        continue
                    previous = source[0]
                    if previous not in distance and self.through(previous):
                        distance[previous] = distance[name] + 1
                        following.append(previous)
            frontier = following
        reached = {}
        for layer in layers:
            for name in layer:
                for inst, pin in self.loads_of(name):
                    if distance[name] == 1:
                        if self.endpoint(inst, pin):
                            reached[name] = units[inst]
                            break
                    elif distance.get(inst) == distance[name] - 1:
                        reached[name] = reached[inst]
                        break
        # eco cells and ties carry a name of their own, which counts only when nothing is reached
        unreached = 0
        for name in self.kind:
            if self.through(name):
                units[name] = reached.get(name) or unit_of(name) or TOP
                unreached += units[name] == TOP
        return unreached

    def clock_units(self, units):
        below = {}

        def tally(root):
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    counts = Counter()
                    for inst, pin in self.loads_of(name):
                        if self.is_clock_load(inst, pin):
                            counts[units[inst]] += 1
                        elif self.clock_through(inst, pin) and below.get(inst):
                            counts.update(below[inst])
                    below[name] = counts
                    continue
                if name in below:
                    continue
                below[name] = None
                stack.append((name, True))
                for inst, pin in self.loads_of(name):
                    if self.clock_through(inst, pin) and inst not in below:
                        stack.append((inst, False))

        for name, kind in self.kind.items():
            if kind in ("clock tree", "clock gate"):
                tally(name)
        for name, kind in self.kind.items():
            if kind == "clock tree" and name not in units:
                counts = below[name] or Counter()
                units[name] = min(counts, key=lambda unit: (-counts[unit], unit)) if counts else TOP

    def gated_flops(self):
        gates = {}
        owner = {}
        for name, kind in self.kind.items():
            if kind != "clock gate":
                continue
            library = self.cells[self.rows[name][0]]
            flops = 0
            stack = [name]
            visited = set()
            while stack:
                current = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in self.loads_of(current):
                    if self.is_clock_load(inst, pin) and self.kind[inst] == "flop":
                        if inst in owner:
                            raise InputError(f"flop {inst} sits below clock gates {owner[inst]} and {name}")
                        owner[inst] = name
                        flops += 1
                    elif self.kind[inst] == "clock tree":
                        stack.append(inst)
            clock_rate = self.rate(name, library.gate_clock)[0]
            gated_rate = self.rate(name, library.gate_out)[0]
            enable = gated_rate / clock_rate if clock_rate > 0 else 0.0
            gates[name] = (flops, clock_rate, gated_rate, enable)
        return gates, owner

    def flop_clock_power(self):
        conditions = {}
        clock_power = {}
        for name, kind in self.kind.items():
            if kind != "flop":
                continue
            cell = self.rows[name][0]
            library = self.cells[cell]
            if cell not in conditions:
                conditions[cell] = [Condition(text, energy, f"{cell} clock pin")
                                    for text, energy in sorted(library.clock_energy.items())]
            pins = {pin for condition in conditions[cell] for pin in condition.pins}
            duties = {pin: self.rate(name, pin)[1] for pin in pins}
            energy = sum(condition.energy * condition.duty(duties) for condition in conditions[cell])
            clock_power[name] = energy * self.rate(name, self.clock_pin(name))[0]
        return clock_power


# report

def table(rows, widths):
    lines = []
    for row in rows:
        # a negative width left-aligns a column, as the first one always is
        cells = [f"{value:<{abs(width)}}" if position == 0 or width < 0 else f"{value:>{width}}"
                 for position, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + " ".join(cells).rstrip())
    return lines


def note(text):
    return textwrap.wrap(text, width=110, initial_indent="  ", subsequent_indent="  ")


def mw(watts):
    return f"{1e3 * watts:.3f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}%" if total else "-"


def build_report(args, report, figures, rows, physical, design, units, unreached, gates, owner, clock_power,
                 macro_mw):
    out = []
    kind = design.kind
    total_w = sum(row[4] for row in rows.values())
    macro_counts = Counter(row[0] for name, row in rows.items() if kind[name] == "macro")
    fixed = sum(count * macro_mw[cell] for cell, count in macro_counts.items())
    macro_liberty = sum(row[4] for name, row in rows.items() if kind[name] == "macro")
    workload = figures.get("workload_ns")

    out.append(f"power of {report.get('name', '?')} at the workload, TT corner, toggle rates from activity.tcl"
               + (f" over {workload / 1e3:.1f} us" if isinstance(workload, (int, float)) else ""))
    out.append("macro figures (their Liberty power and macro_mw) rest on the fakeram typical-only views and are "
               "estimates")
    out.append("")

    out.append("sign-off figures (report.json), mW")
    parts = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
             ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
    lines = [(label, f"{figures[key]:.3f}", "") for label, key in parts]
    lines.append(("  macros, Liberty", f"{1e3 * macro_liberty:.3f}", "instances.tsv, estimate"))
    mix = " + ".join(f"{count} x {cell} at {macro_mw[cell]:.1f}" for cell, count in sorted(macro_counts.items()))
    lines.append(("  macro_mw, fixed", f"{fixed:.3f}", f"[power] macro_mw: {mix}"))
    lines.append(("total (power_mw)", f"{figures['power_mw']:.3f}",
                  f"instances.tsv {1e3 * total_w:.3f} + macro_mw {fixed:.3f}"))
    out += table(lines, (20, 9, -1))
    out.append("")

    out.append("instances.tsv by kind, mW")
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in KINDS}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        entry = sums[kind[name]]
        for position, value in enumerate((1, internal, switching, leakage, total)):
            entry[position] += value
    clock_part = sum(clock_power.values())
    lines = [("kind", "count", "internal", "switching", "leakage", "total", "share")]
    for name in KINDS:
        count, internal, switching, leakage, total = sums[name]
        lines.append((name, count, mw(internal), mw(switching), mw(leakage), mw(total), share(total, total_w)))
        if name == "flop":
            lines.append(("  clock pin", "", "", "", "", mw(clock_part), share(clock_part, total_w)))
            lines.append(("  data", "", "", "", "", mw(total - clock_part), share(total - clock_part, total_w)))
    lines.append(("all", len(rows), *(mw(sum(entry[position] for entry in sums.values())) for position in (1, 2, 3)),
                  mw(total_w), "100.0%"))
    lines.append(("fill and tap", sum(physical.values()), "", "", "", "0.000", ""))
    out += table(lines, (12, 8, 9, 9, 9, 9, 6))
    flops = sums["flop"][0]
    out += note("The flop split into clock pin and data is an estimate. For each flop the clock-pin energy is "
                "the sum of its cell's CLK internal_power groups (VDD and VSS), each taken at the smallest slew "
                "index with rise and fall averaged and weighted by the duty of its when condition, worked out "
                "from the flop's own pin duties in activity.tcl as if the pins were independent; that energy "
                "times the CLK toggle rate is the clock-pin part, and the rest of the flop's total is the data "
                f"part. Sign-off's clock figure {figures['clock_power_mw']:.3f} mW compares with clock tree and "
                f"gates here ({mw(sums['clock tree'][4] + sums['clock gate'][4])}), its sequential "
                f"{figures['sequential_power_mw']:.3f} mW with the flops ({mw(sums['flop'][4])}).")
    out.append("")

    out.append("by unit, mW")
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, row in rows.items():
        by_unit[units[name]][kind[name]] += row[4]
    shown = [name for name in KINDS if sums[name][0]]
    lines = [("unit", *(name.replace("clock ", "clk ") for name in shown), "total", "share")]
    for unit in sorted(by_unit, key=lambda unit: (-sum(by_unit[unit].values()), unit)):
        unit_total = sum(by_unit[unit].values())
        lines.append((unit, *(mw(by_unit[unit][name]) for name in shown), mw(unit_total), share(unit_total, total_w)))
    out += table(lines, (24, *(9 for _ in shown), 9, 6))
    out += note("Flops, gates and macros go by the first level of their name with indices dropped (top-level "
                "flops to top). Logic and tie cells go to the unit of the nearest flop D or SI pin, macro input "
                "or clock-gate enable found walking forward through logic, breadth first, the first load of a "
                "net first; those that reach none (only ports, scan enable or resets) go to top, "
                f"{unreached} cells. "
                "Clock-tree cells go to the unit holding most of the flop and macro clock pins below them.")
    out.append("")

    out.append("largest instances")
    lines = [("instance", "cell", "kind", "unit", "mW")]
    for name, row in sorted(rows.items(), key=lambda item: (-item[1][4], item[0]))[:args.top]:
        lines.append((name, row[0], kind[name], units[name], mw(row[4])))
    out += table(lines, (40, -22, -10, -16, 7))
    out.append("")

    out.append("largest standard cells")
    lines = [("instance", "cell", "kind", "unit", "mW")]
    cells = [item for item in rows.items() if kind[item[0]] != "macro"]
    for name, row in sorted(cells, key=lambda item: (-item[1][4], item[0]))[:args.top]:
        lines.append((name, row[0], kind[name], units[name], mw(row[4])))
    out += table(lines, (40, -22, -10, -16, 7))
    out.append("")

    out.append("largest register groups")
    groups = defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        if kind[name] == "flop":
            groups[register_group(name)][0] += 1
            groups[register_group(name)][1] += row[4]
    lines = [("register group", "flops", "mW", "uW/flop")]
    for group, (count, total) in sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))[:args.top]:
        lines.append((group, count, mw(total), f"{1e6 * total / count:.3f}"))
    out += table(lines, (40, 6, 8, 8))
    out.append("")

    gated = len(owner)
    weighted = sum(count * enable for count, _, _, enable in gates.values())
    out.append("clock gating")
    out.append(f"  {gated} of {flops} flops ({share(gated, flops)}) sit behind a clock gate ({len(gates)} gates), "
               f"mean enable {weighted / gated if gated else 0.0:.3f}")
    out.append(f"  all flops, ungated ones counted at 1: {(weighted + flops - gated) / flops if flops else 0.0:.3f}")
    out += note("A gate's enable is its GCLK toggle rate over the toggle rate at its CLK pin; the means weigh "
                "each flop once, under the nearest gate upstream of its clock pin through clock buffers.")
    lines = [("gate", "flops", "CLK /s", "GCLK /s", "enable")]
    for gate, (count, clock_rate, gated_rate, enable) in sorted(gates.items()):
        lines.append((gate, count, f"{clock_rate:.3e}", f"{gated_rate:.3e}", f"{enable:.3f}"))
    out += table(lines, (43, 6, 10, 10, 7))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, .gz allowed; repeat")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="fixed [power] macro_mw per macro of that cell; repeat")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--out")
    args = parser.parse_args()

    macro_mw = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        try:
            macro_mw[cell] = float(value)
        except ValueError:
            fail(f"--macro-mw {item} is not CELL=MW")

    try:
        rows, physical = read_instances(args.instances)
        report, figures = read_figures(args.report)
        activity = read_activity(args.activity)
        components, layout_physical, ports, nets = read_def(args.layout)
        if sum(layout_physical.values()) != sum(physical.values()):
            raise InputError(f"the DEF has {sum(layout_physical.values())} fill and tap cells, instances.tsv "
                             f"{sum(physical.values())}")
        cells = read_liberty(args.liberty, {row[0] for row in rows.values()})
        design = Design(rows, cells, components, ports, nets, activity)

        macros = Counter(row[0] for name, row in rows.items() if design.kind[name] == "macro")
        unknown = sorted(set(macros) - set(macro_mw))
        if unknown:
            raise InputError(f"no --macro-mw for {', '.join(unknown)}")
        fixed = sum(count * macro_mw[cell] for cell, count in macros.items())
        total_mw = 1e3 * sum(row[4] for row in rows.values())
        macro_liberty = 1e3 * sum(row[4] for name, row in rows.items() if design.kind[name] == "macro")
        if abs(total_mw + fixed - figures["power_mw"]) > 0.01:
            raise InputError(f"power_mw {figures['power_mw']:.3f} is not instances.tsv {total_mw:.3f} "
                             f"+ macro_mw {fixed:.3f}")
        if abs(macro_liberty + fixed - figures["macro_power_mw"]) > 0.01:
            raise InputError(f"macro_power_mw {figures['macro_power_mw']:.3f} is not the macros' "
                             f"{macro_liberty:.3f} + macro_mw {fixed:.3f}")

        units = design.named_units()
        design.clock_units(units)
        unreached = design.logic_units(units)
        gates, owner = design.gated_flops()
        clock_power = design.flop_clock_power()
    except (InputError, OSError, EOFError, UnicodeDecodeError) as error:
        fail(str(error))

    lines = build_report(args, report, figures, rows, physical, design, units, unreached, gates, owner,
                         clock_power, macro_mw)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as output:
            output.write(text)


if __name__ == "__main__":
    main()
