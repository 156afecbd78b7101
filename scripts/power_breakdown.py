#!/usr/bin/python3
import argparse
import csv
import json
import os
import re
import sys

from report_format import Failure, plain, read_numbers, require, table, unparsed

CELL_CLASSES = ("clock_gate", "clock_buffer", "register", "hold_buffer", "logic")
CELL_GROUPS = {"clock_gate": "clock", "clock_buffer": "clock", "register": "sequential", "hold_buffer": "combinational",
               "logic": "combinational"}
THRESHOLDS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
ROWS = (
    ("clock gates", "clock network"),
    ("clock tree buffers and inverters", "clock network"),
    ("register clock pins", "clock network"),
    ("hold buffers", "hold buffers"),
    ("data path logic", "data path"),
    ("data path registers", "data path"),
    ("leakage SLVT", "leakage"),
    ("leakage LVT", "leakage"),
    ("leakage RVT", "leakage"),
)
JSON_CELLS = ("Sequential", "Combinational", "Clock")


def read_classes(path):
    require([path])
    classes = {}
    with open(path, newline="") as text:
        rows = csv.reader(text)
        if next(rows, None) != ["instance", "master", "class", "threshold"]:
            raise Failure(f"no header in {path}")
        for number, row in enumerate(rows, 2):
            if len(row) != 4 or row[2] not in CELL_CLASSES + ("block", "physical"):
                raise unparsed(path, number, ",".join(row))
            classes[row[0]] = {"master": row[1], "class": row[2], "threshold": row[3]}
    if not classes:
        raise Failure(f"no instance in {path}")
    return classes


def read_units(path):
    require([path])
    instances = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if line.startswith("#") or (words and words[0] == "pin"):
                continue
            if len(words) != 9 or words[0] != "instance":
                raise unparsed(path, number, line)
            internal, switching, leakage, total, _ = read_numbers(words[4:], path, number, line)
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise Failure(f"line {number} of {path}: the parts of {words[1]} do not add up to its total")
            instances.append((plain(words[1]), words[2], words[3], 1e3 * internal, 1e3 * switching, 1e3 * leakage))
    if not instances:
        raise Failure(f"no instance in {path}")
    return instances


def read_report(path):
    require([path])
    with open(path) as text:
        report = json.load(text)
    try:
        cells = sum(1e3 * report[group]["total"] for group in JSON_CELLS)
        macros = 1e3 * report["Macro"]["total"]
    except (KeyError, TypeError):
        raise Failure(f"no group totals in {path}") from None
    return cells, macros


def read_clock_pins(path):
    require([path])
    registers = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if line.startswith("#"):
                continue
            if len(words) != 4 or words[0] != "register":
                raise unparsed(path, number, line)
            internal, clock = read_numbers(words[2:], path, number, line)
            registers[plain(words[1])] = (1e3 * internal, 1e3 * clock)
    if not registers:
        raise Failure(f"no register in {path}")
    return registers


# the report escapes brackets in names, which JSON does not allow
def read_instance_report(path):
    require([path])
    with open(path) as text:
        rows = json.loads(re.sub(r"\\([\[\]])", r"\1", text.read()))
    return {row["name"]: 1e3 * row["total"] for row in rows}


def breakdown(instances, registers, levels, top, partition_master, path, tolerance):
    powers = {}
    counts = {}
    seen = {}
    macros = 0.0
    for name, master, group, internal, switching, leakage in instances:
        if "/" in name:
            scope, local = name.split("/", 1)
            owner = levels[top].get(scope)
            if not owner or owner["class"] != "block" or owner["master"] != partition_master:
                raise Failure(f"{name} in {path} lies in {scope}, which is no {partition_master} of {top}")
            classes = levels[partition_master]
        else:
            scope, local = "top", name
            classes = levels[top]
        cell = classes.get(local)
        if cell is None:
            raise Failure(f"{name} ({master}) in {path} is not in the database of its level, so it has no class")
        if cell["master"] != master:
            raise Failure(f"{name} is {master} in {path} but {cell['master']} in the database")
        if cell["class"] == "block":
            if group != "macro":
                raise Failure(f"{name} is a block in the database but {group} in {path}")
            macros += internal + switching + leakage
            continue
        if cell["class"] == "physical" or CELL_GROUPS[cell["class"]] != group:
            raise Failure(f"{name} ({master}) is {cell['class']} in the database but {group} in {path}")
        key = (scope, local)
        if key in seen:
            raise Failure(f"{name} appears twice in {path}")
        seen[key] = True
        dynamic = internal + switching
        shares = []
        if cell["class"] == "clock_gate":
            shares.append(("clock gates", dynamic))
        elif cell["class"] == "clock_buffer":
            shares.append(("clock tree buffers and inverters", dynamic))
        elif cell["class"] == "register":
            if name not in registers:
                raise Failure(f"{name} ({master}) has no clock pin figure")
            session_internal, clock = registers.pop(name)
            # some data pins carry negative internal energy in the libraries, so the clock pin alone may exceed
            # the whole by a little
            if abs(session_internal - internal) > tolerance * abs(internal) + 1e-9 or \
                    clock > internal * (1 + tolerance) + 1e-9:
                raise Failure(f"{name}: clock pin {clock:.3e} mW of {session_internal:.3e} mW internal, the report "
                              f"gives {internal:.3e} mW")
            shares.append(("register clock pins", clock))
            shares.append(("data path registers", internal - clock + switching))
        elif cell["class"] == "hold_buffer":
            shares.append(("hold buffers", dynamic))
        else:
            shares.append(("data path logic", dynamic))
        threshold = dict(THRESHOLDS).get(cell["threshold"])
        if threshold is None:
            raise Failure(f"{name} ({master}) has no threshold")
        shares.append((f"leakage {threshold}", leakage))
        for row, value in shares:
            powers[(scope, row)] = powers.get((scope, row), 0.0) + value
        counts[(scope, cell["class"])] = counts.get((scope, cell["class"]), 0) + 1
        counts[(scope, threshold)] = counts.get((scope, threshold), 0) + 1
        if cell["class"] == "hold_buffer":
            powers[(scope, "hold buffers with leakage")] = powers.get((scope, "hold buffers with leakage"), 0.0) + \
                dynamic + leakage

    if registers:
        raise Failure(f"{len(registers)} registers with a clock pin figure are not in {path}, {next(iter(registers))} first")

    # every cell of the databases once in the report, for each instance of its level
    scopes = sorted({scope for scope, _ in seen})
    partitions = [scope for scope in scopes if scope != "top"]
    expected = [name for name in levels[top] if levels[top][name]["master"] == partition_master]
    if sorted(partitions) != sorted(expected):
        raise Failure(f"{path} holds cells of {partitions}, the top's database places {expected}")
    for scope in scopes:
        classes = levels[top] if scope == "top" else levels[partition_master]
        for local, cell in classes.items():
            if cell["class"] in CELL_CLASSES and (scope, local) not in seen:
                raise Failure(f"{scope}/{local} ({cell['master']}) of the database has no power in {path}")
    return powers, counts, partitions, macros


def scope_sum(values, scopes, key):
    return sum(values.get((scope, key), 0) for scope in scopes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", action="append", required=True, metavar="LEVEL=CSV")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-master", required=True)
    parser.add_argument("--run", nargs=6, action="append", required=True,
                        metavar=("LABEL", "RUN", "UNITS", "CLOCK_PINS", "REPORT", "INSTANCES"))
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--basis", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"FAIL power breakdown: {failure}")
        return 1


def report(arguments):
    levels = {}
    for pair in arguments.classes:
        level, _, path = pair.partition("=")
        levels[level] = read_classes(path)
    for level in (arguments.top, arguments.partition_master):
        if level not in levels:
            raise Failure(f"no classes of {level}")

    text = [f"Standard-cell power by class at the typical corner, {arguments.basis}.", ""]
    csv_rows = [["run", "scope", "class", "cells", "mw", "share"]]
    checks = []
    for label, run, units, clock_pins, report_path, instances_path in arguments.run:
        cells_reported, macros_reported = read_report(report_path)
        by_instance = read_instance_report(instances_path)
        powers, counts, partitions, macros = breakdown(read_units(units), read_clock_pins(clock_pins), levels,
                                                       arguments.top, arguments.partition_master, units,
                                                       arguments.tolerance)
        scopes = {"partitions": partitions, "top": ["top"], "block": partitions + ["top"]}
        scopes.update({partition: [partition] for partition in partitions})
        totals = {name: sum(scope_sum(powers, members, row) for row, _ in ROWS) for name, members in scopes.items()}

        # the classes against the report's own totals: the cells of the block, the macros and each partition
        def near(value, reference):
            return abs(value - reference) <= arguments.tolerance * abs(reference)
        if not near(totals["block"], cells_reported):
            raise Failure(f"{label}: the classes add up to {totals['block']:.4f} mW, {report_path} gives "
                          f"{cells_reported:.4f} mW of cells")
        if not near(macros, macros_reported):
            raise Failure(f"{label}: the macros add up to {macros:.4f} mW, {report_path} gives {macros_reported:.4f} mW")
        for partition in partitions:
            macro_mw = sum(value for name, value in by_instance.items() if name.startswith(partition + "/"))
            if partition not in by_instance or not near(totals[partition] + macro_mw, by_instance[partition]):
                raise Failure(f"{label}: {partition} adds up to {totals[partition]:.4f} mW of cells, "
                              f"{instances_path} gives {by_instance.get(partition, 0) - macro_mw:.4f} mW")
        checks.append(f"{label} {totals['block']:.3f} mW against {cells_reported:.3f} mW")

        text.append(f"{label} ({run} run), mW and share of each scope's cell power")
        header = ["class", "partition x4", "%", "top", "%", "block", "%", "cells"]
        rows = []
        cell_counts = {"clock gates": "clock_gate", "clock tree buffers and inverters": "clock_buffer",
                       "register clock pins": "register", "hold buffers": "hold_buffer", "data path logic": "logic",
                       "leakage SLVT": "SLVT", "leakage LVT": "LVT", "leakage RVT": "RVT"}
        for row, _ in ROWS:
            line = [row]
            for name in ("partitions", "top", "block"):
                value = scope_sum(powers, scopes[name], row)
                line += [f"{value:.3f}", f"{100 * value / totals[name]:.1f}"]
            count = cell_counts.get(row)
            line.append(sum(counts.get((scope, count), 0) for scope in scopes["block"]) if count else "")
            rows.append(line)
        rows.append(["total"] + sum(([f"{totals[name]:.3f}", "100.0"] for name in ("partitions", "top", "block")), [])
                    + [""])
        text.append(table(header, rows))
        groups = ("clock network", "hold buffers", "data path", "leakage")
        rows = []
        for group in groups:
            line = [group]
            for name in ("partitions", "top", "block"):
                value = sum(scope_sum(powers, scopes[name], row) for row, owner in ROWS if owner == group)
                line += [f"{value:.3f}", f"{100 * value / totals[name]:.1f}"]
            rows.append(line)
        line = ["hold buffers with leakage"]
        for name in ("partitions", "top", "block"):
            value = scope_sum(powers, scopes[name], "hold buffers with leakage")
            line += [f"{value:.3f}", f"{100 * value / totals[name]:.1f}"]
        rows.append(line)
        text.append("")
        text.append(table(["group", "partition x4", "%", "top", "%", "block", "%"], rows))
        per_instance = ", ".join(f"{partition} {totals[partition]:.3f}" for partition in partitions)
        text.append(f"partition instances, mW: {per_instance}")
        text.append("")

        for name, members in scopes.items():
            for row, _ in ROWS + (("hold buffers with leakage", ""),):
                value = scope_sum(powers, members, row)
                count = cell_counts.get(row)
                cells = sum(counts.get((scope, count), 0) for scope in members) if count else ""
                csv_rows.append([run, name, row, cells, f"{value:.6f}", f"{value / totals[name]:.6f}"])
            csv_rows.append([run, name, "total", "", f"{totals[name]:.6f}", "1.000000"])

    text.append("A register's clock pin share is its internal power with every other pin held still. The registers'"
                " data path is the rest of their internal power and their output switching. Leakage is every cell's,"
                " by the threshold of its master, and is left out of the other rows.")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "breakdown.txt"), "w") as out:
        out.write("\n".join(text) + "\n")
    with open(os.path.join(arguments.out, "breakdown.csv"), "w", newline="") as out:
        csv.writer(out).writerows(csv_rows)
    print("\n".join(text))
    print(f"PASS power breakdown: classes add up to the reports within {100 * arguments.tolerance:g}% ({'; '.join(checks)}),"
          f" see {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
