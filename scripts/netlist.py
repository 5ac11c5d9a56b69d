import re
import sys

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$.\[\]]+)\s*=\s*(\\\S+|[\w$.\[\]']+)\s*$", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "endmodule")


class NetlistError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            raise NetlistError(f"no module {top} in {path}")
        body = match.group(1)
        header, _, body = body.partition(";")
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.root = {}
        aliases = []
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_ports(words)
                continue
            if words[0] in DECLARATIONS:
                continue
            assign = ASSIGN.match(statement)
            if assign:
                aliases.append((clean(assign.group(1)), clean(assign.group(2))))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"unparsed statement: {' '.join(words)[:120]}")
            master, name, pins = instance.groups()
            connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
            self.instances[clean(name)] = (master, connections)
        for left, right in aliases:
            source = self.net(right)
            if self.net(left) != source:
                self.root[self.net(left)] = source
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                self.loads.setdefault(self.net(net), []).append((name, pin))

    def read_ports(self, words):
        direction = words[0]
        text = " ".join(words[1:])
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        names = (width.group(3) if width else text).replace(",", " ").split()
        for name in names:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{clean(name)}[{bit}]"] = direction
            else:
                self.ports[clean(name)] = direction

    def net(self, name):
        while name in self.root:
            name = self.root[name]
        return name

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.net(net)


def write_simulation_copy(source, target):
    # the kit ships behavioural models of the RVT cells only; the other flavours share their logic
    text = open(source).read()
    with open(target, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: netlist.py NETLIST SIMULATION_COPY")
    try:
        write_simulation_copy(sys.argv[1], sys.argv[2])
    except OSError as error:
        sys.exit(f"netlist: {error}")
