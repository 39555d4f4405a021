"""Off-grid shapes of a GDS, by the cell that holds them.

The drc check of signoff treats the kit's SRAMs as black boxes at the level that places them, but reads
them inside a hardened partition's GDS, where the kit's own RM_IHPSG13_1P_BLDRV cell has a metal1_pin
shape 1 nm off the 5 nm grid. This check stands in for that one rule: it passes when every off-grid shape
on the given layers is one that the kit's SRAM GDS files give a cell of the same name on that layer, and
fails on any other.

usage: python kit_offgrid.py GDS KIT_GDS_DIR LAYER/DATATYPE...
"""
import glob
import os
import sys

import klayout.db as db

GRID_NM = 5


def off_grid(shape):
    """True when a vertex of the shape is off the grid (texts have no area and are left out)."""
    if shape.is_text():
        return False
    polygon = shape.polygon
    if polygon is None:
        raise SystemExit(f"FAIL: unreadable shape {shape}")
    return any(point.x % GRID_NM or point.y % GRID_NM for point in polygon.each_point_hull())


def off_grid_polygons(cell, layer):
    return {str(shape.polygon) for shape in cell.shapes(layer).each() if off_grid(shape)}


def main(argv):
    if len(argv) < 4:
        raise SystemExit(__doc__)
    gds, kit_dir, layers = argv[1], argv[2], argv[3:]
    if not os.path.isfile(gds):
        raise SystemExit(f"FAIL: {gds} is missing")
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "*.gds")))
    if not kit_files:
        raise SystemExit(f"FAIL: no kit GDS in {kit_dir}")
    layout = db.Layout()
    layout.read(gds)
    if layout.dbu != 0.001:
        raise SystemExit(f"FAIL: database unit {layout.dbu} um, expected 0.001")
    kit_layouts = []
    for name in kit_files:
        kit_layout = db.Layout()
        kit_layout.read(name)
        kit_layouts.append(kit_layout)
    failures = 0
    for spec in layers:
        number, datatype = (int(value) for value in spec.split("/"))
        layer = layout.find_layer(number, datatype)
        if layer is None:
            raise SystemExit(f"FAIL: layer {spec} is not in {gds}")
        # the off-grid shapes that the kit's files give each cell name on this layer
        kit = {}
        for kit_layout in kit_layouts:
            kit_layer = kit_layout.find_layer(number, datatype)
            if kit_layer is None:
                continue
            for kit_cell in kit_layout.each_cell():
                kit.setdefault(kit_cell.name, set()).update(off_grid_polygons(kit_cell, kit_layer))
        for cell in layout.each_cell():
            found = off_grid_polygons(cell, layer)
            if not found:
                continue
            count = sum(1 for shape in cell.shapes(layer).each() if off_grid(shape))
            instances = sum(1 for _ in cell.each_parent_inst())
            own = found - kit.get(cell.name, set())
            verdict = f"FAIL, {len(own)} not in the kit's cell of that name" if own else "the kit's own"
            failures += 1 if own else 0
            print(f"layer {spec}: {count} off-grid shapes ({len(found)} distinct) in cell {cell.name} "
                  f"(placed by {instances} parent instances): {verdict}")
    if failures:
        print(f"FAIL: {failures} cells outside the kit's SRAMs hold off-grid shapes")
        return 1
    print("PASS: every off-grid shape on these layers is the kit's own")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
