import os
import sys

import klayout.db as db


def main():
    layout = db.Layout()
    layout.read(os.environ["GDS_IN"])
    top = layout.top_cell()

    # each hardened block comes in as its own stream, under its own name; the kit's cells and the vias that
    # both streams hold are taken once, from the top's, which has them from the same kit and technology
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in os.environ["BLOCK_GDS"].split():
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        if not layout.has_cell(name):
            sys.exit(f"merge: {name} of {path} is not placed in {top.name}")
        placeholder = layout.cell(name)
        if not placeholder.is_empty():
            sys.exit(f"merge: {name} is not empty in {os.environ['GDS_IN']}")
        placeholder.name = f"{name}__placed"
        layout.read(path, options)
        drawn = layout.cell(name)
        placed = 0
        for instance in top.each_inst():
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = drawn.cell_index()
                placed += 1
        layout.delete_cell(placeholder.cell_index())
        print(f"merge: {path} as {placed} instances of {name}")

    if len(layout.top_cells()) != 1:
        sys.exit(f"merge: top cells {', '.join(cell.name for cell in layout.top_cells())}")
    layout.write(os.environ["GDS_OUT"])
    print(f"merge: {os.environ['GDS_OUT']}, {sum(1 for _ in top.each_inst())} instances in {top.name}")


if __name__ == "__main__":
    main()
