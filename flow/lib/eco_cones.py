#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

STDCELL = re.compile(r"^([A-Za-z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_([A-Z]+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFERS = re.compile(r"^(BUF|HB[0-9])")
NEXT_STATE_PINS = {"DFF": "D", "SDF": "D", "ICG": "ENA"}
SYMMETRIC = re.compile(r"^(N?AND[0-9]|N?OR[0-9]|XN?OR2|MAJ)$")

# random patterns for matching cone nets by function; a net that is nearly constant over them, such as an
# address decode, is never matched by function, since two such nets can agree on every pattern
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
MIN_MINORITY = 64


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    sys.exit(1)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in re.finditer(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?|[0-9]+'[bh][0-9a-fA-F]+|[0-9]+|\S", text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def parse_netlist(path, top):
    """Instances as {name: (cell, {pin: net})} and ports as {name: direction}, buses split into bits."""
    stream = list(tokens(open(path).read()))
    instances = {}
    ports = {}
    index = 0
    in_top = False
    while index < len(stream):
        token = stream[index]
        if token == "module":
            in_top = stream[index + 1] == top
            while stream[index] != ";":
                index += 1
            index += 1
            continue
        if not in_top:
            index += 1
            continue
        if token in ("input", "output", "inout"):
            index += 1
            width = 1
            low = 0
            if stream[index] == "[":
                msb = int(stream[index + 1])
                lsb = int(stream[index + 3])
                width = abs(msb - lsb) + 1
                low = min(msb, lsb)
                index += 5
            while stream[index] != ";":
                if stream[index] != ",":
                    if width == 1:
                        ports[stream[index]] = token
                    else:
                        for bit in range(low, low + width):
                            ports[f"{stream[index]}[{bit}]"] = token
                index += 1
            index += 1
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not handled")
        if token == "wire":
            while stream[index] != ";":
                index += 1
            index += 1
            continue
        if token == "endmodule":
            in_top = False
            index += 1
            continue
        cell = token
        name = stream[index + 1]
        if stream[index + 2] != "(":
            fail(f"{path}: unexpected '{stream[index + 2]}' after {cell} {name}")
        index += 3
        pins = {}
        while stream[index] != ")":
            if stream[index] == ",":
                index += 1
                continue
            if stream[index] != ".":
                fail(f"{path}: unexpected '{stream[index]}' in {name}")
            pin = stream[index + 1]
            index += 3
            if stream[index] == ")":
                index += 1
                continue
            if stream[index] == "{":
                bits = []
                index += 1
                while stream[index] != "}":
                    if stream[index] != ",":
                        bits.append(stream[index])
                    index += 1
                index += 2
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            else:
                pins[pin] = stream[index]
                index += 2
        index += 2
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no module {top}")
    return instances, ports


def read_liberty(paths):
    """Pin directions of every cell, buses split into bits, and the functions of output pins."""
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        widths = dict((name, int(width)) for name, width in
                      re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text))
        cell = None
        group = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
                                 r"|\bbus_type\s*:\s*\"?(\w+)\"?|\bdirection\s*:\s*\"?(\w+)\"?"
                                 r"|\bfunction\s*:\s*\"([^\"]*)\"", text):
            if match.group(1):
                cell = match.group(1)
                directions.setdefault(cell, {})
                group = None
            elif match.group(2):
                group = (match.group(2), match.group(3), None)
            elif match.group(4) and group:
                group = (group[0], group[1], widths.get(match.group(4)))
            elif match.group(5) and group and cell:
                kind, name, width = group
                if kind == "bus" and width:
                    for bit in range(width):
                        directions[cell][f"{name}[{bit}]"] = match.group(5)
                directions[cell][name] = match.group(5)
            elif match.group(6) is not None and group and cell:
                functions.setdefault(cell, {})[group[1]] = match.group(6)
    return directions, functions


def compile_function(text):
    expression = text.strip()
    if expression in ("0", "1"):
        value = 0 if expression == "0" else MASK
        return lambda pins: value
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"([A-Za-z0-9_\)])\s+(?=[!A-Za-z_\(])", r"\1 & ", expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", expression)
    code = compile(f"({expression}) & MASK", "<function>", "eval")
    return lambda pins: eval(code, {"MASK": MASK}, {"pins": pins})


class Netlist:
    def __init__(self, instances, ports, directions):
        self.instances = instances
        self.ports = ports
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads.setdefault(port, []).append((None, port))

    def is_output(self, cell, pin):
        cell_pins = self.directions.get(cell)
        if cell_pins is None:
            fail(f"no Liberty view of {cell}")
        direction = cell_pins.get(pin, cell_pins.get(re.sub(r"\[\d+\]$", "", pin)))
        if direction is None:
            fail(f"{cell} has no pin {pin}")
        return direction == "output"

    def cell(self, name):
        return self.instances[name][0]

    def combinational(self, name):
        cell = self.cell(name)
        return bool(STDCELL.match(cell)) and not SEQUENTIAL.match(cell)

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [pin for pin in pins if self.is_output(cell, pin)]

    def simulate(self, leaf_value, functions):
        """Value of every net over the random patterns, leaves given by leaf_value(driver, pin)."""
        values = {}
        compiled = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver, pin = self.driver.get(current, (None, None))
                if current not in self.driver:
                    values[current] = 0
                    stack.pop()
                    continue
                if driver is None or not self.combinational(driver):
                    values[current] = leaf_value(driver, pin)
                    stack.pop()
                    continue
                cell, pins = self.instances[driver]
                inputs = {p: n for p, n in pins.items() if not self.is_output(cell, p)}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 100000:
                        fail(f"combinational loop near {driver}")
                    continue
                key = (cell, pin)
                if key not in compiled:
                    if cell not in functions or pin not in functions[cell]:
                        fail(f"no function for {cell} pin {pin}")
                    compiled[key] = compile_function(functions[cell][pin])
                values[current] = compiled[key]({p: values[n] for p, n in inputs.items()})
                stack.pop()
        return values


def function(cell):
    match = STDCELL.match(cell)
    return match.group(1) if match else cell


def random_value(key):
    return random.Random(key).getrandbits(PATTERNS)


def informative(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= MIN_MINORITY


def read_targets(path):
    patterns = [line.split("#", 1)[0].strip() for line in open(path)]
    patterns = [pattern for pattern in patterns if pattern]
    if not patterns:
        fail(f"{path} names no register")
    return patterns


def tcl(word):
    return "{" + word + "}"


def database_name(name):
    # the database keeps the brackets of a flattened name escaped, as the start's registers have them
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--registers", required=True, help="file of register and clock gate name patterns")
    parser.add_argument("--libs", required=True, help="Liberty files of the cells, macros and hardened blocks")
    parser.add_argument("--scan-map", default="DFFHQN=SDFH", help="flop prefix and its scan twin's")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions, functions = read_liberty(arguments.libs.split())
    new = Netlist(*parse_netlist(arguments.new, arguments.top), directions)
    start = Netlist(*parse_netlist(arguments.start, arguments.top), directions)
    plain_flop, scan_flop = arguments.scan_map.split("=")

    # registers and gates whose next state is rebuilt; names are literal but for '*'
    patterns = read_targets(arguments.registers)
    expressions = {p: re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in patterns}
    targets = sorted(name for name in new.instances
                     if SEQUENTIAL.match(new.cell(name)) and any(e.match(name) for e in expressions.values()))
    unmatched = [p for p, e in expressions.items() if not any(e.match(name) for name in targets)]
    if unmatched:
        fail("no register matches " + ", ".join(unmatched))

    # both netlists over the same random leaves: a register, macro or port of one name has one value
    def leaf_key(driver, pin):
        return f"{driver}/{pin}" if driver is not None else f"port/{pin}"

    start_values = start.simulate(lambda driver, pin: random_value(leaf_key(driver, pin)), functions)
    new_values = new.simulate(lambda driver, pin: random_value(leaf_key(driver, pin)), functions)

    # start nets by value: a net whose driver is no buffer first, and never a net of the clock trees
    clock_values = {start_values.get(port) for port in start.ports if port in ("clk", "reg_clk")}
    by_value = {}
    for net, value in start_values.items():
        if net in start.ports and start.ports[net] == "output":
            continue
        if value in clock_values or not informative(value):
            continue
        driver = start.driver[net][0]
        buffered = driver is not None and BUFFERS.match(start.cell(driver))
        if value not in by_value or (by_value[value][1] and not buffered):
            by_value[value] = (net, buffered)

    # clock and scan-enable nets of new cells: the routed net of a like pin on the same new net, from the
    # cell whose name is nearest
    def sibling_net(net, pin, name):
        best = None
        for load, load_pin in new.loads.get(net, []):
            if load is None or load == name or load_pin != pin or load not in start.instances:
                continue
            start_net = start.instances[load][1].get(pin)
            if start_net is None:
                continue
            common = 0
            for a, b in zip(load, name):
                if a != b:
                    break
                common += 1
            key = (function(new.cell(load))[:3] == function(new.cell(name))[:3], common, load)
            if best is None or key > best[0]:
                best = (key, start_net)
        return best[1] if best else None

    mapped = {}
    created_nets = []
    created_cells = {}
    counts = {"function": 0, "inverted": 0}

    def new_net(net):
        name = arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_") + "_net"
        created_nets.append(name)
        return name

    # leaves: registers, gates, macros and ports keep their routed nets; an input port's net is taken
    # behind its buffer
    def leaf(net):
        if net not in new.driver:
            fail(f"new net {net} has no driver")
        driver, pin = new.driver[net]
        if driver is None:
            loads = start.loads.get(net, [])
            buffers = [load for load, _ in loads if load and BUFFERS.match(start.cell(load))]
            if len(loads) == 1 and buffers:
                return start.instances[buffers[0]][1]["Y"]
            return net
        if driver in start.instances:
            routed = start.instances[driver][1].get(pin)
            if routed is None:
                fail(f"routed {driver} has no net on {pin}")
            return routed
        if driver in targets:
            return None
        fail(f"leaf {net} comes from {driver}, which is neither routed nor rebuilt")

    # cones, built from their leaves up; a net that the start has already, or its complement, is taken
    # from the start
    def build(net):
        if net in mapped:
            return mapped[net]
        driver, pin = new.driver.get(net, (None, None))
        if driver is None or not new.combinational(driver):
            routed = leaf(net)
            mapped[net] = routed if routed is not None else new_net(net)
            return mapped[net]
        value = new_values[net]
        if value in by_value:
            counts["function"] += 1
            mapped[net] = by_value[value][0]
            return mapped[net]
        complement = MASK ^ value
        if complement in by_value:
            counts["inverted"] += 1
            output = new_net(net)
            name = arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_") + "_inv"
            created_cells[name] = (arguments.inverter, {"A": by_value[complement][0], "Y": output})
            mapped[net] = output
            return output
        cell, pins = new.instances[driver]
        if BUFFERS.match(cell):
            mapped[net] = build(pins["A"])
            return mapped[net]
        name = arguments.prefix + driver.strip("_")
        if name not in created_cells:
            created_cells[name] = (cell, {p: build(n) for p, n in pins.items() if not new.is_output(cell, p)})
        created_cells[name][1][pin] = mapped.setdefault(net, new_net(net))
        return mapped[net]

    rewired = []
    added = []
    for name in targets:
        cell, pins = new.instances[name]
        kind = SEQUENTIAL.match(cell).group(1)
        state_pin = NEXT_STATE_PINS.get(kind)
        if state_pin is None:
            fail(f"{name}: no next-state pin known for {cell}")
        source = build(pins[state_pin])
        if name in start.instances:
            old = start.instances[name][1].get(state_pin)
            if old == source or start_values.get(old) == start_values.get(source, -1):
                continue
            rewired.append((name, state_pin, old, source))
            continue
        connections = {state_pin: source}
        for pin, net in pins.items():
            if pin == state_pin:
                continue
            if new.is_output(cell, pin):
                connections[pin] = mapped.setdefault(net, new_net(net))
            elif pin == "CLK" or pin == "SE":
                routed = mapped.get(net) or sibling_net(net, pin, name)
                connections[pin] = routed if routed is not None else mapped.setdefault(net, new_net(net))
            else:
                fail(f"{name}: pin {pin} of a new register is not handled")
        master = scan_flop + cell[len(plain_flop):] if cell.startswith(plain_flop) else cell
        added.append((database_name(name), master, connections))

    # gates of the old cones that drive nothing once those are cut
    cells = [(name, master, connections) for name, (master, connections) in created_cells.items()]
    used = {net for _, _, connections in cells + added for net in connections.values()}
    used |= {net for _, _, _, net in rewired}
    lost = {}
    for name, pin, old_net, _ in rewired:
        lost.setdefault(old_net, set()).add((name, pin))
    removed = []
    removed_set = set()
    work = list(lost)
    while work:
        net = work.pop()
        if net in used or net not in start.driver:
            continue
        remaining = [load for load in start.loads.get(net, [])
                     if load not in lost.get(net, set()) and load[0] not in removed_set]
        driver = start.driver[net][0]
        if remaining or driver is None or not start.combinational(driver) or driver in removed_set:
            continue
        removed.append(driver)
        removed_set.add(driver)
        cell, pins = start.instances[driver]
        for input_pin, input_net in pins.items():
            if not start.is_output(cell, input_pin):
                lost.setdefault(input_net, set()).add((driver, input_pin))
                work.append(input_net)

    summary = (f"{len(targets)} registers and gates rebuilt ({len(added)} added, {len(rewired)} rewired), "
               f"{len(cells)} cone cells added, {counts['function']} cone nets found in the start and "
               f"{counts['inverted']} as complements, {len(removed)} gates removed")
    with open(arguments.out, "w") as out:
        out.write(f"# written by flow/lib/eco_cones.py from {arguments.new} and {arguments.start}\n")
        out.write(f"# {summary}\n")
        for net in created_nets:
            out.write(f"eco_net {tcl(net)}\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
            out.write(f"eco_cell {tcl(name)} {master} {{{pins}}}\n")
        for name, master, connections in added:
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
            out.write(f"eco_register {tcl(name)} {master} {{{pins}}}\n")
        for name, pin, _, net in rewired:
            out.write(f"eco_rewire {tcl(name)} {pin} {tcl(net)}\n")
        for name in removed:
            out.write(f"eco_remove {tcl(name)}\n")
    print(f"eco: {summary}")


if __name__ == "__main__":
    main()
