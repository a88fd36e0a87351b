#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# antenna_case.py : writes tests/cases/antenna_case.gds, the cases for the
#                   GDS antenna check (scripts/antenna_gds.py)
# ------------------------------------------------------------------------------
# Generated file: tests/cases/antenna_case.gds comes from this script
# ($PYTHON_EXE tests/cases/antenna_case.py). Three top cells, each one gate
# (0.13 x 1.0 um of GatPoly over Activ) whose poly is contacted up to a
# Metal4 strip of 0.2 x 300 um (a Metal4 ratio of about 460 against 200):
#   plain     no diffusion on the net: the check must fail
#   diode     an n+ diffusion of 0.6 x 0.6 um joined on Metal1: must pass
#   high      the same diffusion joined only through Metal5, so that it is
#             not on the net while Metal4 is etched: must fail, although
#             the kit's own deck counts the diode for every layer
# Layers (GDS layer, datatype) as the kit's layer table gives them.
import os
import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)
VIA1, METAL2, VIA2, METAL3 = (19, 0), (10, 0), (29, 0), (30, 0)
VIA3, METAL4, VIA4, METAL5 = (49, 0), (50, 0), (66, 0), (67, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """A contact and a via stack at (x, y), from Cont up to metal 'top' (1..5)."""
    metals = [METAL1, METAL2, METAL3, METAL4, METAL5]
    vias = [VIA1, VIA2, VIA3, VIA4]
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    for i in range(top):
        box(cell, layout, metals[i], x - 0.25, y - 0.25, x + 0.25, y + 0.25)
        if i + 1 < top:
            box(cell, layout, vias[i], x - 0.1, y - 0.1, x + 0.1, y + 0.1)


def gate_with_strip(cell, layout):
    # Transistor: Activ 2.0 x 1.0, GatPoly 0.13 wide across it
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.935, -0.3, 1.065, 1.3)
    # Poly landing pad above the transistor, contacted up to Metal4
    box(cell, layout, GATPOLY, 0.7, 1.3, 1.3, 1.9)
    stack(cell, layout, 1.0, 1.6, 4)
    # Long Metal4 strip from the pad
    box(cell, layout, METAL4, 0.9, 1.35, 301.0, 1.55)


def diode(cell, layout, x, y, top):
    # n+ diffusion (Activ without GatPoly or pSD), contacted up to metal 'top'
    box(cell, layout, ACTIV, x - 0.3, y - 0.3, x + 0.3, y + 0.3)
    stack(cell, layout, x, y, top)


def main():
    layout = db.Layout()
    layout.dbu = 0.001

    plain = layout.create_cell("plain")
    gate_with_strip(plain, layout)

    low = layout.create_cell("diode")
    gate_with_strip(low, layout)
    diode(low, layout, 1.0, 4.0, 1)
    box(low, layout, METAL1, 0.75, 1.35, 1.25, 4.25)

    high = layout.create_cell("high")
    gate_with_strip(high, layout)
    diode(high, layout, 20.0, 4.0, 5)
    # Metal5 from the diode's stack to a Via4 on the Metal4 strip
    box(high, layout, VIA4, 19.9, 1.35, 20.1, 1.55)
    box(high, layout, METAL5, 19.75, 1.2, 20.25, 4.25)

    out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_case.gds")
    layout.write(out)
    print(f"antenna_case: wrote {out}")


if __name__ == "__main__":
    main()
