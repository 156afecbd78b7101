import os
import sys

import klayout.db as db


def main():
    def_file = os.environ["DEF"]
    gds_out = os.environ["GDS_OUT"]
    lefs = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] + os.environ["LEFS"].split()]
    cell_files = os.environ["CELL_GDS"].split()
    empty = set(os.environ.get("EMPTY_CELLS", "").split())

    # the kit's layer map and reader settings, with the LEF files named in full, since the technology
    # names them relative to the DEF's folder, and a LEF that is not found drops the vias with a warning alone
    technology = db.Technology()
    technology.load(os.environ["LAYER_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # every cell takes its drawn layout from the kit and stays an instance, macros without one stay empty,
    # and the vias that the reader made from the LEF and DEF are kept as they are
    library = db.Layout()
    for path in cell_files:
        library.read(path)
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if library.has_cell(cell.name):
            cell.clear()
            cell.copy_tree(library.cell(cell.name))
        elif cell.name in empty:
            cell.clear()
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream: no layout for {', '.join(sorted(missing))}")

    layout.write(gds_out)
    print(f"stream: {gds_out}, {sum(1 for _ in top.each_inst())} instances in {top.name}")


if __name__ == "__main__":
    main()
