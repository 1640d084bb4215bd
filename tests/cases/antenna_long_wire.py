#!/usr/bin/env python3
# ----------------------------------------------------------------
# antenna_long_wire.py  Gates on long Metal2 wires, bad antenna case
# ----------------------------------------------------------------

import sys

import klayout.db as db

# ================================================================
# Layers of the kit (layers_def.drc)
# ================================================================
ACTIV       = (1, 0)
GATPOLY     = (5, 0)
CONT        = (6, 0)
METAL1      = (8, 0)
METAL2      = (10, 0)
VIA1        = (19, 0)
RECOG_DIODE = (99, 31)

TOP = 'antenna_long_wire'


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def gate_net(cell, layout, y, wire_length, diode):
    # nMOS, gate 1.0 wide and 0.5 long, poly pad above the channel
    box(cell, layout, ACTIV, 0.0, y, 1.5, y + 1.0)
    box(cell, layout, GATPOLY, 0.5, y - 0.3, 1.0, y + 1.4)
    box(cell, layout, GATPOLY, 0.4, y + 1.4, 1.1, y + 2.0)
    box(cell, layout, CONT, 0.67, y + 1.62, 0.83, y + 1.78)

    # Metal1 pad and Via1
    box(cell, layout, METAL1, 0.5, y + 1.5, 1.0, y + 1.9)
    box(cell, layout, VIA1, 0.655, y + 1.605, 0.845, y + 1.795)

    # Metal2 wire, 0.5 wide
    box(cell, layout, METAL2, 0.5, y + 1.5, 0.5 + wire_length, y + 2.0)

    if diode:
        # n+ diode of 0.8 x 0.8 in the substrate, joined on Metal1
        box(cell, layout, ACTIV, -3.0, y + 1.3, -2.2, y + 2.1)
        box(cell, layout, RECOG_DIODE, -3.1, y + 1.2, -2.1, y + 2.2)
        box(cell, layout, CONT, -2.68, y + 1.62, -2.52, y + 1.78)
        box(cell, layout, METAL1, -2.8, y + 1.5, 0.7, y + 1.9)


def main():
    arguments = sys.argv[1:]
    with_long_wire = '--without-long-wire' not in arguments
    paths = [argument for argument in arguments if argument != '--without-long-wire']
    if len(paths) != 1 or paths[0].startswith('-'):
        sys.exit('usage: antenna_long_wire.py OUT.gds [--without-long-wire]')

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)

    # Over a 0.5 um2 gate the pad adds 0.4 to the cumulative ratio and every
    # micron of wire adds 1.0, so the nets stand at 320.4, 320.4 and 210.4
    # at Metal2. The diode on Metal1 takes the second one off the report.
    if with_long_wire:
        gate_net(top, layout, 0.0,  320.0, diode=False)
    gate_net(top, layout, 10.0, 320.0, diode=True)
    gate_net(top, layout, 20.0, 210.0, diode=False)

    layout.write(paths[0])


if __name__ == '__main__':
    main()
