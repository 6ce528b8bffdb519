"""Writes a copy of a GDS with every instance of one cell removed from its
top cell, as the bad input of the strict antenna check's self-test.

    python3 drop_cells.py IN.gds OUT.gds TOP CELL"""

import sys

import klayout.db as db


def main(source, target, top, cell):
    layout = db.Layout()
    layout.read(source)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"drop_cells: no cell {top} in {source}")
        return 1
    index = layout.cell_by_name(cell) if layout.has_cell(cell) else None
    if index is None:
        print(f"drop_cells: no cell {cell} in {source}")
        return 1
    dropped = [inst for inst in top_cell.each_inst() if inst.cell_index == index]
    for inst in dropped:
        inst.delete()
    if not dropped:
        print(f"drop_cells: {top} holds no {cell}")
        return 1
    layout.write(target)
    print(f"drop_cells: {len(dropped)} instances of {cell} removed from {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5]))
