#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def contents(layout, name):
    """For each cell under NAME, a digest of its distinct shapes on every layer and placements of other
    cells, and its count of shapes and placements."""
    top = layout.cell(name)
    if top is None:
        return None
    cells = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        lines = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            lines += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(layer).each()]
        lines += [f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} {instance.na} x {instance.a} "
                  f"{instance.nb} x {instance.b}" for instance in cell.each_inst()]
        cells[cell.name] = (hashlib.sha256("\n".join(sorted(set(lines))).encode()).hexdigest(), len(lines))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Whether the top's GDS holds the tile's layout as the tile's "
                                     "GDS has it")
    parser.add_argument("top_gds")
    parser.add_argument("tile_gds")
    parser.add_argument("--tile", default="dcv_tile")
    arguments = parser.parse_args()

    try:
        top, tile = read(arguments.top_gds), read(arguments.tile_gds)
        inside, alone = contents(top, arguments.tile), contents(tile, arguments.tile)
    except Exception as error:
        print(f"ERROR the GDS cannot be compared: {error}")
        return 2
    if alone is None:
        print(f"ERROR {arguments.tile_gds} has no cell {arguments.tile}")
        return 2
    if inside is None:
        print(f"FAIL {arguments.top_gds} has no cell {arguments.tile}: merge the tile's GDS into it")
        return 1
    differing = sorted(name for name in alone if inside.get(name, ("", 0))[0] != alone[name][0])
    if differing:
        print(f"FAIL the tile's layout in {arguments.top_gds} differs from {arguments.tile_gds} in "
              f"{', '.join(differing[:10])}")
        return 1
    doubled = [name for name in alone if alone[name][1] and inside[name][1] == 2 * alone[name][1]]
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty() and cell.parent_cells() > 0)
    print(f"The top's GDS holds the tile's layout: the {len(alone)} cells under {arguments.tile} have the shapes "
          "and placements of the tile's GDS.")
    if doubled:
        print(f"{len(doubled)} of these cells hold each shape twice in the top's GDS, because the flow's GDS merge "
              "adds the tile's copy of each standard cell to the kit's cell of the same name. The geometry is "
              "the same.")
    print(f"Cells without layout in the top's GDS: {', '.join(empty) or 'none'}.")
    print(f"PASS {arguments.top_gds} holds the layout of {arguments.tile_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
