#!/usr/bin/python3
import argparse
import json
import os
import sys
import tomllib

# pin origins that come from the simulation or the constraints, not from a guess
KNOWN_ORIGINS = ("user", "clock", "constant")


class Run:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.problems = []
        result = os.path.join(folder, "power.txt")
        self.activity = os.path.join(folder, "activity.txt")
        if not os.path.exists(result):
            self.problems.append(f"no {result}")
            return
        self.macros = []
        self.partitions = []
        self.pins = {}
        with open(result) as lines:
            for line in lines:
                words = line.split()
                if words[0] == "activity":
                    self.activity = words[1]
                elif words[0] == "window_ns":
                    self.window_ns = float(words[1])
                elif words[0] == "pins":
                    self.pins = {words[index]: int(words[index + 1]) for index in range(1, len(words), 2)}
                elif words[0] == "macro":
                    self.macros.append(words[1:])
                elif words[0] == "partition":
                    self.partitions.append(words[1])
        with open(self.activity) as table:
            header = table.readline().split()
        self.unit_ns = float(header[header.index("unit_s") + 1]) * 1e9
        self.from_ns = float(header[header.index("from") + 1]) * float(header[header.index("unit_s") + 1]) * 1e9
        self.to_ns = float(header[header.index("to") + 1]) * float(header[header.index("unit_s") + 1]) * 1e9
        with open(result + ".json") as report:
            groups = json.load(report)
        self.total_mw = 1e3 * groups["Total"]["total"]
        self.cells_mw = self.total_mw - 1e3 * groups["Macro"]["total"]

        # instance names keep the netlist's escapes, which are not legal JSON
        with open(result + ".instances.json") as report:
            self.instances = {entry["name"]: 1e3 * entry["total"]
                              for entry in json.loads(report.read().replace("\\", ""))}

        # a macro is enabled when any of its enables is high in some part of the window
        self.enabled = {}
        self.highs = {}
        for name, master, port, *values in self.macros:
            if values == ["missing"]:
                self.problems.append(f"{name}/{port} has no activity")
                continue
            toggles, high, unknown = (int(value) for value in values)
            self.enabled.setdefault(name, [master, False])
            self.enabled[name][1] |= toggles > 0 or high > 0 or unknown > 0
            if toggles > 0 or high > 0 or unknown > 0:
                self.highs.setdefault(name, []).append(f"{port} high {high * self.unit_ns:.3f} ns, toggle count {toggles}")
        if not self.enabled:
            self.problems.append("no macro found")

        total = sum(self.pins.values())
        known = sum(self.pins.get(origin, 0) for origin in KNOWN_ORIGINS)
        self.coverage = known / total if total else 0.0

    def macro_mw(self, enabled_mw, disabled_mw):
        return sum(enabled_mw[master] if on else disabled_mw for master, on in self.enabled.values())

    def describe(self, names):
        return ", ".join(f"{name} ({'; '.join(self.highs[name])})" for name in names)

    def enabled_count(self):
        return sum(on for master, on in self.enabled.values())

    def partition_cells_mw(self, partition):
        inside = sum(power for name, power in self.instances.items() if name.startswith(partition + "/"))
        return self.instances[partition] - inside

    def where(self, netlists):
        return f"netlists {netlists}; activity {self.activity}, {self.from_ns:.3f} to {self.to_ns:.3f} ns"


def verdict(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} power {name}: {text}")
    return ok


def pass_words(case, pass_index):
    with open(os.path.join(case, "passes.hex")) as passes:
        words = [int(line, 16) for line in passes if line.strip()]
    return words[8 * pass_index:8 * pass_index + 8]


def idle_units(case, pass_index):
    control = pass_words(case, pass_index)[1]
    units = [f"u_diffusion{partition}" for partition in range(4) if control >> partition & 1]
    if not control >> 9 & 1:
        units.append("u_detector")
    return units


def frame_size(case, pass_index):
    size = pass_words(case, pass_index)[0]
    return size & 0x3FF, size >> 16 & 0x1FF


# the input rows of a window, as the bench printed them with the window's times; None where it printed none
def window_rows(folder, window):
    figures = {}
    with open(os.path.join(folder, "bench.log")) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = words[2]
    if f"{window}_first_row" not in figures or f"{window}_rows" not in figures:
        return None
    return int(figures[f"{window}_first_row"]), int(figures[f"{window}_rows"])


def frame_text(case, pass_index, folder, window):
    width, height = frame_size(case, pass_index)
    rows = window_rows(folder, window)
    if rows is None:
        return None
    first, count = rows
    return (f"pass {pass_index} of {case}, a {width}x{height} frame, its input rows {first} to "
            f"{first + count - 1} ({count} of {height}) in the window")


def belongs(name, unit):
    return name.startswith(unit + "/") or name.startswith(unit + ".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--bypass", required=True)
    parser.add_argument("--bypass-case", required=True)
    parser.add_argument("--bypass-pass", type=int, default=0)
    parser.add_argument("--bypass-window", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--disabled-mw", type=float, required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--bypass-limit", type=float, required=True)
    parser.add_argument("--coverage", type=float, required=True)
    parser.add_argument("--netlists", required=True)
    parser.add_argument("--basis", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlists) as copies:
        netlists = ", ".join(line.strip() for line in copies if line.strip())
    if not netlists:
        print(f"FAIL power: no netlists named in {arguments.netlists}")
        return 1
    with open(arguments.limits, "rb") as limits:
        enabled_mw = tomllib.load(limits)["power"]["macro_mw"]
    runs = {name: Run(name, getattr(arguments, name)) for name in ("workload", "idle", "bypass")}
    print(f"power basis: {arguments.basis}")
    ok = True

    # every run must stand on the activity of its own bench window
    for run in runs.values():
        if run.problems:
            ok &= verdict(False, f"activity {run.name}", ", ".join(run.problems) + f" in {run.folder}")
            continue
        total = sum(run.pins.values())
        counts = ", ".join(f"{origin} {count}" for origin, count in sorted(run.pins.items()))
        ok &= verdict(run.coverage >= arguments.coverage, f"activity {run.name}",
                      f"{100 * run.coverage:.1f}% of {total} leaf pins from the trace, clocks or constants "
                      f"({counts}), at least {100 * arguments.coverage:.0f}%; {run.where(netlists)}")
    if any(run.problems for run in runs.values()):
        print("FAIL power: figures not computed")
        return 1
    full = runs["workload"]
    idle = runs["idle"]
    bypass = runs["bypass"]
    unknown = [master for run in runs.values() for master, on in run.enabled.values() if master not in enabled_mw]
    if unknown:
        print(f"FAIL power: no macro power for {', '.join(sorted(set(unknown)))} in {arguments.limits}")
        return 1

    full_macros_mw = full.macro_mw(enabled_mw, arguments.disabled_mw)
    full_mw = full.cells_mw + full_macros_mw
    print(f"power full load: standard cells {full.cells_mw:.2f} mW, macros {full_macros_mw:.2f} mW "
          f"({full.enabled_count()} of {len(full.enabled)} enabled), total {full_mw:.2f} mW; "
          f"{full.where(netlists)}")
    for run in runs.values():
        shares = ", ".join(f"{name} {run.partition_cells_mw(name):.2f}" for name in sorted(run.partitions))
        print(f"power {run.name} standard cells by partition, mW: {shares}")

    # idle: standard cells only
    ratio = idle.cells_mw / full.cells_mw
    ok &= verdict(ratio <= arguments.idle_limit, "idle",
                  f"standard cells {idle.cells_mw:.3f} mW, {100 * ratio:.2f}% of the full load's "
                  f"{full.cells_mw:.2f} mW, at most {100 * arguments.idle_limit:g}%; {idle.where(netlists)}")

    # bypass: standard cells and macros by the specification's figures
    bypass_macros_mw = bypass.macro_mw(enabled_mw, arguments.disabled_mw)
    bypass_mw = bypass.cells_mw + bypass_macros_mw
    ratio = bypass_mw / full_mw
    units = idle_units(arguments.bypass_case, arguments.bypass_pass)
    frame = frame_text(arguments.bypass_case, arguments.bypass_pass, arguments.bypass, arguments.bypass_window)
    if frame is None:
        ok &= verdict(False, "bypass", f"no FIGURE {arguments.bypass_window}_first_row and "
                      f"{arguments.bypass_window}_rows in {os.path.join(arguments.bypass, 'bench.log')}")
    else:
        ok &= verdict(ratio <= arguments.bypass_limit, "bypass",
                      f"total {bypass_mw:.2f} mW (standard cells {bypass.cells_mw:.2f}, macros "
                      f"{bypass_macros_mw:.2f} with {bypass.enabled_count()} of {len(bypass.enabled)} enabled), "
                      f"{100 * ratio:.1f}% of the full load's {full_mw:.2f} mW, at most "
                      f"{100 * arguments.bypass_limit:g}%; idle units {', '.join(units)}; {frame}; "
                      f"{bypass.where(netlists)}")

    # no macro of an idle unit enabled
    enabled = sorted(name for name, (master, on) in idle.enabled.items() if on)
    ok &= verdict(not enabled, "idle macros",
                  (f"{len(enabled)} enabled: {idle.describe(enabled)}" if enabled else
                   f"none of {len(idle.enabled)} macros enabled") + f"; {idle.where(netlists)}")
    watched = sorted(name for name in bypass.enabled if any(belongs(name, unit) for unit in units))
    enabled = [name for name in watched if bypass.enabled[name][1]]
    if not watched:
        ok &= verdict(False, "bypass macros", f"no macro found for {', '.join(units)}")
    else:
        ok &= verdict(not enabled, "bypass macros",
                      (f"{len(enabled)} of {len(watched)} enabled: {bypass.describe(enabled)}" if enabled else
                       f"none of the {len(watched)} macros of {', '.join(units)} enabled")
                      + f"; {bypass.where(netlists)}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
