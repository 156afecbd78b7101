#!/usr/bin/python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\];,.:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# cells that carry a scan bit from A to Y
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def plain(name):
    return name.lstrip("\\")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            tokens = TOKEN.findall(COMMENT.sub(" ", netlist.read()))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = read_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def read_module(tokens, position):
    module = Module(plain(tokens[position]))
    while tokens[position] != ";":
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        statement = []
        while tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
        position += 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            read_declaration(module, statement)
        elif keyword == "assign":
            equals = statement.index("=")
            module.assigns.append((statement[1:equals], statement[equals + 1:]))
        else:
            read_instance(module, statement)
    return module, position + 1


def read_declaration(module, statement):
    rest = statement[1:]
    width = (None, None)
    if rest and rest[0] == "[":
        width = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        name = plain(name)
        if width[0] is not None:
            module.widths[name] = width
        if statement[0] != "wire":
            module.directions[name] = statement[0]
            module.ports.append(name)


def read_instance(module, statement):
    cell, name = statement[0], statement[1]
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            end = start
            while depth > 0 or statement[end] != ")":
                depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(statement[end], 0)
                end += 1
            pins[pin] = statement[start:end]
            position = end + 1
        else:
            position += 1
    module.instances.append((cell, name, pins))


# bits of a connection, most significant first
def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            size, value = token.split("'")
            value = value[1:]
            bits.extend([f"constant:{value}"] * int(size))
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{plain(token)}[{index}]" for index in range(high, low + step, step))
                position += 6
            else:
                bits.append(f"{plain(token)}[{tokens[position + 2]}]")
                position += 4
        else:
            bits.extend(module.bits(plain(token)))
            position += 1
    return bits


# the flat design: leaf cells, with nets joined across module ports
class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.flatten(modules, self.top, "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, modules, module, prefix):
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.join(prefix + target, prefix + source)
        for cell, name, pins in module.instances:
            path = prefix + plain(name)
            if cell in modules:
                child = modules[cell]
                for pin, tokens in pins.items():
                    outer = expression_bits(module, tokens)
                    inner = child.bits(pin)
                    if len(outer) != len(inner):
                        raise SystemExit(f"{path}.{pin}: {len(outer)} bits for a port of {len(inner)}")
                    for outside, inside in zip(outer, inner):
                        self.join(prefix + outside, f"{path}/{inside}")
                self.flatten(modules, child, path + "/")
            else:
                connections = {}
                for pin, tokens in pins.items():
                    bits = expression_bits(module, tokens)
                    if len(bits) == 1:
                        connections[pin] = prefix + bits[0]
                self.cells.append((cell, path, connections))

    # scan inputs, buffer inputs and top outputs on each net
    def loads(self):
        loads = defaultdict(list)
        for cell, path, connections in self.cells:
            if SCAN_FLOP.match(cell) and "SI" in connections:
                loads[self.find(connections["SI"])].append(("flop", path, connections.get("QN")))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in connections:
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                loads[self.find(connections["A"])].append((kind, path, connections.get("Y")))
        for port in self.top.ports:
            if self.top.directions[port] == "output":
                for bit in self.top.bits(port):
                    loads[self.find(bit)].append(("port", bit, None))
        return loads


# scan stages reached from a net across buffers and inverters
def next_stage(loads, design, net):
    reached = []
    pending = [(design.find(net), 0)]
    while pending:
        net, inversion = pending.pop()
        for kind, name, output in loads.get(net, []):
            if kind in ("flop", "port"):
                reached.append((kind, name, output, inversion))
            elif output is not None:
                pending.append((design.find(output), inversion ^ (kind == "inverter")))
    return reached


# scan flops and clock gates whose SE is not driven from the scan_en port, by driving cell
def scan_enable_faults(design):
    drivers = {}
    for cell, path, connections in design.cells:
        for pin in OUTPUT_PINS:
            if pin in connections:
                drivers[design.find(connections[pin])] = (cell, connections)
    port = design.find("scan_en")
    faults = defaultdict(int)
    for cell, path, connections in design.cells:
        if not (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)) or "SE" not in connections:
            continue
        net = design.find(connections["SE"])
        inversion = False
        while net != port:
            driver = drivers.get(net)
            if driver is None or not (BUFFER.match(driver[0]) or INVERTER.match(driver[0])):
                faults[f"{cell.split('_')[0]} with SE from {driver[0] if driver else 'nothing'}"] += 1
                break
            inversion ^= bool(INVERTER.match(driver[0]))
            net = design.find(driver[1]["A"])
        else:
            if inversion:
                faults[f"{cell.split('_')[0]} with SE from scan_en inverted"] += 1
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out")
    parser.add_argument("--order")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    design = Design(read_modules(arguments.netlists), arguments.top)
    loads = design.loads()
    scan_flops = sum(1 for cell, _, _ in design.cells if SCAN_FLOP.match(cell))

    # each chain from its scan input to its scan output, one flop at a time
    lengths = []
    inversions = []
    orders = []
    faults = []
    seen = set()
    for chain in range(arguments.chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversion = 0
        order = []
        while True:
            stages = [stage for stage in next_stage(loads, design, net)
                      if stage[0] == "flop" or stage[1].startswith("scan_out")]
            if len(stages) != 1:
                names = " ".join(stage[1] for stage in stages) or "nothing"
                faults.append(f"chain {chain} after {length} flops reaches {names}")
                break
            kind, name, output, step = stages[0]
            inversion ^= step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {name}")
                break
            if name in seen or output is None:
                faults.append(f"chain {chain} meets {name} twice or at an open output")
                break
            seen.add(name)
            order.append((name, inversion))
            length += 1
            inversion ^= 1
            net = output
        lengths.append(length)
        inversions.append(inversion)
        orders.append(order)

    if len(seen) != scan_flops:
        faults.append(f"{scan_flops - len(seen)} scan flops in no chain")

    # a clock gate must open on scan_en, or the flops behind it hold during the shift
    enables = scan_enable_faults(design)
    for name, count in sorted(enables.items()):
        faults.append(f"{count} {name}")

    if arguments.out:
        with open(arguments.out, "w") as out:
            for length, inversion in zip(lengths, inversions):
                out.write(f"{length:x}\n{inversion:x}\n")

    # each chain's flops from its scan input on, with the polarity of the scan input's bit at each
    if arguments.order:
        with open(arguments.order, "w") as out:
            for chain, order in enumerate(orders):
                out.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] length {lengths[chain]} "
                          f"inverting {inversions[chain]}\n")
                for position, (name, polarity) in enumerate(order):
                    out.write(f"{position} {name} {polarity}\n")

    figure = (f"{arguments.chains} chains of {' '.join(map(str, lengths))} flops, "
              f"inverting {' '.join(map(str, inversions))}, {len(seen)} of {scan_flops} scan flops")
    if faults:
        print(f"FAIL scan {arguments.top} netlist: {figure}, {'; '.join(faults)}, {arguments.netlists[0]}")
        return 1
    print(f"chains {arguments.top}: {figure}, {arguments.netlists[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
