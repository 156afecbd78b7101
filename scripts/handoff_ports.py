#!/usr/bin/python3
import argparse
import re
import sys

SIDES = {"max": "setup", "min": "hold"}


# sign-off's slacks and port delays, in ps
def read_table(path):
    slacks = []
    delays = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                side, role, slack, end, start = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
                slacks.append((side, role, slack, end, start))
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                side = "max" if "-max" in fields else "min"
                for port in fields[-1].removeprefix("ports:").split():
                    delays[(port, side)] = (clock, float(fields[2]) * 1000)
    return slacks, delays


# clock arrival at the reference pin of the port delays, late from setup paths and early from hold paths,
# read where a path from a clocked input port is reported in full
def read_references(path, side):
    references = {}
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        start = re.match(r"\S+ \(input port clocked by (\S+)\)", block)
        if not start:
            continue
        edge = re.search(r"^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock \S+ \(rise edge\)", block, re.M)
        external = re.search(r"^\s+([-0-9.]+)\s+([-0-9.]+) [v^] input external delay", block, re.M)
        if edge and external:
            arrival = (float(external.group(2)) - float(external.group(1)) - float(edge.group(2))) * 1000
            references.setdefault((start.group(1), side), arrival)
    return references


def read_view(path):
    view = {}
    clocks = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"port (\S+) (max|min) slack (\S+) from (\S+)", line)
            if match:
                view[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
            match = re.match(r"clock (\S+) early (\S+) late (\S+)", line)
            if match:
                clocks[(match.group(1), "min")] = float(match.group(2))
                clocks[(match.group(1), "max")] = float(match.group(3))
    return view, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of one mode and corner")
    parser.add_argument("--view", required=True, help="log of the view's timing session with its port lines")
    arguments = parser.parse_args()

    slacks, delays = read_table(f"{arguments.signoff}/sta.tsv")
    references = read_references(f"{arguments.signoff}/setup.rpt", "max")
    references.update(read_references(f"{arguments.signoff}/hold.rpt", "min"))
    view, view_clocks = read_view(arguments.view)
    if not view:
        print(f"FAIL handoff ports: no port lines in {arguments.view}")
        return 1

    # the view counts port delays from the clock's arrival at its clock pin, sign-off from the reference
    # register's clock arrival, so the view's slack moves by the difference before the two are compared
    print(f"{'port':20} {'check':14} {'sign-off ps':>12} {'view ps':>10} {'view - sign-off':>16}  path")
    rows = 0
    faults = []
    largest = (0.0, "")
    for (port, side), (view_slack, view_start) in sorted(view.items()):
        check = SIDES[side]
        # sign-off's worst path of the same kind: from the port, to it from a register, or to it from a port
        found = [(slack, start, end) for row_side, role, slack, end, start in slacks
                 if row_side == side and (start == port or end == port)
                 and (start == view_start or (view_start.startswith("view/") and "/" in start))]
        if not found:
            # sign-off lists one path an end, its worst, so an input's path is missing where every end that it
            # reaches has a worse one from elsewhere; any other gap is a fault
            reaches = any(row_side == side and start == port for row_side, role, slack, end, start in slacks)
            if view_start == port and not reaches and (port, side) in delays:
                print(f"{port:20} {'input ' + check:14} {'':>12} {view_slack:10.1f} {'':>16}  not compared: no end's "
                      f"worst {check} path in sign-off starts at {port}")
                continue
            faults.append(f"no sign-off {check} slack at {port} on a path from {view_start}")
            continue
        slack, start, end = min(found)
        direction = "input" if start == port else "output"
        through_ports = view_start == start and direction == "output"
        if through_ports:
            # from an input without a clock, such as a reset, under a path delay that ignores clock latency
            if (start, side) in delays:
                faults.append(f"{port} {check}: a path from the clocked input {start}")
                continue
            shift = 0.0
            path = f"from {start}, path delay"
        else:
            clock = delays.get((port, side), (None,))[0]
            reference = references.get((clock, side))
            if reference is None:
                print(f"{port:20} {direction + ' ' + check:14} {'':>12} {'':>10} {'':>16}  not compared: no "
                      f"{clock} reference arrival in the sign-off reports")
                continue
            if (clock, side) not in view_clocks:
                faults.append(f"no arrival of {clock} in {arguments.view}")
                continue
            offset = reference - view_clocks[(clock, side)]
            shift = (-1 if (direction == "input") == (side == "max") else 1) * offset
            path = f"{clock}, delays from {reference:.1f} ps in sign-off, {view_clocks[(clock, side)]:.1f} ps here"
        moved = view_slack + shift
        difference = moved - slack
        rows += 1
        if abs(difference) >= abs(largest[0]):
            largest = (difference, f"{port} {direction} {check}")
        print(f"{port:20} {direction + ' ' + check:14} {slack:12.1f} {moved:10.1f} {difference:16.1f}  {path}")

    if faults or rows == 0:
        print(f"FAIL handoff ports: {'; '.join(faults) or 'nothing compared'}")
        return 1
    print(f"compared handoff ports: {rows} checks, largest difference {largest[0]:+.1f} ps at {largest[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
