# ============================================================================
# edit_top.py
# Copy of a merged top with one small edit
# ============================================================================

# Run by KLayout with -rd gds, out and edit. The edit "metal" adds a Metal2
# wire to the top cell and moves one Via2 placement by 0.48 um, so only
# Metal2, Metal3 and Via2 change. The edit "cell" moves one inverter of the
# top by the same step, so its base layers change too.

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
step = int(round(0.48 / layout.dbu))


def first_placement(prefix):
    found = [instance for instance in top.each_inst() if instance.cell.name.startswith(prefix)]
    if not found:
        print(f"no placement of {prefix}* in {top.name}")
        sys.exit(1)
    return min(found, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))


if edit == "metal":
    metal2 = layout.layer(10, 0)
    box = top.bbox()
    top.shapes(metal2).insert(pya.Box(box.left + 10000, box.bottom + 10000,
                                      box.left + 10200, box.bottom + 20000))
    via = first_placement("VIA_Via2")
    via.transform(pya.Trans(pya.Vector(step, 0)))
elif edit == "cell":
    inverter = first_placement("sg13g2_inv_1")
    inverter.transform(pya.Trans(pya.Vector(step, 0)))
else:
    print(f"unknown edit {edit}")
    sys.exit(1)

layout.write(out)
