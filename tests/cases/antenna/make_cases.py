"""Layouts for the strict antenna check (scripts/antenna_strict.sh), written by this script.

Each layout holds one n-channel gate of 0.2 um2 whose poly joins, through Cont, Metal1 and Via1, a Metal2 plate of
100 um2: a cumulative ratio near 500 at Metal2, against the technology LEF's 200.

  bare.gds        no diode: the check must fail
  high_join.gds   a diode of 1 um2 that joins the net only through Via2 and Metal3, so that the Metal2 plate has no
                  diode while Metal2 is etched: the check must fail, though the diode is on the net
  low_join.gds    the same diode joined by the Metal2 plate itself: the check must pass
  allowance.gds   no diode and a Metal2 plate of 40 um2, a ratio near 202: over the limit and within the allowance of
                  220, so the check must pass and list the gate

Run: $PYTHON_EXE tests/cases/antenna/make_cases.py OUT_DIR
"""

import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def gate_and_plate(cell, layout, plate_height=5.0):
    # Transistor: active 1 um high, poly 0.2 um wide across it, so the gate is 0.2 um2
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, "GatPoly", 0.4, -0.2, 0.6, 2.6)
    box(cell, layout, "GatPoly", 0.2, 2.4, 0.8, 3.0)
    box(cell, layout, "Cont", 0.42, 2.62, 0.58, 2.78)
    box(cell, layout, "Metal1", 0.2, 2.4, 0.8, 3.0)
    box(cell, layout, "Via1", 0.405, 2.605, 0.595, 2.795)
    # Metal2 plate of 20 um by plate_height
    box(cell, layout, "Metal2", 0.0, 2.4, 20.0, 2.4 + plate_height)


def diode(cell, layout):
    # n+ active of 1 um2 outside any gate, with its contact and Metal1 pad
    box(cell, layout, "Activ", 30.0, 0.0, 31.0, 1.0)
    box(cell, layout, "Cont", 30.42, 0.42, 30.58, 0.58)
    box(cell, layout, "Metal1", 30.2, 0.2, 30.8, 0.8)
    box(cell, layout, "Via1", 30.405, 0.405, 30.595, 0.595)


def write(path, build, plate_height=5.0):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("top")
    gate_and_plate(cell, layout, plate_height)
    build(cell, layout)
    layout.write(path)


def bare(cell, layout):
    pass


def high_join(cell, layout):
    diode(cell, layout)
    # Diode to Metal3 through a Metal2 pad of its own, and Metal3 down onto the plate
    box(cell, layout, "Metal2", 30.2, 0.2, 30.8, 0.8)
    box(cell, layout, "Via2", 30.405, 0.405, 30.595, 0.595)
    box(cell, layout, "Metal3", 19.0, 0.2, 30.8, 0.8)
    box(cell, layout, "Metal3", 19.0, 0.2, 19.6, 3.0)
    box(cell, layout, "Via2", 19.205, 2.605, 19.395, 2.795)


def low_join(cell, layout):
    diode(cell, layout)
    # The plate runs on to cover the diode's via
    box(cell, layout, "Metal2", 19.0, 0.2, 30.8, 3.0)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, build in (("bare", bare), ("high_join", high_join), ("low_join", low_join)):
        write(os.path.join(out, name + ".gds"), build)
    write(os.path.join(out, "allowance.gds"), bare, plate_height=2.0)


if __name__ == "__main__":
    main()
