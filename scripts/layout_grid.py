# ============================================================================
# layout_grid.py
# Drawing grid of a merged GDS, kit SRAMs left out
# ============================================================================

# Run by KLayout with -rd gds, top, grid_nm and skip (a cell name prefix).
# Every shape of every cell must lie on the grid in the cell's own
# coordinates, and every placement must move by whole grid steps, so the
# flattened layout lies on the grid too. The cells of the kit's SRAM layouts,
# which the sign-off deck treats as black boxes at the partition and for the
# top's own banks, are left out and counted.

import sys

import pya

layout = pya.Layout()
layout.read(gds)
grid = int(round(float(grid_nm) * 1e-3 / layout.dbu))
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL layout-grid: no cell {top} in {gds}")
    sys.exit(1)


def on_grid(*values):
    return all(value % grid == 0 for value in values)


skipped = set()
for cell in layout.each_cell():
    if cell.name.startswith(skip):
        skipped.add(cell.cell_index())
        skipped.update(cell.called_cells())

checked_cells = 0
checked_shapes = 0
skipped_off_grid = 0
faults = []
for cell in layout.each_cell():
    inside_kit = cell.cell_index() in skipped
    if not inside_kit:
        checked_cells += 1
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            if shape.is_text():
                continue
            polygon = shape.polygon if (shape.is_polygon() or shape.is_box() or shape.is_path()) else None
            if polygon is None:
                continue
            good = all(on_grid(point.x, point.y) for point in polygon.each_point_hull())
            if inside_kit:
                skipped_off_grid += 0 if good else 1
                continue
            checked_shapes += 1
            if not good:
                info = layout.get_info(layer)
                faults.append(f"{cell.name} {info.layer}/{info.datatype} {polygon.bbox()}")
    if inside_kit:
        continue
    for instance in cell.each_inst():
        displacement = instance.trans.disp if not instance.is_complex() else instance.cplx_trans.disp
        exact = not instance.is_complex() or instance.cplx_trans.is_ortho() and instance.cplx_trans.mag == 1
        if not exact or not on_grid(int(displacement.x), int(displacement.y)):
            faults.append(f"{cell.name} places {instance.cell.name} at {displacement}")

summary = (f"{checked_shapes} shapes in {checked_cells} cells on the {grid_nm} nm grid; "
           f"{len(skipped)} cells of the kit's SRAMs left out, with {skipped_off_grid} shapes off the grid")
if faults:
    print(f"FAIL layout-grid: {len(faults)} shapes or placements off the grid, first {faults[:3]}; {summary}")
    sys.exit(1)
print(f"PASS layout-grid: {summary}")
