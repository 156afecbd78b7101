#!/usr/bin/env python3
import argparse
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL) flat timing (\w+) (SS|TT|FF): setup ([+-]\d+\.\d+) ps(?: at (\d+) endpoints \(.*?\))?, "
                     r"hold ([+-]\d+\.\d+) ps(?: at (\d+) endpoints \(.*\))?$")
GROUP = re.compile(r"^  failing (setup|hold): (\d+) endpoints, place (.+), start (\S+), end pin (\S+)$")
ROW_FIGURE = re.compile(r"\b(setup|hold) ([+-]\d+\.\d+) ps at (\d+) endpoints at (SS|TT|FF)\b")
ROW_PATHS = re.compile(r"every one from port (\S+) to pin (\S+) of [^(]*\(place ([^)]+)\)")


def row_of(pending, key):
    with open(pending) as file:
        for line in file:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


def expected(row):
    # the row's figures by corner and kind, and the one group of paths that every miss belongs to
    figures = {(corner, kind): (slack, int(count)) for kind, slack, count, corner in ROW_FIGURE.findall(row)}
    paths = ROW_PATHS.search(row)
    if not figures or not paths:
        return None
    start, pin, place = paths.groups()
    return figures, (place, start, pin)


def compare(log, corner, figures, group):
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        return [f"no log: {error}"]
    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL) ", line)]
    if not verdicts:
        return [f"no result in {log}"]
    found = VERDICT.match(verdicts[-1])
    if not found:
        return [f"result not understood: {verdicts[-1]}"]
    if found.group(3) != corner:
        return [f"{log} is the run of {found.group(3)}, not {corner}"]
    measured = {"setup": (found.group(4), found.group(5)), "hold": (found.group(6), found.group(7))}
    groups = [GROUP.match(line) for line in lines if line.startswith("  failing ")]
    if not all(groups):
        return [f"failing group not understood in {log}"]

    problems = []
    for kind, (slack, count) in measured.items():
        row_figure = figures.get((corner, kind))
        if count is None:
            if row_figure:
                problems.append(f"{kind} {slack} ps, met, where the row gives {row_figure[0]} ps at {row_figure[1]} "
                                f"endpoints")
            continue
        if row_figure != (slack, int(count)):
            problems.append(f"{kind} {slack} ps at {count} endpoints, not on the row")
            continue
        kind_groups = [match.groups()[1:] for match in groups if match.group(1) == kind]
        counted = sum(int(number) for number, *_ in kind_groups)
        if counted != int(count):
            problems.append(f"{kind}: the failing groups hold {counted} endpoints of {count}")
        for number, place, start, pin in kind_groups:
            if (place, start, pin) != group:
                problems.append(f"{kind}: {number} endpoints from {start} to pin {pin} ({place}), not on the row")
    return problems


def main():
    parser = argparse.ArgumentParser(description="compare failing flat timing runs with a row of the pending list")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--log", action="append", default=[], metavar="CORNER=FILE")
    arguments = parser.parse_args()

    row = row_of(arguments.pending, arguments.key)
    if row is None:
        print(f"FAIL {arguments.key}: no row in {arguments.pending}")
        return 1
    parsed = expected(row)
    if parsed is None:
        print(f"FAIL {arguments.key}: row not understood, it needs 'hold -X ps at N endpoints at SS' for each failing "
              f"corner and 'every one from port P to pin Q of ... (place R)'")
        return 1
    figures, group = parsed
    if not arguments.log:
        print(f"FAIL {arguments.key}: no log given")
        return 1

    failed = False
    corners = set()
    for item in arguments.log:
        corner, _, log = item.partition("=")
        corners.add(corner)
        problems = compare(log, corner, figures, group)
        if problems:
            failed = True
            for problem in problems:
                print(f"FAIL {arguments.key} {corner}: {problem}")
        else:
            print(f"OPEN {arguments.key} {corner}: every failure as on the row")
    for corner in sorted({corner for corner, _ in figures} - corners):
        failed = True
        print(f"FAIL {arguments.key} {corner}: the row gives figures of this corner, but no log of it was given")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
