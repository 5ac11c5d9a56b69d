#!/usr/bin/env python3
"""Functional patch between two flat netlists of the same design.

Register, clock gate and macro outputs and input ports are the boundary. Every net of both netlists is simulated on the
same random boundary values, so that a net's pattern stands for its function. An endpoint (a register, clock gate or
macro input, or an output port) changed when its pattern differs between the netlists. The patch builds the new
netlist's logic behind the changed endpoints, and takes every net whose function the old netlist already has from the
routed database instead of building it again. Synthesis of the changed RTL restructures logic far from the change, so a
structural comparison would rebuild much of the design.

The patterns only propose a patch: equivalence of the patched layout with the new netlist is proved afterwards. A net
that is almost constant on random values (such as a wide compare) is never matched by its pattern.
"""

import argparse
import fnmatch
import gzip
import re
import sys
import zlib
from collections import defaultdict

import numpy

BOUNDARY_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(.*?)\s*\)\s*,?\s*$")
PORT_DECL = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")

WORDS = 64
# a net is matched by its pattern only with at least this many ones and zeros among the 64 x 64 values
MATCH_MARGIN = 64


def read_liberty(paths):
    """Output pins of each cell and their functions, as written in the Liberty files."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        output = False
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                if text.startswith("cell ("):
                    cell = text[6:text.index(")")].strip().strip('"')
                    pin = None
                elif text.startswith("pin (") and cell:
                    pin = text[5:text.index(")")].strip().strip('"')
                    output = False
                elif text.startswith("direction") and pin:
                    output = "output" in text
                    if output and pin not in functions[cell]:
                        functions[cell][pin] = None
                elif text.startswith("function") and pin and output:
                    functions[cell][pin] = text.split(":", 1)[1].strip().strip(";").strip().strip('"')
    return functions


class Expression:
    """Liberty function: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|[01])")

    def __init__(self, text):
        self.tokens = self.TOKEN.findall(text)
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|", "^"):
            operator = self.take()
            terms.append(("xor" if operator == "^" else "or", self.product()))
        tree = terms[0]
        for operator, term in terms[1:]:
            tree = (operator, tree, term)
        return tree

    def product(self):
        tree = self.factor()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.factor())
        return tree

    def factor(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.factor())
        elif token == "(":
            tree = self.sum()
            self.take()
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def evaluate(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF if tree[1] else 0), dtype=numpy.uint64)
        if kind == "not":
            return ~self.evaluate(values, tree[1])
        left = self.evaluate(values, tree[1])
        right = self.evaluate(values, tree[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def clean(name):
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    """A boundary cell's name without the register kind that synthesis appends ($_DFF_P_, $_SDFFE_PP0P_ and so on)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def split_bits(pin, text, width_of):
    """Bit-level (pin, net) pairs of one connection; a concatenation lists the most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        nets = [clean(n.strip()) for n in text.strip("{} ").split(",")]
        width = len(nets)
        return [(f"{pin}[{width - 1 - i}]", net) for i, net in enumerate(nets)]
    if text in width_of and width_of[text] > 1:
        return [(f"{pin}[{i}]", f"{text}[{i}]") for i in range(width_of[text])]
    return [(pin, clean(text))]


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        width_of = {}
        with open(path) as netlist:
            lines = netlist.read().splitlines()
        i = 0
        while i < len(lines):
            line = lines[i]
            declared = PORT_DECL.match(line)
            if declared:
                kind, high, low, name = declared.groups()
                bits = [f"{name}[{b}]" for b in range(int(low), int(high) + 1)] if high else [name]
                width_of[name] = len(bits)
                (self.inputs if kind == "input" else self.outputs).update(bits)
                i += 1
                continue
            started = INSTANCE.match(line)
            if started and started.group(1) not in ("module", "input", "output", "wire"):
                master, name = started.group(1), clean(started.group(2))
                if master not in functions and not master.startswith("fakeram"):
                    raise SystemExit(f"eco_diff: {path}:{i + 1}: no Liberty cell {master}")
                connections = {}
                i += 1
                while not lines[i].strip().startswith(");"):
                    connected = CONNECTION.match(lines[i].strip())
                    if not connected:
                        raise SystemExit(f"eco_diff: {path}:{i + 1}: unparsed line: {lines[i].strip()}")
                    for bit_pin, net in split_bits(connected.group(1), connected.group(2), width_of):
                        connections[bit_pin] = net
                    i += 1
                self.cells[name] = master
                self.pins[name] = connections
                for pin, net in connections.items():
                    if self.is_output(name, pin):
                        if net in self.driver:
                            raise SystemExit(f"eco_diff: {path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
            i += 1
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def loads(self):
        if not hasattr(self, "_loads"):
            self._loads = defaultdict(list)
            for instance, pins in self.pins.items():
                for pin, net in pins.items():
                    if not self.is_output(instance, pin):
                        self._loads[net].append(instance)
        return self._loads

    def is_output(self, instance, pin):
        master = self.cells[instance]
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in self.functions[master]

    def boundary(self, instance):
        return BOUNDARY_CELL.match(self.cells[instance]) is not None

    def endpoints(self):
        found = {}
        for instance in self.cells:
            if self.boundary(instance):
                for pin, net in self.pins[instance].items():
                    if not self.is_output(instance, pin):
                        found[f"{register_key(instance)}/{pin}"] = net
        for port in self.outputs:
            found[f"port:{port}"] = port
        return found


class Layout(Netlist):
    """The logic of a routed DEF: its cells, nets and ports, with fill, taps and supplies left out."""

    def __init__(self, path, functions):
        self.functions = functions
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        section = None
        statement = None
        with open(path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[0] == "-":
                    statement = list(words)
                elif statement is not None:
                    statement.extend(words)
                else:
                    continue
                # a component's or pin's first line says all that is needed; a net's pins end at its first option
                if section != "NETS" or "+" in statement or statement[-1] == ";":
                    self.statement(section, statement)
                    statement = None
        for instance, connections in self.pins.items():
            for pin, net in connections.items():
                if self.is_output(instance, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco_diff: {path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        if not self.cells:
            raise SystemExit(f"eco_diff: {path}: no cells")

    def statement(self, section, words):
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            master = words[2]
            if master in self.functions or master.startswith("fakeram"):
                self.cells[name] = master
                self.pins[name] = {}
        elif section == "PINS":
            if "DIRECTION" in words and "SIGNAL" in words[words.index("USE") + 1:words.index("USE") + 2]:
                direction = words[words.index("DIRECTION") + 1]
                (self.inputs if direction == "INPUT" else self.outputs).add(name)
        elif section == "NETS":
            position = 2
            while position < len(words) and words[position] == "(":
                instance, pin = words[position + 1].replace("\\", ""), words[position + 2].replace("\\", "")
                if instance != "PIN" and instance in self.cells:
                    self.pins[instance][pin] = name
                position += 4


def random_words(name):
    generator = numpy.random.default_rng(zlib.crc32(name.encode()))
    return generator.integers(0, 2 ** 63, size=WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
        + generator.integers(0, 2, size=WORDS, dtype=numpy.uint64)


class Simulation:
    """Pattern of every net on random boundary values named by boundary pin or port."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.expressions = {}

    def expression(self, master, pin):
        key = (master, pin)
        if key not in self.expressions:
            text = self.netlist.functions[master][pin]
            if text is None:
                if master.startswith("TIEHI"):
                    text = "1"
                elif master.startswith("TIELO"):
                    text = "0"
                else:
                    raise SystemExit(f"eco_diff: {master}/{pin} has no function")
            self.expressions[key] = Expression(text)
        return self.expressions[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                raise SystemExit(f"eco_diff: net {current} is undriven")
            instance, pin = source
            if instance == "port":
                self.values[current] = random_words(f"port:{pin}")
                stack.pop()
                continue
            if self.netlist.boundary(instance):
                self.values[current] = random_words(f"{register_key(instance)}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in self.netlist.pins[instance].items() if not self.netlist.is_output(instance, p)}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            master = self.netlist.cells[instance]
            self.values[current] = self.expression(master, pin).evaluate({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


def ones(words):
    return int(sum(bin(int(w)).count("1") for w in words))


def fanout_order(netlist, start):
    """Gates that the net start reaches before a boundary, in an order in which each follows its inputs."""
    loads = netlist.loads()
    reached = []
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        for instance in loads.get(net, ()):
            if instance in seen or netlist.boundary(instance):
                continue
            seen.add(instance)
            reached.append(instance)
            for pin, output in netlist.pins[instance].items():
                if netlist.is_output(instance, pin):
                    stack.append(output)
    depth = {}

    def level(instance):
        if instance in depth:
            return depth[instance]
        depth[instance] = 0
        best = 0
        for pin, net in netlist.pins[instance].items():
            if not netlist.is_output(instance, pin):
                driver = netlist.driver.get(net)
                if driver and driver[0] in seen:
                    best = max(best, level(driver[0]) + 1)
        depth[instance] = best
        return best

    for instance in reached:
        level(instance)
    return sorted(reached, key=lambda instance: depth[instance])


def substituted(simulation, order, net, pattern):
    """Patterns of the nets behind net when net takes pattern."""
    netlist = simulation.netlist
    values = {net: pattern}
    for instance in order:
        inputs = {p: n for p, n in netlist.pins[instance].items() if not netlist.is_output(instance, p)}
        if not any(n in values for n in inputs.values()):
            continue
        arguments = {p: values.get(n, simulation.values.get(n)) for p, n in inputs.items()}
        if any(v is None for v in arguments.values()):
            arguments = {p: values.get(n) if n in values else simulation.of(n) for p, n in inputs.items()}
        for pin, output in netlist.pins[instance].items():
            if netlist.is_output(instance, pin):
                values[output] = simulation.expression(netlist.cells[instance], pin).evaluate(arguments)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="DEF of the routed layout that the patch goes into")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL, which the layout must equal")
    parser.add_argument("--source", help="netlist of the changed RTL that the patch's gates are taken from; "
                        "default --new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout adds to the RTL's function (scan outputs), not compared")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    old = Layout(args.old, functions)
    new = Netlist(args.new, functions)
    source = Netlist(args.source, functions) if args.source else new
    layout_nets = set(old.driver)

    # registers, clock gates and macros must be the same in all three
    old_names = {register_key(i): i for i in old.cells if old.boundary(i)}
    for netlist, label in ((new, "--new"), (source, "--source")):
        keys = {register_key(i) for i in netlist.cells if netlist.boundary(i)}
        added = sorted(keys - set(old_names))
        removed = sorted(set(old_names) - keys)
        if added or removed:
            raise SystemExit(f"eco_diff: {label}: registers or macros added {added[:10]}, removed {removed[:10]}; "
                             "this patch builds no scan stitching or clock tree leaves")

    old_simulation = Simulation(old)
    new_simulation = Simulation(new)
    source_simulation = Simulation(source) if source is not new else new_simulation
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    source_endpoints = source.endpoints()
    if set(new_endpoints) != set(source_endpoints) or not set(new_endpoints) <= set(old_endpoints):
        raise SystemExit("eco_diff: the netlists' endpoints differ")
    # scan inputs and enables of the layout's flops are no functional endpoints, and must keep their function
    layout_endpoints = old_endpoints
    old_endpoints = {endpoint: net for endpoint, net in old_endpoints.items() if endpoint in new_endpoints}

    for endpoint in [e for e in new_endpoints if e.startswith("port:")]:
        if any(fnmatch.fnmatchcase(endpoint[5:], pattern) for pattern in args.inserted):
            del new_endpoints[endpoint]
            del source_endpoints[endpoint]
            old_endpoints.pop(endpoint, None)

    changed = []
    for endpoint, net in sorted(new_endpoints.items()):
        pattern = new_simulation.of(net)
        if not numpy.array_equal(pattern, source_simulation.of(source_endpoints[endpoint])):
            raise SystemExit(f"eco_diff: {endpoint} differs between --new and --source")
        if not numpy.array_equal(pattern, old_simulation.of(old_endpoints[endpoint])):
            changed.append(endpoint)

    # functions that the routed database already has, by pattern
    total = WORDS * 64
    known = {}
    for net in old.driver:
        if net in layout_nets:
            pattern = old_simulation.of(net)
            count = ones(pattern)
            if MATCH_MARGIN <= count <= total - MATCH_MARGIN:
                known.setdefault(pattern.tobytes(), net)

    # Change points: an old net whose function, replaced everywhere by a new one, gives the new netlist's function at
    # changed endpoints and changes no other endpoint. The downstream logic of the layout then stays as it is.
    old_cone_nets = set()
    for endpoint in changed:
        stack = [old_endpoints[endpoint]]
        while stack:
            net = stack.pop()
            if net in old_cone_nets:
                continue
            source_of = old.driver.get(net)
            if source_of is None or source_of[0] == "port" or old.boundary(source_of[0]):
                continue
            old_cone_nets.add(net)
            stack.extend(n for p, n in old.pins[source_of[0]].items() if not old.is_output(source_of[0], p))
    new_functions = {}
    for endpoint in changed:
        stack = [source_endpoints[endpoint]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source_of = source.driver.get(net)
            if source_of is None or source_of[0] == "port" or source.boundary(source_of[0]):
                continue
            pattern = source_simulation.of(net)
            if pattern.tobytes() not in known:
                new_functions.setdefault(pattern.tobytes(), net)
            stack.extend(n for p, n in source.pins[source_of[0]].items() if not source.is_output(source_of[0], p))
    endpoint_of_net = defaultdict(list)
    for endpoint, net in layout_endpoints.items():
        endpoint_of_net[net].append(endpoint)
    target = {endpoint: old_simulation.of(net) for endpoint, net in layout_endpoints.items()}
    target.update({endpoint: new_simulation.of(net) for endpoint, net in new_endpoints.items()})

    substitutions = []
    remaining = set(changed)
    candidates = sorted(n for n in old_cone_nets if n in layout_nets)
    fanout = {}
    for net in candidates:
        order = fanout_order(old, net)
        reached = {e for instance in order for p, n in old.pins[instance].items()
                   if old.is_output(instance, p) for e in endpoint_of_net.get(n, ())}
        reached.update(endpoint_of_net.get(net, ()))
        fanout[net] = (order, reached)
    # an endpoint that is still to be changed may take any value on the way; every other one must keep its target
    while remaining:
        best = None
        for net in candidates:
            order, reached = fanout[net]
            if not reached & remaining:
                continue
            for key, new_net in new_functions.items():
                values = substituted(old_simulation, order, net, source_simulation.of(new_net))
                fixed = set()
                broken = False
                for endpoint in reached:
                    value = values.get(layout_endpoints[endpoint])
                    if value is None:
                        continue
                    if numpy.array_equal(value, target[endpoint]):
                        if endpoint in remaining:
                            fixed.add(endpoint)
                    elif endpoint not in remaining:
                        broken = True
                        break
                if broken or not fixed:
                    continue
                if best is None or len(fixed) > len(best[2]):
                    best = (net, new_net, fixed, order)
        if best is None:
            break
        net, new_net, fixed, order = best
        substitutions.append((net, new_net, sorted(fixed)))
        remaining -= fixed
        values = substituted(old_simulation, order, net, source_simulation.of(new_net))
        old_simulation.values.update(values)
        # endpoints that the substitution moved away from their old function without reaching the new one
        for endpoint in fanout[net][1]:
            value = old_simulation.values.get(layout_endpoints[endpoint])
            if value is not None and not numpy.array_equal(value, target[endpoint]):
                remaining.add(endpoint)
        candidates = [n for n in candidates if n != net]

    # A new function may not be built from the old net that it replaces or anything behind it.
    forbidden = set()
    for net, _, _ in substitutions:
        forbidden.add(net)
        for instance in fanout_order(old, net):
            forbidden.update(n for p, n in old.pins[instance].items() if old.is_output(instance, p))
    known = {k: v for k, v in known.items() if v not in forbidden}

    built = {}
    reused = {}

    def reference(net):
        instance, pin = source.driver[net]
        if instance == "port":
            return f"port {pin}"
        if source.boundary(instance):
            return f"pin {old_names[register_key(instance)]} {pin}"
        pattern = source_simulation.of(net)
        match = known.get(pattern.tobytes())
        if match is not None:
            reused[net] = match
            return f"old {match}"
        if instance not in built:
            built[instance] = None
            built[instance] = {p: (reference(n) if not source.is_output(instance, p) else f"new {args.prefix}{n}")
                               for p, n in sorted(source.pins[instance].items())}
        return f"new {args.prefix}{net}"

    endpoint_references = {}
    sys.setrecursionlimit(100000)
    substitution_references = [(net, reference(new_net), fixed) for net, new_net, fixed in substitutions]
    for endpoint in sorted(remaining):
        if endpoint.startswith("port:"):
            raise SystemExit(f"eco_diff: output port {endpoint} changed, which this patch does not handle")
        endpoint_references[endpoint] = reference(source_endpoints[endpoint])

    def endpoint_pin(endpoint):
        key, pin = endpoint.rsplit("/", 1)
        return f"{old_names[key]} {pin}"

    with open(args.patch, "w") as patch:
        for gate in sorted(built):
            patch.write(f"cell {args.prefix}{gate} {source.cells[gate]}\n")
        for gate in sorted(built):
            for pin, target in built[gate].items():
                patch.write(f"connect {args.prefix}{gate} {pin} {target}\n")
        for net, target_reference, _ in substitution_references:
            patch.write(f"substitute {net} {target_reference}\n")
        for endpoint in sorted(remaining):
            patch.write(f"endpoint {endpoint_pin(endpoint)} {endpoint_references[endpoint]}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints {len(new_endpoints)}, changed {len(changed)}\n")
        report.write(f"gates built {len(built)}, nets taken from the routed database {len(set(reused.values()))}\n")
        for endpoint in changed:
            report.write(f"changed {endpoint_pin(endpoint)}\n")
        for net, target_reference, fixed in substitution_references:
            report.write(f"substitute {net} by {target_reference}, for {len(fixed)} endpoints: {' '.join(fixed)}\n")
        for endpoint in sorted(remaining):
            report.write(f"rebuilt {endpoint_pin(endpoint)} from {endpoint_references[endpoint]}\n")
        for gate in sorted(built):
            report.write(f"built {args.prefix}{gate} {source.cells[gate]}\n")
    print(f"eco_diff: {len(substitutions)} nets substituted for {len(changed) - len(remaining)} endpoints, "
          f"{len(remaining)} endpoints rebuilt")
    print(f"eco_diff: {len(changed)} of {len(new_endpoints)} endpoints changed, {len(built)} gates to build, "
          f"{len(set(reused.values()))} nets taken from the routed database")


if __name__ == "__main__":
    sys.exit(main())
