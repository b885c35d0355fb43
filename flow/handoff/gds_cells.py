"""Top cell and merged blocks of a GDS"""

import sys

import klayout.db as db


def main():
    path, top, blocks = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        print(f"handoff gds: FAIL, {path} has the top cells {names}, not {top}")
        sys.exit(1)
    cell = layout.top_cell()
    box = cell.dbbox()
    print(f"handoff gds: {path} holds {top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

    # Count each block's placements and make sure its layout was merged, not left as an empty cell
    for block in blocks:
        found = layout.cell(block)
        placed = 0 if found is None else sum(1 for instance in cell.each_inst() if instance.cell_index == found.cell_index())
        if found is None or placed == 0 or found.bbox().empty() or found.child_cells() == 0:
            print(f"handoff gds: FAIL, {block} is not merged into {top}")
            sys.exit(1)
        print(f"handoff gds: {block} placed {placed} times, {found.child_cells()} cells below it")


if __name__ == "__main__":
    main()
