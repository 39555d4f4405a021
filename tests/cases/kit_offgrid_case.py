"""Writes three small GDS files for the off-grid check: one whose only off-grid shape is a copy of the
kit's RM_IHPSG13_1P_BLDRV cell, one that adds an off-grid box in a cell of its own, and one that adds
an off-grid box inside the kit's cell.

usage: python kit_offgrid_case.py KIT_GDS OUT_DIR
"""
import os
import sys

import klayout.db as db

kit_gds, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
cases = (("kit_only.gds", None, False), ("own_offgrid.gds", db.Box(1002, 0, 1600, 600), False),
         ("kit_edited.gds", db.Box(1002, 0, 1600, 600), True))
for name, own_box, in_kit_cell in cases:
    layout = db.Layout()
    layout.read(kit_gds)
    kit_cell = layout.cell("RM_IHPSG13_1P_BLDRV")
    if kit_cell is None:
        raise SystemExit(f"no RM_IHPSG13_1P_BLDRV in {kit_gds}")
    top = layout.create_cell("case_top")
    top.insert(db.CellInstArray(kit_cell.cell_index(), db.Trans(db.Trans.M90, 20000, 0)))
    if own_box is not None and in_kit_cell:
        kit_cell.shapes(layout.layer(8, 2)).insert(own_box)
    elif own_box is not None:
        own = layout.create_cell("case_own")
        own.shapes(layout.layer(8, 2)).insert(own_box)
        top.insert(db.CellInstArray(own.cell_index(), db.Trans(0, 0)))
    # only the new top and what it places are written
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out, name), options)
