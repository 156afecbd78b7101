#!/usr/bin/python3
import argparse
import hashlib
import os
import re
import sys

import numpy

import drop_map
from report_format import Failure, library_corner, plain, read_numbers, require, table, unparsed

RAILS = ("VDD", "VSS")
LEVELS = ("partition", "top")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
CSV_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
SPOTS = 5
SPOT_SPACING_UM = 5.0
STRAP_REACH_UM = 10.0
BUMP_REACH_UM = 25.0


def digest(path):
    with open(path, "rb") as content:
        return hashlib.sha256(content.read()).hexdigest()[:12]


# the check's log: its basis, the combined table, the worst place and the verdict
def read_check(path):
    check = {"rows": [], "levels": {}}
    patterns = (
        ("basis", r"ir basis: typical corner at (\S+) V; activity (\S+) \(sha256 (\w+)\); layouts (\S+) "
                  r"\(sha256 (\w+)\) and (\S+) \(sha256 (\w+)\); feed points (\S+) \((\d+) VDD, (\d+) VSS\)"),
        ("activity", r"ir (partition|top) activity: .*"),
        ("load", r"ir load .*"),
        ("level", r"ir (partition|top) (VDD|VSS): worst node ([0-9.]+) mV, worst cell pin ([0-9.]+) mV \((\S+)\), "
                  r"([0-9.]+)% at the measured load"),
        ("title", r"ir combined, in % of (\S+) V:"),
        ("header", r"\s+place\s+rail\s+top mV\s+partition mV\s+sum mV\s+1 x %\s+(\S+) x %"),
        ("row", r"\s+(\S+)\s+(VDD|VSS)\s+([0-9.]+)\s+([0-9.]*)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)"),
        ("worst", r"ir worst: (\S+) (VDD|VSS), ([0-9.]+)% at the measured load, ([0-9.]+)% at (\S+) times it"),
        ("verdict", r"((PASS|FAIL) ir combined: .*)"),
    )
    with open(path) as text:
        for number, line in enumerate(text, 1):
            for key, pattern in patterns:
                match = re.fullmatch(pattern, line.rstrip("\n"))
                if match:
                    break
            else:
                raise unparsed(path, number, line)
            if key == "row":
                place, rail, top, inside, both = match.groups()[:5]
                check["rows"].append((place, rail, float(top), float(inside) if inside else None, float(both)))
            elif key == "level":
                level, rail, node, cell, instance, share = match.groups()
                check["levels"][level, rail] = (float(node), float(cell), instance)
            elif key in ("basis", "title", "header", "worst", "verdict"):
                check[key] = match.groups()
    for key in ("basis", "title", "header", "worst", "verdict"):
        if key not in check:
            raise Failure(f"no {key} line in {path}")
    if not check["rows"]:
        raise Failure(f"no combined table in {path}")
    missing = [f"{level} {rail}" for level in LEVELS for rail in RAILS if (level, rail) not in check["levels"]]
    if missing:
        raise Failure(f"no worst of {', '.join(missing)} in {path}")
    return check


# a level's result file from the check's analysis
def read_result(path):
    result = {"instances": {}, "partitions": {}, "sources": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                raise unparsed(path, number, line)
            key, rest = words[0], words[1:]
            pairs = dict(zip(rest[1::2], rest[2::2]))
            try:
                if key == "level" and len(rest) == 1:
                    result[key] = rest[0]
                elif key == "layout" and len(rest) == 2:
                    result["def"], result["spef"] = rest
                elif key in ("supply", "load_mw") and len(rest) == 1:
                    result[key] = float(rest[0])
                elif key == "activity" and len(rest) == 3 and rest[1] == "window_ns":
                    result["activity"] = rest[0]
                elif key == "no_power":
                    result[key] = int(rest[0])
                elif key == "instance" and len(rest) == 11:
                    result["instances"][rest[0]] = {name: float(pairs[name]) for name in
                                                    ("cells_mw", "macros_added_mw", "total_mw")}
                elif key == "heaviest" and len(rest) == 3:
                    result[key] = (rest[0], float(pairs["total_mw"]))
                elif key == "partition" and len(rest) == 3:
                    result["partitions"][rest[0]] = float(pairs["mw"])
                elif key == "own" and len(rest) == 8:
                    result[key] = {name: float(value) for name, value in zip(rest[0::2], rest[1::2])
                                   if name in ("cells_mw", "macros_added_mw")}
                elif key == "pins" and len(rest) % 2 == 0:
                    result[key] = {name: int(value) for name, value in zip(rest[0::2], rest[1::2])}
                elif key == "sources" and len(rest) == 9:
                    result["sources"][rest[0]] = pairs
                else:
                    raise KeyError(key)
            except (KeyError, ValueError, IndexError):
                raise unparsed(path, number, line) from None
    for key in ("level", "def", "supply", "load_mw", "activity", "no_power", "pins"):
        if key not in result:
            raise Failure(f"no {key} in {path}")
    return result


# the analysis' own report of each rail in a level's log
def read_reports(path):
    with open(path) as text:
        log = text.read()
    reports = {}
    for block in re.findall(r"^#+ IR report #+\n(.*?)^#+$", log, re.M | re.S):
        fields = {}
        for line in block.splitlines():
            match = re.fullmatch(r"(\w[\w ]*?)\s*:\s*(\S+)(?: (V|W|%))?", line)
            if not match:
                raise Failure(f"unparsed line in an IR report of {path}: {line!r}")
            fields[match.group(1)] = match.group(2)
        try:
            reports[fields["Net"]] = {name: float(fields[name]) for name in
                                      ("Total power", "Supply voltage", "Average IR drop", "Worstcase IR drop")}
        except (KeyError, ValueError):
            raise Failure(f"an IR report in {path} lacks its figures") from None
    for rail in RAILS:
        if rail not in reports:
            raise Failure(f"no {rail} report in {path}")
    return reports


def read_voltages(path, rail, supply):
    names = []
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n")
        if header != CSV_HEADER:
            raise unparsed(path, 1, header)
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6 or fields[1] != rail:
                raise unparsed(path, number, line)
            x, y, volts = read_numbers(fields[3:], path, number, line)
            names.append(fields[0])
            rows.append((x, y, (supply - volts) if rail == "VDD" else volts))
    if not rows:
        raise Failure(f"no instance in {path}")
    return names, numpy.array(rows)


def read_def(path):
    layout = {"components": {}, "stripes": []}
    section = None
    component = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
    stripe = re.compile(r".*(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    net = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    raise unparsed(path, number, line)
                layout["die"] = [float(value) for value in values]
            elif re.match(r"(COMPONENTS|SPECIALNETS) \d+ ;", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.fullmatch(line.rstrip("\n"))
                if not match:
                    raise unparsed(path, number, line)
                name, master, x, y, orient = match.groups()
                layout["components"][name] = (master, float(x), float(y), orient)
            elif section == "SPECIALNETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                if "SHAPE STRIPE" in line and not re.search(r"(ROUTED|NEW) \w+ 0 ", line):
                    match = stripe.match(line)
                    if not match:
                        raise unparsed(path, number, line)
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    layout["stripes"].append((net, layer, float(width), float(x0), float(y0), float(x1),
                                              float(y1)))
    for key in ("dbu", "die"):
        if key not in layout:
            raise Failure(f"no {key} in {path}")
    if not layout["components"] or not layout["stripes"]:
        raise Failure(f"no components or no supply stripes in {path}")
    dbu = layout["dbu"]
    layout["die"] = [value / dbu for value in layout["die"]]
    layout["components"] = {name: (master, x / dbu, y / dbu, orient)
                            for name, (master, x, y, orient) in layout["components"].items()}
    layout["stripes"] = [(net, layer, width / dbu, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
                         for net, layer, width, x0, y0, x1, y1 in layout["stripes"]]
    return layout


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as text:
            for line in text:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def outline(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def feed_points(path):
    points = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.strip().split(",")
            if len(fields) != 4:
                raise unparsed(path, number, line)
            points.append(read_numbers(fields[:2], path, number, line))
    if not points:
        raise Failure(f"no feed point in {path}")
    return numpy.array(points)


# feed points grouped by the bump that they lie under
def bumps(points):
    groups = []
    for x, y in points:
        for group in groups:
            if numpy.hypot(x - group[0][0], y - group[0][1]) < BUMP_REACH_UM:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return [tuple(numpy.mean(group, axis=0)) for group in groups]


# the nearest stripe of a rail on each layer, as the layer and the coordinate of its centre line
def straps_near(layout, rail, x, y):
    nearest = {}
    for net, layer, width, x0, y0, x1, y1 in layout["stripes"]:
        if net != rail:
            continue
        low_x, high_x = sorted((x0, x1))
        low_y, high_y = sorted((y0, y1))
        if low_x == high_x:
            low_x, high_x = low_x - width / 2, high_x + width / 2
        else:
            low_y, high_y = low_y - width / 2, high_y + width / 2
        distance = numpy.hypot(max(low_x - x, 0.0, x - high_x), max(low_y - y, 0.0, y - high_y))
        if distance <= STRAP_REACH_UM and (layer not in nearest or distance < nearest[layer][0]):
            place = f"x {x0:.2f}" if x0 == x1 else f"y {y0:.2f}"
            nearest[layer] = (distance, f"{layer} {place}")
    return ", ".join(text for layer, (distance, text) in sorted(nearest.items())) or "none within 10 um"


def worst_spots(names, rows, layout):
    spots = []
    # ties go to the later name, as in the check
    for index in sorted(range(len(names)), key=lambda row: (rows[row, 2], names[row]), reverse=True):
        name = names[index]
        master = layout["components"].get(name, ("?",))[0]
        if PHYSICAL.match(master):
            continue
        x, y, drop = rows[index]
        if any(numpy.hypot(x - other[1], y - other[2]) < SPOT_SPACING_UM for other in spots):
            continue
        spots.append((drop, x, y, name, master))
        if len(spots) == SPOTS:
            break
    return spots


def report(arguments):
    results = {level: os.path.join(arguments.folder, f"{level}.txt") for level in LEVELS}
    logs = {level: os.path.join(arguments.folder, f"{level}.log") for level in LEVELS}
    voltages = dict(zip([(level, rail) for level in LEVELS for rail in RAILS], arguments.voltages))
    sources = {rail: os.path.join(arguments.folder, f"{rail}.sources") for rail in RAILS}
    lefs = arguments.lefs.split()
    require([arguments.check_log] + list(results.values()) + list(logs.values()) + arguments.voltages
             + list(sources.values()) + lefs + arguments.typical_libs.split() + arguments.slow_libs.split())
    check = read_check(arguments.check_log)
    volts, celsius = library_corner(arguments.typical_libs.split())
    slow_volts = library_corner(arguments.slow_libs.split())[0]
    if float(check["title"][0]) != volts or abs(float(check["basis"][0]) - volts) > 1e-9:
        raise Failure(f"{arguments.check_log} measures against {check['title'][0]} V, the typical "
                      f"libraries give {volts:g} V")
    if abs(float(check["header"][0]) - arguments.scale) > 1e-9:
        raise Failure(f"{arguments.check_log} scales by {check['header'][0]}, not {arguments.scale:g}")
    level_results = {level: read_result(path) for level, path in results.items()}
    reports = {level: read_reports(path) for level, path in logs.items()}
    drops = {key: read_voltages(path, key[1], volts) for key, path in voltages.items()}
    layouts = {}
    basis = check["basis"]
    for level, layout_path, sha in (("top", basis[3], basis[4]), ("partition", basis[5], basis[6])):
        if level_results[level]["def"] != layout_path:
            raise Failure(f"{results[level]} analysed {level_results[level]['def']}, the check names "
                          f"{layout_path}")
        require([layout_path])
        if digest(layout_path) != sha:
            raise Failure(f"{layout_path} changed since the drop check read it (sha256 {sha})")
        layouts[level] = read_def(layout_path)
    sizes = macro_sizes(lefs)
    feeds = {rail: feed_points(path) for rail, path in sources.items()}
    activity = basis[1]
    require([activity])
    with open(activity) as text:
        header = text.readline()
    window = re.fullmatch(r"# duration (\d+) unit_s (\S+) from (\d+) to (\d+)\n", header)
    if not window:
        raise unparsed(activity, 1, header)
    if digest(activity) != basis[2]:
        raise Failure(f"{activity} changed since the drop check read it (sha256 {basis[2]})")
    unit_ns = float(window.group(2)) * 1e9
    start_ns, end_ns = (float(window.group(index)) * unit_ns for index in (3, 4))
    partitions = sorted(level_results["top"]["partitions"])
    heaviest, heaviest_mw = level_results["partition"]["heaviest"]
    placed = {name: layouts["top"]["components"].get(name) for name in partitions}
    if None in placed.values() or any(value[3] != "N" for value in placed.values()):
        raise Failure(f"partition instances {partitions} not all placed in {basis[3]} in orientation N")
    x0, y0, x1, y1 = layouts["partition"]["die"]
    sizes.update({component[0]: (x1 - x0, y1 - y0) for component in placed.values()})
    for component in list(layouts["top"]["components"].values()) + list(layouts["partition"]["components"]
                                                                        .values()):
        if component[0] in sizes and component[3] not in ("N", "S", "FN", "FS"):
            raise Failure(f"a macro of master {component[0]} is turned by {component[3]}")

    scale = arguments.scale
    percent = lambda drop_volts, supply=volts: 100.0 * drop_volts / supply
    out = ["Static IR drop of nlss_top and nlss_diffusion at full load", ""]
    out.append(
        "Full load is the heaviest load as the specification defines it: a frame's first pass, with every "
        "partition recomputing conductance, the detector running and every macro enabled. Its activity is "
        f"that of the bench's workload run, in its window from {start_ns:.3f} to {end_ns:.3f} ns, on the final "
        "netlists. The figures are those of the combined drop check, which analysed the supply grid of each "
        f"level at the typical corner ({volts:g} V, {celsius:g} C), every macro at the specification's figure "
        "for an enabled macro, the partition fed at its own supply pins and the top at its bumps, each "
        "partition instance in the top drawing the heaviest instance's load. Percentages are of "
        f"{volts:g} V, as sign-off measures them, and the combined worst case is also given against the slow "
        f"corner's {slow_volts:g} V. The grid is linear in its currents, so the drop at {scale:g} times the "
        f"load, which the specification holds to {arguments.limit_pct:g}%, is the measured drop scaled.")
    out.append("")
    out.append(f"Check: {check['verdict'][0]}")
    out.append(f"Layouts: {basis[3]} (sha256 {basis[4]}), {basis[5]} (sha256 {basis[6]})")
    out.append(f"Activity: {activity} (sha256 {basis[2]})")
    out.append(f"Feed points: {basis[7]} ({basis[8]} VDD, {basis[9]} VSS)")
    out.append("")

    # load
    partition = level_results["partition"]
    top = level_results["top"]
    rows = [[instance, f"{values['cells_mw']:.2f}", f"{values['macros_added_mw']:.2f}", f"{values['total_mw']:.2f}",
             f"{scale * values['total_mw']:.2f}"] for instance, values in sorted(partition["instances"].items())]
    out.append("Load of each partition instance at its own activity, mW (cells with the macros' own models, and "
               "the macros at the specification's figures)")
    out.append("")
    out.append(table(["instance", "cells", "macros", "total", f"{scale:g} x total"], rows))
    out.append("")
    own = top["own"]
    top_rows = [["own cells", f"{own['cells_mw']:.2f}", f"{scale * own['cells_mw']:.2f}"],
                ["own macros", f"{own['macros_added_mw']:.2f}", f"{scale * own['macros_added_mw']:.2f}"]]
    top_rows += [[f"{instance} (as {heaviest})", f"{mw:.2f}", f"{scale * mw:.2f}"]
                 for instance, mw in sorted(top["partitions"].items())]
    top_rows.append(["total", f"{top['load_mw']:.2f}", f"{scale * top['load_mw']:.2f}"])
    out.append(f"Load of the top, mW, with every partition instance at the heaviest one's ({heaviest}, "
               f"{heaviest_mw:.2f} mW)")
    out.append("")
    out.append(table(["part", "measured", f"{scale:g} x"], top_rows))
    out.append("")
    drawn = {level: 1e3 * reports[level]["VDD"]["Total power"] for level in LEVELS}
    counted = {"partition": heaviest_mw, "top": top["load_mw"]}
    out.append(f"The grid analyses report {drawn['partition']:.1f} mW drawn in the partition and "
               f"{drawn['top']:.1f} mW in the top.")
    if any(abs(drawn[level] - counted[level]) > 0.01 * counted[level] for level in LEVELS):
        out[-1] += (" They take a macro's specified figure in place of its model's own power, not in addition "
                    "to it, so they draw less than the loads above, while each partition instance in the top "
                    "draws the full load counted above.")
    out.append("")

    # drop by level and rail, the top's own worst without the partition instances, as the check takes it
    level_rows = []
    for level in LEVELS:
        for rail in RAILS:
            node_mv, cell_mv, instance = check["levels"][level, rail]
            level_worst = 1e-3 * max(node_mv, cell_mv)
            level_rows.append([level, rail, f"{node_mv:.3f}", f"{cell_mv:.3f}", plain(instance),
                               f"{1e3 * reports[level][rail]['Average IR drop']:.3f}", f"{percent(level_worst):.3f}",
                               f"{percent(scale * level_worst):.3f}"])
    out.append(f"Drop of each level by rail, mV, and its worst in % of {volts:g} V")
    out.append("")
    out.append(table(["level", "rail", "worst node", "worst instance", "instance", "average",
                      "% measured", f"% at {scale:g} x"], level_rows))
    out.append("")

    # combined, from the check's table
    combined = []
    for place, rail, top_mv, inside_mv, both_mv in check["rows"]:
        combined.append([place, rail, f"{top_mv:.3f}", "" if inside_mv is None else f"{inside_mv:.3f}",
                         f"{both_mv:.3f}", f"{percent(1e-3 * both_mv):.3f}", f"{percent(scale * 1e-3 * both_mv):.3f}",
                         f"{percent(scale * 1e-3 * both_mv, slow_volts):.3f}"])
    out.append("Combined drop: the top's drop at each partition instance's supply pins with the partition's own "
               "worst added, rail by rail, and the top's own worst, mV and %")
    out.append("")
    out.append(table(["place", "rail", "top", "partition", "sum", f"% of {volts:g} V",
                      f"{scale:g} x, % of {volts:g} V", f"{scale:g} x, % of {slow_volts:g} V"], combined))
    out.append("")
    place, rail, measured_pct, scaled_pct, _ = check["worst"]
    worst_mv = max(row[4] for row in check["rows"] if row[0] == place and row[1] == rail)
    sentence = (f"The combined worst is at {place} on {rail}: {worst_mv:.3f} mV, {measured_pct}% of {volts:g} V "
                f"at the measured load, {scaled_pct}% at {scale:g} times it, and "
                f"{percent(scale * 1e-3 * worst_mv, slow_volts):.3f}% of the slow corner's {slow_volts:g} V at "
                f"{scale:g} times it.")
    if place in partitions:
        names, values = drops["partition", rail]
        instance = check["levels"]["partition", rail][2]
        if instance not in names:
            raise Failure(f"{instance} is not in {voltages['partition', rail]}")
        x, y = values[names.index(instance), :2]
        origin = placed[place]
        sentence += (f" Its partition part is the partition's worst, at {plain(instance)} ({x:.2f}, {y:.2f} um in "
                     f"the partition, {x + origin[1]:.2f}, {y + origin[2]:.2f} um in the top).")
    out.append(sentence)
    out.append("")

    # worst places of each level
    spot_rows = []
    for level in LEVELS:
        for rail in RAILS:
            names, values = drops[level, rail]
            for drop, x, y, instance, master in worst_spots(names, values, layouts[level]):
                near = straps_near(layouts[level], rail, x, y)
                if level == "top":
                    distances = numpy.hypot(feeds[rail][:, 0] - x, feeds[rail][:, 1] - y)
                    closest = feeds[rail][int(numpy.argmin(distances))]
                    near += f"; feed point {closest[0]:.1f}, {closest[1]:.1f} at {distances.min():.1f} um"
                spot_rows.append([level, rail, f"{1e3 * drop:.3f}", f"{x:.2f}", f"{y:.2f}", plain(instance), master,
                                  near])
    out.append(f"Worst places of each level, {SPOTS} a rail, at least {SPOT_SPACING_UM:g} um apart, on cells that "
               "draw current. Partition places are in the partition's own coordinates. Straps are the nearest "
               f"stripe of the rail on each layer within {STRAP_REACH_UM:g} um, by the coordinate of its centre "
               "line. A partition instance in the top is one place, at the node that the analysis gives for it.")
    out.append("")
    out.append(table(["level", "rail", "drop mV", "x um", "y um", "instance", "master", "straps"], spot_rows))
    out.append("")
    for level in LEVELS:
        for rail in RAILS:
            names, values = drops[level, rail]
            node = reports[level][rail]["Worstcase IR drop"]
            if node > values[:, 2].max() + 5e-5:
                out.append(f"The worst node of the {level}'s {rail} grid ({1e3 * node:.3f} mV) lies between "
                           "instances, and the analysis gives no place for it.")

    # pictures: both rails of a level on one colour scale
    pictures = []
    for level, file_name in (("partition", "ir_nlss_diffusion.png"), ("top", "ir_nlss_top.png")):
        layout = layouts[level]
        x0, y0, x1, y1 = layout["die"]
        size = (x1 - x0, y1 - y0)
        pixels = 320.0 / max(size)
        top_mv = 1e3 * max(drops[level, rail][1][:, 2].max() for rail in RAILS)
        blocks = {name: outline(component, sizes) for name, component in layout["components"].items()
                  if component[0] in sizes}
        images = []
        for rail in RAILS:
            names, values = drops[level, rail]
            seeds = [index for index, instance in enumerate(names) if instance not in blocks]
            points = numpy.column_stack([values[seeds, 0] - x0, values[seeds, 1] - y0, 1e3 * values[seeds, 2]])
            flats = [(left - x0, bottom - y0, right - x0, upper - y0, 1e3 * values[names.index(instance), 2])
                     for instance, (left, bottom, right, upper) in blocks.items() if instance in names]
            marks = [(x - x0, y - y0) for x, y in bumps(feeds[rail])] if level == "top" else []
            outlines = [(left - x0, bottom - y0, right - x0, upper - y0)
                        for left, bottom, right, upper in blocks.values()]
            images.append(drop_map.panel(size, points, flats, outlines, marks, pixels, top_mv))
        image = drop_map.compose(images, list(RAILS), top_mv, side_by_side=size[0] < size[1])
        path = os.path.join(arguments.out, file_name)
        drop_map.write_png(path, image)
        pictures.append(f"{file_name} ({image.shape[1]} x {image.shape[0]} pixels): the {level} at the measured "
                        f"load, VDD and VSS on one scale from 0 to {top_mv:.2f} mV, with the outlines of "
                        + ("its macros, each drawn at its own drop" if level == "partition" else
                           "the partitions and macros, each drawn at its own drop, and the bumps of each rail as "
                           "black squares") + ".")
    out.append("Pictures:")
    out.extend(f"  {line}" for line in pictures)

    with open(os.path.join(arguments.out, "ir.txt"), "w") as report:
        report.write("\n".join(out).rstrip() + "\n")
    excerpt = [f"{check['verdict'][0]}",
               sentence.split(". Its")[0].rstrip(".") + "."]
    excerpt += [f"{row[0]} {row[1]}: worst node {row[2]} mV, worst instance {row[3]} mV ({row[4]}), "
                f"{row[6]}% measured, {row[7]}% at {scale:g} x" for row in level_rows]
    excerpt.append(f"load: partition {heaviest} {heaviest_mw:.2f} mW, top {top['load_mw']:.2f} mW; drawn in the "
                   f"grid analyses {drawn['partition']:.1f} and {drawn['top']:.1f} mW")
    with open(arguments.excerpt, "w") as text:
        text.write("\n".join(excerpt) + "\n")
    print(f"report ir: {os.path.join(arguments.out, 'ir.txt')}; {excerpt[1]}")
    return 0



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--check-log", required=True)
    parser.add_argument("--voltages", nargs=4, required=True,
                        metavar=("PARTITION_VDD", "PARTITION_VSS", "TOP_VDD", "TOP_VSS"))
    parser.add_argument("--typical-libs", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder of the report and its pictures")
    parser.add_argument("--excerpt", required=True)
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"FAIL report ir: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
