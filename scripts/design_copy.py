"""Design description of a copy of the sources: paths into the copy and the copy's clock periods."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--period", action="append", default=[], help="PORT=NS")
    parser.add_argument("--sdc", action="append", default=[], help="constraints of the copy's flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    root = args.root.rstrip("/") + "/"
    design["files"] = [root + name for name in design["files"]]
    design["bench"]["files"] = [root + name for name in design["bench"]["files"]]
    design["model"] = root + design["model"]
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for item in args.period:
        port, _, value = item.partition("=")
        if port not in clocks:
            sys.exit(f"design copy: no clock {port} in {args.design}")
        clocks[port]["period_ns"] = float(value)
        clocks[port]["target_ns"] = float(value)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
