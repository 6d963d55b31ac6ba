# ============================================================================
# compare_masks.py
# Layer-by-layer XOR of two merged GDS files
# ============================================================================

# Run by KLayout with -rd before, after, layers (the kit's layer properties),
# allowed (layer names, each with every purpose, or name.purpose) and
# unlisted (layer/datatype pairs that may be drawn though the kit's table
# does not name them).
#
# The comparison follows the hierarchy instead of flattening the top. Cells
# of the same name are compared by their own shapes, layer by layer, and by
# their instance lists. An instance without an exact match on the other side
# counts every shape that its cell draws, at any depth, as a difference on
# that shape's layer. Identical cells and instance lists give identical
# flattened masks, so a layer reported equal is equal. A layer reported as
# different may still be equal when flattened, if only the hierarchy changed.

import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

start = time.monotonic()
reasons = []


def finish():
    if reasons:
        print(f"FAIL metal-masks: {'; '.join(reasons)}")
        sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        reasons.append(f"no -rd {name} given")
    return value


before_file = setting("before")
after_file = setting("after")
layer_file = setting("layers")
allowed_text = setting("allowed")
unlisted_text = setting("unlisted", "")
finish()

# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------
kit_names = {}
try:
    for entry in ElementTree.parse(layer_file).getroot().iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0]
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            kit_names[(int(layer), int(datatype))] = name.replace(".", " ")
except (OSError, ElementTree.ParseError) as error:
    reasons.append(f"cannot read the layer table {layer_file}: {error}")
if not reasons and not kit_names:
    reasons.append(f"no layer/datatype pairs in {layer_file}")
finish()

kit_bases = {name.split()[0] for name in kit_names.values()}
allowed_bases = set()
allowed_names = set()
for word in allowed_text.split():
    if "." in word:
        allowed_names.add(word.replace(".", " "))
        known = word.replace(".", " ") in kit_names.values()
    else:
        allowed_bases.add(word)
        known = word in kit_bases
    if not known:
        reasons.append(f"allowed layer {word} is not in the kit's table")

unlisted = set()
for word in unlisted_text.split():
    layer, _, datatype = word.partition("/")
    if not (layer.isdigit() and datatype.isdigit()):
        reasons.append(f"cannot parse unlisted layer {word}")
        continue
    unlisted.add((int(layer), int(datatype)))
finish()


def is_allowed(key):
    name = kit_names.get(key)
    return name is not None and (name in allowed_names or name.split()[0] in allowed_bases)


def layer_label(key):
    return kit_names.get(key, "(not in the kit's table)")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
layouts = {}
for side, path in (("before", before_file), ("after", after_file)):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        reasons.append(f"cannot read {side} file {path}: {error}")
        continue
    layouts[side] = layout
finish()

before = layouts["before"]
after = layouts["after"]
read_seconds = time.monotonic() - start

if before.dbu != after.dbu:
    reasons.append(f"database units differ: {before.dbu} and {after.dbu} um")

top_names = {}
for side, layout in layouts.items():
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        reasons.append(f"{side} file has {len(tops)} top cells: {' '.join(tops[:5])}")
    top_names[side] = tops
if not reasons and top_names["before"] != top_names["after"]:
    reasons.append(f"top cells differ: {top_names['before'][0]} and {top_names['after'][0]}")

for side, layout in layouts.items():
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        reasons.append(f"{side} file places {len(ghosts)} cells that it does not define: {' '.join(ghosts[:5])}")
finish()


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


layer_indexes = {side: layer_map(layout) for side, layout in layouts.items()}
layer_keys = sorted(set(layer_indexes["before"]) | set(layer_indexes["after"]))


# ----------------------------------------------------------------------------
# Shapes drawn by a cell at any depth
# ----------------------------------------------------------------------------
drawn_memo = {"before": {}, "after": {}}


def drawn(side, cell_index):
    memo = drawn_memo[side]
    if cell_index in memo:
        return memo[cell_index]
    layout = layouts[side]
    cell = layout.cell(cell_index)
    counts = Counter()
    for key, index in layer_indexes[side].items():
        size = cell.shapes(index).size()
        if size:
            counts[key] += size
    placements = Counter()
    for instance in cell.each_inst():
        placements[instance.cell_index] += instance.size()
    for child, multiple in placements.items():
        for key, size in drawn(side, child).items():
            counts[key] += size * multiple
    memo[cell_index] = counts
    return counts


# ----------------------------------------------------------------------------
# Instance lists
# ----------------------------------------------------------------------------
def placement(layout, instance):
    if instance.is_complex():
        trans = instance.dcplx_trans
        where = (trans.angle, trans.mag, trans.is_mirror(), trans.disp.x, trans.disp.y)
    else:
        trans = instance.trans
        where = (trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    array = ()
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return (layout.cell(instance.cell_index).name, where, array)


def instance_list(side, cell):
    layout = layouts[side]
    return Counter(placement(layout, instance) for instance in cell.each_inst())


# ----------------------------------------------------------------------------
# Own shapes
# ----------------------------------------------------------------------------
def texts(shapes):
    found = Counter()
    for shape in shapes.each(pya.Shapes.STexts):
        text = shape.text
        found[(text.string, text.trans.rot, text.trans.is_mirror(), text.trans.disp.x, text.trans.disp.y)] += 1
    return found


def own_difference(cell_before, cell_after, key):
    shapes = []
    for side, cell in (("before", cell_before), ("after", cell_after)):
        index = layer_indexes[side].get(key)
        shapes.append(cell.shapes(index) if index is not None else pya.Shapes())
    if shapes[0].is_empty() and shapes[1].is_empty():
        return 0
    polygons = (pya.Region(shapes[0]) ^ pya.Region(shapes[1])).count()
    labels_before = texts(shapes[0])
    labels_after = texts(shapes[1])
    labels = sum(((labels_before - labels_after) + (labels_after - labels_before)).values())
    return polygons + labels


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
names_before = {cell.name for cell in before.each_cell()}
names_after = {cell.name for cell in after.each_cell()}
common = sorted(names_before & names_after)

own_counts = Counter()
placed_counts = Counter()
instances_compared = Counter()
matched = 0
unmatched = {"before": 0, "after": 0}

for name in common:
    cell_before = before.cell(name)
    cell_after = after.cell(name)

    for key in layer_keys:
        own_counts[key] += own_difference(cell_before, cell_after, key)

    lists = {"before": instance_list("before", cell_before), "after": instance_list("after", cell_after)}
    for side in lists:
        instances_compared[side] += sum(lists[side].values())
    matched += sum((lists["before"] & lists["after"]).values())
    for side, other in (("before", "after"), ("after", "before")):
        layout = layouts[side]
        for (child, _, array), count in (lists[side] - lists[other]).items():
            unmatched[side] += count
            elements = array[4] * array[5] if array else 1
            for key, size in drawn(side, layout.cell(child).cell_index()).items():
                placed_counts[key] += size * elements * count

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print(f"before   {before_file}")
print(f"after    {after_file}")
print(f"top      {top_names['before'][0]}")
print(f"cells    {len(common)} compared by name, {len(names_before - names_after)} only before, "
      f"{len(names_after - names_before)} only after (counted through their placements)")
print(f"instances {instances_compared['before']} before and {instances_compared['after']} after in those cells, "
      f"{matched} matched, {unmatched['before']} only before, {unmatched['after']} only after")
print()
print(f"{'layer':<8} {'name':<24} {'differing':>10} {'own':>10} {'placed':>10}  verdict")

unknown = []
outside = []
inside = []
for key in layer_keys:
    own = own_counts[key]
    placed = placed_counts[key]
    total = own + placed
    label = layer_label(key)
    if key not in kit_names:
        if key in unlisted:
            verdict = "unlisted, accepted"
        else:
            verdict = "unlisted"
            unknown.append(f"{key[0]}/{key[1]}")
    else:
        verdict = "equal"
    if total:
        if is_allowed(key):
            verdict = "differs, allowed"
            inside.append(label)
        else:
            verdict = "differs, not allowed"
            outside.append(label if key in kit_names else f"{key[0]}/{key[1]}")
    print(f"{key[0]:>3}/{key[1]:<4} {label:<24} {total:>10} {own:>10} {placed:>10}  {verdict}")

print()
print(f"time     {read_seconds:.1f} s to read, {time.monotonic() - start:.1f} s in all")

if unknown:
    reasons.append(f"layers not in the kit's table ({len(unknown)}): {', '.join(unknown)}")
if outside:
    reasons.append(f"layers outside {allowed_text} differ ({len(outside)}): {', '.join(outside)}")
finish()

changed = f"{len(inside)} differ, all within {allowed_text}" if inside else "none differs"
print(f"PASS metal-masks: {len(layer_keys)} layers compared, {changed}")
