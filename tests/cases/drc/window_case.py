#!/usr/bin/env python3
# ==========================================================================
# window_case.py : a two-window GDS with real and cut markers
# ==========================================================================
"""Writes a 20 x 10 um layout for a run of drc_windows.py in two columns
with a 2 um halo. A V7 cut at x = 10 um whose M7 ends 4 nm past it breaks
V7.M7.EN.1 on the column boundary in the top cell, so it must be counted
once among the window cores. The same fault inside a cell placed twice, once
in the left core and once across the boundary, must be counted once among
the cells. An M2 block cell across x = 12 um is legal, but the left column's
clip leaves a 10 nm sliver of it in that column's halo, whose width and area
markers must be dropped. The short M8 straps add M8 markers of their own."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("window_case")
via_cell = layout.create_cell("via_fault")
block_cell = layout.create_cell("m2_block")

m2 = layout.layer(20, 0)
m7 = layout.layer(70, 0)
v7 = layout.layer(75, 0)
m8 = layout.layer(80, 0)


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def place(cell, x, y):
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


# Outline corners
box(top, m2, 0.0, 0.0, 0.5, 0.072)
box(top, m2, 19.5, 9.928, 20.0, 10.0)

# V7 with 4 nm of M7 past its top edge, on the column boundary
box(top, m7, 9.984, 3.0, 10.016, 4.036)
box(top, v7, 9.984, 4.0, 10.016, 4.032)
box(top, m8, 9.0, 4.0, 11.0, 4.032)

# The same fault as a cell, in the left core and across the boundary
box(via_cell, m7, 0.0, -1.0, 0.032, 0.036)
box(via_cell, v7, 0.0, 0.0, 0.032, 0.032)
box(via_cell, m8, -1.0, 0.0, 1.0, 0.032)
place(via_cell, 5.0, 7.0)
place(via_cell, 9.984, 2.0)

# Legal M2 block across the left column's halo edge
box(block_cell, m2, 0.0, 0.0, 0.06, 0.072)
place(block_cell, 11.99, 6.0)

layout.write(sys.argv[1])
