# ==============================================================
# antenna_case.py  Small layouts for the strict antenna check
# ==============================================================

# An inverter whose input carries a 100 um2 Metal2 plate, about 410
# times its gate area. With --diode an antenna diode sits on the plate
# too. The cells come from the kit's GDS at run time.

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--diode", action="store_true")
args = parser.parse_args()

cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(cells)
top = layout.create_cell("antenna_case")

metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)

# Inverter input pin A (Metal1) at 0.31-0.625 x 1.52-1.85 um
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
top.shapes(via1).insert(db.DBox(0.40, 1.59, 0.59, 1.78))

# Diode pin A (Metal1) at 0.405-1.05 x 0.57-1.16 um, cell moved by 3 um
if args.diode:
    diode = layout.cell("sg13g2_antennanp")
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(3.0, 0.0)))
    top.shapes(via1).insert(db.DBox(3.50, 0.75, 3.69, 0.94))

top.shapes(metal2).insert(db.DBox(0.2, 0.5, 10.2, 10.5))

for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)
layout.write(args.out)
