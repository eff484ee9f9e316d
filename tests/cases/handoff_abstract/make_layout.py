#!/usr/bin/env python3
"""Writes the small layout of the abstract check's test: a 20 x 10 um block with a child cell."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("vrf_top")
child = layout.create_cell("child")


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def add(cell, number, box, datatype=0):
    cell.shapes(layer(number, datatype)).insert(kdb.DBox(*box))


# Cell shapes on M1, placed twice
add(child, 19, (0.2, 0.2, 1.0, 0.3))
add(child, 19, (0.2, 0.8, 1.0, 0.9))
for x in (2.0, 6.0):
    top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(x, 1.0)))

# Routing on M2 to M7, one wire out east on M3
add(top, 20, (1.0, 4.0, 9.0, 4.1))
add(top, 30, (12.0, 5.0, 14.0, 5.1))
add(top, 40, (3.0, 1.0, 3.1, 8.0))
add(top, 50, (5.0, 2.0, 5.1, 9.0))
add(top, 60, (1.0, 7.0, 18.0, 7.2))
add(top, 70, (8.0, 1.0, 8.3, 9.0))

# Signal pins, drawn and on the pin purpose
pins = {
    "clk": (40, (0.0, 4.988, 0.4, 5.012)),
    "data_in[0]": (50, (6.988, 0.0, 7.012, 0.4)),
    "data_in[1]": (50, (12.988, 0.0, 13.012, 0.4)),
    "data_out": (50, (9.988, 9.6, 10.012, 10.0)),
}
for name, (number, box) in pins.items():
    add(top, number, box)
    add(top, number, box, 251)

# Supply straps: M8 across, M9 up
add(top, 80, (0.5, 2.0, 19.5, 3.0))
add(top, 80, (0.5, 6.0, 19.5, 7.0))
add(top, 90, (4.0, 0.5, 5.0, 9.5))
add(top, 90, (14.0, 0.5, 15.0, 9.5))

layout.write(sys.argv[1])
