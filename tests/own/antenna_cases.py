"""Small layouts on which the strict antenna check must fail or pass (make check-antenna-cases).

Each is one sg13g2_inv_1 whose input climbs through Via1, Metal2 and Via2 to a Metal3 plate:
  plate        a 60 um square plate, about 15,000 times the gate area, with nothing else on the
               net: the check must fail;
  plate_diode  the same plate with an sg13g2_antennanp joined to the input on Metal2, below the
               plate: the check must pass, since the diode protects the gate from Metal2 up;
  small        a 5 um square plate, about 100 times the gate area: the check must pass.
The cells are read from the kit's GDS at run time; the layouts are written to the given folder.

usage: klayout -b -r tests/own/antenna_cases.py -rd stdcell=STDCELL_GDS -rd out=OUT_DIR
"""
import os

import pya as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
TOP = "antenna_case"


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


def write_case(stdcell_gds, path, plate, diode):
    layout = db.Layout()
    layout.read(stdcell_gds)
    top = layout.create_cell(TOP)
    layer = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3)}
    inv = layout.cell("sg13g2_inv_1")
    top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(0, 0)))
    # inverter input A: Metal1 0.31..0.625 x 1.52..1.85; a via stack at (0.47, 1.685)
    x, y = 0.47, 1.685
    top.shapes(layer[VIA1]).insert(box(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
    top.shapes(layer[METAL2]).insert(box(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
    top.shapes(layer[METAL2]).insert(box(x - 0.15, y - 0.15, x + 0.15, 8.0))
    top.shapes(layer[VIA2]).insert(box(x - 0.095, 7.7, x + 0.095, 7.89))
    top.shapes(layer[METAL3]).insert(box(x - 0.5, 7.5, x - 0.5 + plate, 7.5 + plate))
    if diode:
        # the diode abuts the inverter on the left; its pin A includes Metal1 0.38..0.63 x 1.13..2.68
        cell = layout.cell("sg13g2_antennanp")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(-1.44, 0)))
        dx = -1.44 + 0.505
        top.shapes(layer[VIA1]).insert(box(dx - 0.095, y - 0.095, dx + 0.095, y + 0.095))
        top.shapes(layer[METAL2]).insert(box(dx - 0.15, y - 0.15, x + 0.15, y + 0.15))
    # only the top cell and the cells under it are written
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(path, options)


def main(stdcell_gds, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    write_case(stdcell_gds, os.path.join(out_dir, "plate.gds"), 60.0, False)
    write_case(stdcell_gds, os.path.join(out_dir, "plate_diode.gds"), 60.0, True)
    write_case(stdcell_gds, os.path.join(out_dir, "small.gds"), 5.0, False)


# klayout -rd sets the arguments as globals
main(globals()["stdcell"], globals()["out"])
