# ============================================================================
# off_grid.py
# Small GDS with one shape off the drawing grid
# ============================================================================

# Run by KLayout with -rd out. The top cell holds one Metal1 pin shape 2 nm
# off the 5 nm grid, and a cell named like a kit SRAM holds another, which
# the check leaves out.

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("hydrangea_acq")
sram = layout.create_cell("RM_IHPSG13_1P_example")
pin = layout.layer(8, 2)
top.shapes(pin).insert(pya.Box(0, 0, 1002, 1000))
sram.shapes(pin).insert(pya.Box(0, 0, 1003, 1000))
top.insert(pya.CellInstArray(sram.cell_index(), pya.Trans(pya.Point(5000, 0))))
layout.write(out)
