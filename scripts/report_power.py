#!/usr/bin/python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

from check_power import frame_text, idle_units
from report_format import Failure, library_corner, plain, read_numbers, require, table, unparsed

RUN_TITLES = {
    "full": "Full load",
    "partial": "Partial load, two partitions bypassed",
    "idle": "Idle",
}
GROUPS = ("sequential", "combinational", "clock", "macro")
JSON_GROUPS = {"sequential": "Sequential", "combinational": "Combinational", "clock": "Clock", "macro": "Macro"}
CLOCK_ROW = "top clock tree"
OPEN_ROW = "top, not traced to a unit"


def read_units(path):
    instances = {}
    pins = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if line.startswith("#"):
                continue
            if len(words) == 9 and words[0] == "instance" and words[3] in GROUPS:
                *powers, unknown = read_numbers(words[4:], path, number, line)
                if not unknown.is_integer():
                    raise unparsed(path, number, line)
                instances[words[1]] = {"master": words[2], "group": words[3], "mw": 1e3 * powers[3],
                                       "unknown": int(unknown)}
            elif len(words) == 4 and words[0] == "pin" and words[2] in ("input", "output", "bidirect"):
                pins.append(words[1:])
            else:
                raise unparsed(path, number, line)
    if not instances:
        raise Failure(f"no instance in {path}")
    return instances, pins


def read_result(path):
    result = {"partitions": [], "macros": defaultdict(list)}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                raise unparsed(path, number, line)
            key = words[0]
            if key in ("netlists", "activity", "parasitics") and len(words) >= 2:
                result[key] = words[1:]
            elif key == "partition" and len(words) == 2:
                result["partitions"].append(words[1])
            elif key == "window_ns" and len(words) == 2:
                result[key] = read_numbers(words[1:], path, number, line)[0]
            elif key == "signals" and len(words) == 4 and words[2] == "unmatched":
                result["signals"], result["unmatched"] = (int(value) for value in
                                                          read_numbers(words[1::2], path, number, line))
            elif key == "pins" and len(words) % 2 == 1:
                result["pins"] = dict(zip(words[1::2], (int(value) for value in
                                                        read_numbers(words[2::2], path, number, line))))
            elif key == "macro" and len(words) == 5 and words[4] == "missing":
                raise Failure(f"{words[1]}/{words[3]} has no activity in {path}")
            elif key == "macro" and len(words) == 7:
                toggles, high, unknown = read_numbers(words[4:], path, number, line)
                result["macros"][words[1]].append((words[2], toggles > 0 or high > 0 or unknown > 0))
            else:
                raise unparsed(path, number, line)
    for key in ("netlists", "activity", "window_ns", "pins", "signals"):
        if key not in result:
            raise Failure(f"no {key} in {path}")
    if not result["macros"]:
        raise Failure(f"no macro in {path}")
    return result


# the window of an activity table and the cycles of its clock in it
def read_window(path, clock):
    with open(path) as text:
        line = text.readline()
        match = re.fullmatch(r"# duration (\d+) unit_s (\S+) from (\d+) to (\d+)\n", line)
        if not match:
            raise unparsed(path, 1, line)
        duration, unit, start, end = read_numbers(match.groups(), path, 1, line)
        if end - start != duration or duration <= 0:
            raise Failure(f"window of {path} is {start:g} to {end:g} but lasts {duration:g}")
        toggles = None
        for number, line in enumerate(text, 2):
            if line.startswith(clock + " "):
                words = line.split()
                if len(words) != 4:
                    raise unparsed(path, number, line)
                toggles = read_numbers(words[1:2], path, number, line)[0]
    if not toggles:
        raise Failure(f"no toggles of {clock} in {path}")
    return start * unit * 1e9, end * unit * 1e9, toggles / 2


def read_groups(path):
    with open(path) as text:
        groups = json.load(text)
    try:
        return {group: 1e3 * groups[name]["total"] for group, name in JSON_GROUPS.items()}
    except (KeyError, TypeError):
        raise Failure(f"no power by group in {path}") from None


def top_units(rtl, partition_master):
    units = []
    with open(rtl) as text:
        for line in text:
            match = re.match(r"\s*(\w+)\s+(u_\w+)\s*\(", line)
            if match:
                units.append(match.groups())
    if not units:
        raise Failure(f"no unit instance in {rtl}")
    partitions = [name for master, name in units if master == partition_master]
    if not partitions:
        raise Failure(f"no instance of {partition_master} in {rtl}")
    return [name for master, name in units if master != partition_master], partitions


def named_unit(name, units):
    for unit in sorted(units, key=len, reverse=True):
        if name.startswith(unit + "."):
            return unit
        cloned = re.match(r"clone_\d+_(.*)", name)
        if cloned and cloned.group(1).startswith(unit + "_"):
            return unit
    return None


# Cells of the top without a unit in their name: logic that synthesis left unnamed and the layout tool's
# buffers. Each goes to the unit whose named cells it feeds, or else to the unit that feeds it.
def trace_units(instances, pins, owner):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for pin, direction, net in pins:
        cell = pin.rsplit("/", 1)[0]
        if direction in ("output", "bidirect"):
            drivers[net].append(cell)
        if direction in ("input", "bidirect"):
            loads[net].append(cell)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for pin, direction, net in pins:
        cell = pin.rsplit("/", 1)[0]
        (outputs if direction == "output" else inputs)[cell].append(net)

    def search(start, nets_of, neighbours):
        hits = defaultdict(int)
        seen = {start}
        queue = deque([start])
        while queue:
            cell = queue.popleft()
            for net in nets_of[cell]:
                for other in neighbours[net]:
                    if other in seen or other not in instances:
                        continue
                    seen.add(other)
                    if owner.get(other) == CLOCK_ROW:
                        continue
                    if owner.get(other):
                        hits[owner[other]] += 1
                    elif instances[other]["group"] == "combinational":
                        queue.append(other)
        return hits

    traced = {}
    for cell in (name for name, unit in owner.items() if unit is None):
        hits = search(cell, outputs, loads)
        if not hits:
            hits = search(cell, inputs, drivers)
        traced[cell] = max(sorted(hits), key=hits.get) if hits else OPEN_ROW
    return traced


class Run:
    def __init__(self, label, test, units_path, result_path, check_json, units, partitions, clock):
        require([units_path, result_path, result_path + ".json", check_json])
        self.label = label
        self.test = test
        self.result = read_result(result_path)
        require([self.result["activity"][0]])
        self.start_ns, self.end_ns, self.cycles = read_window(self.result["activity"][0], clock)
        if abs((self.end_ns - self.start_ns) - self.result["window_ns"]) > 1e-3:
            raise Failure(f"the window of {result_path} is not that of its activity")
        instances, pins = read_units(units_path)

        # the instances must add up to the power check's own run, group by group
        sums = defaultdict(float)
        for values in instances.values():
            sums[values["group"]] += values["mw"]
        for reference in (result_path + ".json", check_json):
            groups = read_groups(reference)
            for group in GROUPS:
                if abs(sums[group] - groups[group]) > 1e-4 * max(1.0, groups[group]):
                    raise Failure(f"{group} cells of {units_path} add up to {sums[group]:.4f} mW, "
                                  f"{reference} gives {groups[group]:.4f} mW")
        found = sorted(self.result["partitions"])
        if found != sorted(partitions):
            raise Failure(f"partitions {found} in {result_path}, {sorted(partitions)} in the RTL")

        # owner of each cell: its partition, the unit in its name, the top's clock tree, or a traced unit
        owner = {}
        for name, values in instances.items():
            if "/" in name:
                partition = name.split("/", 1)[0]
                if partition not in partitions:
                    raise Failure(f"{name} in {units_path} lies in no partition instance")
                owner[name] = partition
            else:
                owner[name] = named_unit(name, units)
                if owner[name] is None and values["group"] == "clock":
                    owner[name] = CLOCK_ROW
                if owner[name] is None and re.match(r"u_\w+\.", name):
                    raise Failure(f"{name} in {units_path} names no unit of the RTL")
        traced = trace_units(instances, pins, owner)
        owner.update(traced)
        self.traced_cells = len(traced)
        self.open_cells = sum(unit == OPEN_ROW for unit in traced.values())

        self.rows = defaultdict(lambda: defaultdict(float))
        for name, values in instances.items():
            row = self.rows[owner[name]]
            row[values["group"]] += values["mw"]
            row["unknown"] += values["unknown"]
            row["cells"] += values["group"] != "macro"
        self.enabled = {}
        for name, ports in self.result["macros"].items():
            self.enabled[name] = (ports[0][0], any(on for master, on in ports))
        macro_names = {plain(name) for name, values in instances.items() if values["group"] == "macro"}
        if macro_names != {plain(name) for name in self.enabled}:
            raise Failure(f"the macros of {result_path} are not those of {units_path}")
        self.macro_owner = {plain(name): owner[name] for name, values in instances.items()
                            if values["group"] == "macro"}
        self.pins = self.result["pins"]

    def specified(self, enabled_mw, disabled_mw):
        rows = defaultdict(lambda: [0.0, 0, 0])
        for name, (master, on) in self.enabled.items():
            if master not in enabled_mw:
                raise Failure(f"no macro power for {master}")
            row = rows[self.macro_owner[plain(name)]]
            row[0] += enabled_mw[master] if on else disabled_mw
            row[1] += on
            row[2] += 1
        return rows


def figures(run, rows, specified):
    total = defaultdict(float)
    lines = []
    for row_name in rows:
        row = run.rows.get(row_name, {})
        macros_mw, on, count = specified.get(row_name, (0.0, 0, 0))
        values = {
            "cells": row.get("sequential", 0.0) + row.get("combinational", 0.0),
            "clock": row.get("clock", 0.0),
            "model": row.get("macro", 0.0),
            "specified": macros_mw,
            "on": on,
            "count": count,
            "unknown": row.get("unknown", 0),
            "instances": row.get("cells", 0),
        }
        for key, value in values.items():
            total[key] += value
        lines.append((row_name, values))
    return lines, total


def row_text(name, values):
    macros = f"{values['on']:.0f} of {values['count']:.0f}" if values["count"] else "none"
    return [name, f"{values['instances']:.0f}", f"{values['cells']:.3f}", f"{values['clock']:.3f}",
            f"{values['cells'] + values['clock']:.3f}", f"{values['model']:.3f}", f"{values['specified']:.3f}",
            macros, f"{values['cells'] + values['clock'] + values['specified']:.3f}", f"{values['unknown']:.0f}"]


HEADER = ["unit", "cell count", "standard cells", "clock tree", "cells, both", "macros, model *",
          "macros, specification *", "macros enabled", "total *", "unknown pins"]


def report(arguments):
    require([arguments.rtl, arguments.limits, arguments.netlists, arguments.libs.split()[0],
             os.path.join(arguments.bypass_case, "passes.hex")] + arguments.libs.split())
    labels = [run[0] for run in arguments.run]
    if sorted(labels) != sorted(RUN_TITLES):
        raise Failure(f"runs {labels}, not {', '.join(RUN_TITLES)}")
    units, partitions = top_units(arguments.rtl, arguments.partition_master)
    with open(arguments.limits, "rb") as limits:
        enabled_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    if not enabled_mw:
        raise Failure(f"no macro power in {arguments.limits}")
    volts, celsius = library_corner(arguments.libs.split())
    netlists = []
    with open(arguments.netlists) as text:
        for number, line in enumerate(text, 1):
            if not re.fullmatch(r"\S+ sha256 [0-9a-f]{12}\n", line):
                raise unparsed(arguments.netlists, number, line)
            netlists.append(line.strip())
    if not netlists:
        raise Failure(f"no netlist in {arguments.netlists}")
    runs = {label: Run(label, test, units_path, result, check, units, partitions, arguments.clock)
            for label, test, units_path, result, check in arguments.run}
    bypassed = idle_units(arguments.bypass_case, 0)
    bypass_folder = os.path.dirname(runs["partial"].result["activity"][0])
    require([os.path.join(bypass_folder, "bench.log")])
    frame = frame_text(arguments.bypass_case, 0, bypass_folder, arguments.bypass_window)
    if frame is None:
        raise Failure(f"no rows of the window {arguments.bypass_window} in {os.path.join(bypass_folder, 'bench.log')}")

    top_rows = units + [CLOCK_ROW, OPEN_ROW]
    summary = []
    sections = []
    totals = {}
    excerpt = []
    for label in RUN_TITLES:
        run = runs[label]
        specified = run.specified(enabled_mw, arguments.disabled_mw)
        top_lines, top_total = figures(run, top_rows, specified)
        partition_lines, partition_total = figures(run, partitions, specified)
        block = {key: top_total[key] + partition_total[key] for key in top_total}
        totals[label] = block
        for level, values in (("top", top_total), ("partitions", partition_total), ("block", block)):
            summary.append([label] + row_text(level, values)[:1] + row_text(level, values)[2:9])
        title = f"{RUN_TITLES[label]}, bench run {run.test}, window {run.start_ns:.3f} to {run.end_ns:.3f} ns"
        if label == "partial":
            title += f", idle units {', '.join(bypassed)}, {frame}"
        body = [row_text(row_name, values) for row_name, values in top_lines
                if row_name != OPEN_ROW or values["instances"]]
        body.append(row_text("top level", top_total))
        body += [row_text(row_name, values) for row_name, values in partition_lines]
        body.append(row_text("partitions", partition_total))
        body.append(row_text("block", block))
        sections += [title + ", mW", "", table(HEADER, body), "",
                     f"{run.traced_cells} cells of the top were counted by their connections, "
                     f"{run.open_cells} of them with no unit.", ""]
        case = f"{frame}, " if label == "partial" else ""
        excerpt.append(f"{label}: {case}standard cells {block['cells']:.3f} mW, clock tree {block['clock']:.3f} mW, "
                       f"macros {block['specified']:.2f} mW by the specification * ({block['model']:.2f} mW by "
                       f"the models *), total {block['cells'] + block['clock'] + block['specified']:.2f} mW *, "
                       f"window {run.start_ns:.3f} to {run.end_ns:.3f} ns")

    full = totals["full"]
    full_cells = full["cells"] + full["clock"]
    full_total = full_cells + full["specified"]
    idle_share = (totals["idle"]["cells"] + totals["idle"]["clock"]) / full_cells
    partial = totals["partial"]
    partial_share = (partial["cells"] + partial["clock"] + partial["specified"]) / full_total
    excerpt.append(f"idle cells {100.0 * idle_share:.2f}% of the full load's, partial load "
                   f"{100.0 * partial_share:.1f}% of the full load's *; * estimates, which rest on the macros' "
                   "typical-only models or the specification's macro figures")

    windows = []
    for label in RUN_TITLES:
        run = runs[label]
        pins = sum(run.pins.values())
        known = sum(run.pins.get(origin, 0) for origin in ("user", "clock", "constant"))
        length = run.end_ns - run.start_ns
        windows.append([label, run.test, f"{run.start_ns:.3f}", f"{run.end_ns:.3f}", f"{length:.3f}",
                        f"{run.cycles:.0f}", f"{1e3 * length / run.cycles:.1f}", f"{100.0 * known / pins:.1f}%",
                        run.result["activity"][0]])

    out = [
        "Power of nlss_top by unit",
        "",
        f"Static power analysis at the typical corner ({volts:g} V, {celsius:g} C) of the final netlists with "
        "their extracted wires, each partition instance under its own path, with the activity that the bench "
        "recorded in the window of each run. Standard cells are registers and logic, and the clock tree is "
        "every cell of the clock network, clock gates included. Macros are given by their typical-only models "
        "and by the specification's figures for IR ("
        + ", ".join(f"{master} {mw:g} mW" for master, mw in enabled_mw.items())
        + f" when enabled, {arguments.disabled_mw:g} mW when disabled). Both macro figures, and every total "
        "that includes them, are estimates (marked *). Totals take the specification's figures, as the power "
        "check does. A macro counts as enabled when any of its enables is high or toggles in the window.",
        "",
        "Cells of the top without a unit in their name (logic that synthesis left unnamed and the layout "
        "tool's buffers) are counted with the unit whose named cells they feed, or, where they feed only "
        "ports and partitions, with the unit that feeds them. Cells of the top's clock network that belong "
        "to no unit form the top clock tree. Unknown pins are leaf pins without activity from the trace, the "
        "clocks or constants, which the analysis takes at its default activity.",
        "",
        "Netlists:",
    ] + [f"  {line}" for line in netlists] + [
        "",
        "Summary by level, mW",
        "",
        table(["run", "level", "standard cells", "clock tree", "cells, both", "macros, model *",
               "macros, specification *", "macros enabled", "total *"], summary),
        "",
        f"Idle standard cells and clock tree draw {100.0 * idle_share:.2f}% of the full load's {full_cells:.2f} mW "
        f"(the specification allows {100.0 * arguments.idle_limit:g}%). The partial load draws "
        f"{100.0 * partial_share:.1f}% of the full load's {full_total:.2f} mW * (the specification allows "
        f"{100.0 * arguments.bypass_limit:g}%).",
        "",
        f"Runs and their activity windows, with the cycles of {arguments.clock} in each and its period in the "
        "bench. Known pins are the share of leaf pins with activity from the trace, clocks or constants.",
        "",
        table(["run", "bench test", "start ns", "end ns", "length ns", "cycles", "period ps", "known pins",
               "activity"], windows),
        "",
    ] + sections

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as report:
        report.write("\n".join(out).rstrip() + "\n")
    with open(arguments.excerpt, "w") as text:
        text.write("\n".join(excerpt) + "\n")
    print(f"report power: {arguments.out}; " + "; ".join(excerpt[:3]))
    return 0



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("LABEL", "TEST", "UNITS", "RESULT", "CHECK_JSON"))
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--partition-master", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--disabled-mw", type=float, required=True)
    parser.add_argument("--bypass-case", required=True)
    parser.add_argument("--bypass-window", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--netlists", required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--bypass-limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--excerpt", required=True)
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"FAIL report power: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
