#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_block_gds.py : block GDS holds partitions and macros
# -----------------------------------------------------------------------------
"""Check that the block GDS holds the partition layout and all 26 macros.

    check_block_gds.py BLOCK.gds PARTITION.gds

The top cell must be ilex_l1d with four instances of ilex_bank_pair, whose
cell carries the same shapes as the partition's own GDS. The memories are
counted through the hierarchy. Only the kit's memories, which have no
layout, may be empty cells. Ends with GDS PASS or GDS FAIL.
"""

import sys

import klayout.db as db

MACROS = {"fakeram_256x64": 16, "fakeram7_64x28": 8, "fakeregfile_128x64": 2}
PARTITIONS = 4


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def instance_counts(layout, cell, counts, factor=1):
    """Placements of every cell below CELL, through the hierarchy."""
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        number = factor * instance.size()
        counts[child.name] = counts.get(child.name, 0) + number
        instance_counts(layout, child, counts, number)
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    block = db.Layout()
    block.read(sys.argv[1])
    partition = db.Layout()
    partition.read(sys.argv[2])
    faults = []

    tops = [cell.name for cell in block.top_cells()]
    if tops != ["ilex_l1d"]:
        faults.append(f"top cells {tops}, expected ilex_l1d alone")
    top = block.cell("ilex_l1d")
    counts = instance_counts(block, top, {}) if top else {}

    if counts.get("ilex_bank_pair", 0) != PARTITIONS:
        faults.append(f"{counts.get('ilex_bank_pair', 0)} partition instances, expected {PARTITIONS}")
    merged = block.cell("ilex_bank_pair")
    own = partition.cell("ilex_bank_pair")
    if merged is None or own is None:
        faults.append("no ilex_bank_pair cell in the block or the partition GDS")
    elif shape_count(block, merged) != shape_count(partition, own):
        faults.append(f"ilex_bank_pair holds {shape_count(block, merged)} shapes, "
                      f"its own GDS {shape_count(partition, own)}")

    for name, expected in MACROS.items():
        if counts.get(name, 0) != expected:
            faults.append(f"{counts.get(name, 0)} instances of {name}, expected {expected}")

    empty = [cell.name for cell in block.each_cell()
             if shape_count(block, cell) == 0 and cell.child_cells() == 0]
    for name in sorted(set(empty) - set(MACROS)):
        faults.append(f"empty cell {name}")

    for fault in faults:
        print(f"GDS FAIL {fault}")
    if faults:
        return 1
    total = sum(MACROS.values())
    print(f"GDS PASS: ilex_l1d with {PARTITIONS} partitions of {shape_count(block, merged)} shapes "
          f"and {total} macros ({', '.join(sorted(set(empty)))} without layout)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
