#!/usr/bin/python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)
MODULE = re.compile(r"^\s*module\s+\\?(\S+?)\s*[(;]", re.M)

# taps, fillers and decaps carry no logic
PHYSICAL = re.compile(r"TAPCELL|FILLER|DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    modules = MODULE.findall(text)
    level = modules[0] if modules else "no module"

    cells = 0
    slvt = 0
    for name, threshold in CELL.findall(text):
        if PHYSICAL.match(name):
            continue
        cells += 1
        slvt += threshold == "SL"

    share = slvt / cells if cells else 1.0
    verdict = "PASS" if cells and share <= arguments.limit else "FAIL"
    print(f"{verdict} vt {level}: {slvt} of {cells} cells SLVT, {100 * share:.1f}%, at most "
          f"{100 * arguments.limit:.0f}%, {arguments.netlist}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
