#!/usr/bin/python3
import argparse
import re
import sys

import klayout.db as db

# the first record of a GDSII stream: HEADER, four bytes long
GDS_HEADER = b"\x00\x06\x00\x02"


def die_area(def_path):
    units = None
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"FAIL handoff stream: no die area in {def_path}")


# layer names of the kit's layer map, by GDS layer and datatype
def layer_names(technology_path):
    with open(technology_path) as technology:
        text = technology.read()
    return {(int(layer), int(datatype)): name
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", help="name of the release of the level, if not its top cell's")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer-tech", required=True)
    parser.add_argument("--metals", type=int, required=True)
    parser.add_argument("gds")
    arguments = parser.parse_args()
    name = f"handoff stream {arguments.label or arguments.top}"
    faults = []

    with open(arguments.gds, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            print(f"FAIL {name}: {arguments.gds} is no GDSII stream")
            return 1
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL {name}: {arguments.gds} not read, {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells: {' '.join(tops)}")
    if tops != [arguments.top]:
        faults.append(f"top cells {' '.join(tops) or 'none'}, not {arguments.top} alone")
    top = layout.cell(arguments.top) or (layout.top_cells()[0] if tops else None)
    if top is None:
        print(f"FAIL {name}: no cell in {arguments.gds}")
        return 1

    # layers that hold shapes under the top cell
    names = layer_names(arguments.layer_tech)
    present = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            present.add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    print(f"layers: {' '.join(sorted(present))}")
    metals = [f"M{level}" for level in range(1, arguments.metals + 1)]
    vias = [f"V{level}" for level in range(1, arguments.metals)]
    missing = [layer for layer in metals + vias if layer not in present]
    if missing:
        faults.append(f"no shapes on {' '.join(missing)}")
    above = [layer for layer in present
             if re.fullmatch(r"[MV](\d+)", layer) and int(layer[1:]) > arguments.metals - (layer[0] == "V")]
    if above:
        faults.append(f"shapes above M{arguments.metals} on {' '.join(sorted(above))}")

    # the stream's extent is the die's
    box = top.dbbox()
    extent = [box.left, box.bottom, box.right, box.top]
    die = die_area(arguments.def_path)
    if any(abs(have - want) > layout.dbu / 2 for have, want in zip(extent, die)):
        faults.append(f"extent ({' '.join(f'{value:.3f}' for value in extent)}) against the die "
                      f"({' '.join(f'{value:.3f}' for value in die)})")

    if faults:
        print(f"FAIL {name}: {'; '.join(faults)}")
        return 1
    print(f"PASS {name}: top cell {arguments.top}, {len(present)} layers, M1 to M{arguments.metals}, "
          f"{box.width():.3f} x {box.height():.3f} um as the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
