#!/usr/bin/env python3
# ==========================================================================
# window_case.py : a two-window GDS with one real and one cut marker
# ==========================================================================
"""Writes a 20 x 10 um layout for a run of drc_windows.py in two columns
with a 2 um halo. A V7 cut at x = 10 um whose M7 ends 4 nm past it breaks
V7.M7.EN.1 on the column boundary, so it must be counted exactly once. An
M2 block across x = 12 um is legal, but the left column's clip leaves a
10 nm sliver of it in that column's halo, whose width and area markers must
be dropped. The short M8 strap over the cut adds M8 markers of its own in
the right column."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("window_case")

m2 = layout.layer(20, 0)
m7 = layout.layer(70, 0)
v7 = layout.layer(75, 0)
m8 = layout.layer(80, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


# Outline corners
box(m2, 0.0, 0.0, 0.5, 0.072)
box(m2, 19.5, 9.928, 20.0, 10.0)

# V7 with 4 nm of M7 past its top edge, on the column boundary
box(m7, 9.984, 3.0, 10.016, 4.036)
box(v7, 9.984, 4.0, 10.016, 4.032)
box(m8, 9.0, 4.0, 11.0, 4.032)

# Legal M2 block across the left column's halo edge
box(m2, 11.99, 6.0, 12.05, 6.072)

layout.write(sys.argv[1])
