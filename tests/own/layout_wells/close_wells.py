# ============================================================================
# close_wells.py
# Small GDS with two unconnected NWells 1 um apart
# ============================================================================

# Run by KLayout with -rd out. Neither well has a tap, so the deck takes
# them as different nets, which need 1.8 um of PWell between them.

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("hydrangea_acq")
nwell = layout.layer(31, 0)
top.shapes(nwell).insert(pya.Box(0, 0, 5000, 5000))
top.shapes(nwell).insert(pya.Box(6000, 0, 11000, 5000))
layout.write(out)
