#!/usr/bin/env python3
# ============================================================================
# current_density.py
# Supply grid currents against the kit's DC limits
# ============================================================================

"""Sets the current of every wire piece and via of each supply net, as the
grid analysis wrote it, against the average DC limit of its layer in the
technology LEF: per micron of width on a metal, per cut on a via layer.
The kit's process specification gives the via figures per via, so the
LEF's cut values are read as milliamperes per cut.

The analysis gives a wire piece's current as the mean over its length.
Where cells or macro pins tap the piece, the current at its ends can be
several times that mean, so such a piece is judged by the larger of its
end currents, taken as the lesser of two bounds: one rebuilt from the mean
and the taps' currents for either direction of flow (basis "taps"), and
one from the currents that meet the piece at each end (basis "ends").
An untapped piece is judged by its mean (basis "mean"), and a via piece
by its current over the cuts nearest to its nodes (basis "cuts")."""

import argparse
import bisect
import collections
import csv
import math
import re
import sys

EM_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
MANIFEST_COLUMNS = ["net", "type", "voltage_v", "supply_v", "sources", "units_per_um", "power_w", "resistors"]
RECT_BUCKET_UM = 20.0
NODE_BUCKET_UM = 5.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_lef(path, scale):
    """Layers in order, each with its type and DC limit in mA: a value or
    a table of (width, value) rows for a metal, a value for a via layer."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    layers = collections.OrderedDict()
    number = 0
    while number < len(lines):
        match = re.match(r"^LAYER\s+(\S+)\s*$", lines[number])
        number += 1
        if not match:
            continue
        name = match.group(1)
        body = []
        while number < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[number]):
            body.append((number + 1, lines[number].split("#")[0]))
            number += 1
        if number == len(lines):
            raise CheckError(f"layer {name} of {path} has no END")
        layers[name] = read_layer(path, name, body, scale)
    if not layers:
        raise CheckError(f"{path} defines no layer")
    return layers


def read_layer(path, name, body, scale):
    statements = []
    words, first = [], None
    for number, line in body:
        for token in line.replace(";", " ; ").split():
            if token == ";":
                statements.append((first, words))
                words, first = [], None
            else:
                first = number if first is None else first
                words.append(token)
    layer = {"type": None, "limit": None, "table": None}
    index = 0
    while index < len(statements):
        number, words = statements[index]
        index += 1
        where = f"line {number} of {path}"
        if words[0] == "TYPE":
            layer["type"] = words[1] if len(words) == 2 else None
        if words[0] != "DCCURRENTDENSITY":
            continue
        if len(words) < 3 or words[1] != "AVERAGE":
            raise CheckError(f"cannot parse the DC limit of {name} at {where}")
        if len(words) == 3:
            layer["limit"] = number_of(words[2], where) * scale
            continue
        if words[2] == "CUTAREA":
            raise CheckError(f"{name} gives its DC limit by cut area at {where}, which the check does not read")
        if words[2] != "WIDTH" or index == len(statements):
            raise CheckError(f"cannot parse the DC limit of {name} at {where}")
        widths = [number_of(word, where) for word in words[3:]]
        number, entries = statements[index]
        index += 1
        if not widths or entries[0] != "TABLEENTRIES" or len(entries) != len(widths) + 1 or widths != sorted(widths):
            raise CheckError(f"cannot parse the DC width table of {name} at {where}")
        values = [number_of(word, f"line {number} of {path}") * scale for word in entries[1:]]
        layer["table"] = list(zip(widths, values))
    if layer["type"] is None:
        raise CheckError(f"layer {name} of {path} has no TYPE")
    if layer["type"] == "CUT" and layer["table"]:
        raise CheckError(f"cut layer {name} of {path} gives its DC limit by width")
    return layer


def number_of(word, where):
    try:
        value = float(word)
    except ValueError:
        raise CheckError(f"cannot read {word} at {where}")
    if not math.isfinite(value) or value < 0:
        raise CheckError(f"{word} at {where} is no limit")
    return value


def has_limit(layer):
    return layer["limit"] is not None or layer["table"] is not None


def metal_limit_ma(layer, width_um):
    # A table row holds from its width up to the next row's; a wire
    # narrower than the first row takes the first row.
    density = layer["limit"]
    if layer["table"]:
        density = layer["table"][0][1]
        for width, value in layer["table"]:
            if width_um >= width:
                density = value
    return density * width_um


# ----------------------------------------------------------------------------
# Analysis files
# ----------------------------------------------------------------------------
def read_lines(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    return lines


def read_tsv(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path} does not have the columns {', '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"cannot parse line {number} of {path}: {line}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_metal(path, routing, cuts):
    """The grid's own shapes (wires, via enclosures, ports), the pin shapes
    of instances, the instances of macros and every via cut, in half
    database units."""
    own = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    blocks = set()
    cut_places = collections.defaultdict(list)
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "wire" and len(fields) == 6 and fields[1] in routing:
                own[fields[1]].append(tuple(2 * int(value) for value in fields[2:6]))
            elif fields[0] == "cut" and len(fields) == 4 and fields[1] in cuts:
                cut_places[fields[1]].append((round(2 * float(fields[2])), round(2 * float(fields[3]))))
            elif fields[0] == "pin" and len(fields) == 9 and fields[1] in routing:
                box = tuple(2 * int(value) for value in fields[2:6])
                instance = fields[6].replace("\\", "")
                if instance == "-":
                    own[fields[1]].append(box)
                    continue
                pins[instance].append((fields[1], box))
                if fields[8].startswith("BLOCK"):
                    blocks.add(instance)
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"cannot parse line {number} of {path}: {line}")
    return own, pins, blocks, cut_places


def read_em(path, routing, units):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != EM_COLUMNS:
            raise CheckError(f"{path} does not have the columns {', '.join(EM_COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7 or fields[0] not in routing or fields[3] not in routing:
                    raise ValueError
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values) or values[4] < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"cannot parse line {number} of {path}: {','.join(fields)}")
            first = (fields[0], round(2 * values[0] * units), round(2 * values[1] * units))
            second = (fields[3], round(2 * values[2] * units), round(2 * values[3] * units))
            rows.append((first, second, values[4]))
    return rows


def read_sources(path, units):
    squares = []
    for number, line in enumerate(read_lines(path), start=1):
        try:
            x, y, size, volts = (float(field) for field in line.split(","))
        except ValueError:
            raise CheckError(f"cannot parse line {number} of {path}: {line}")
        # A node on the square's edge is fed, so the edge is widened by
        # one grain against rounding.
        half = size * units
        squares.append((math.floor(2 * x * units - half) - 1, math.floor(2 * y * units - half) - 1,
                        math.ceil(2 * x * units + half) + 1, math.ceil(2 * y * units + half) + 1))
    if not squares:
        raise CheckError(f"{path} holds no source")
    return squares


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
class RectIndex:
    """Rectangles of one layer, each with a tag, by square bucket."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.rects = []
        self.cells = collections.defaultdict(list)

    def add(self, rect, tag=None):
        number = len(self.rects)
        self.rects.append((rect, tag))
        left, bottom, right, top = rect
        for column in range(left // self.bucket, right // self.bucket + 1):
            for row in range(bottom // self.bucket, top // self.bucket + 1):
                self.cells[(column, row)].append(number)

    def along(self, horizontal, line, low, high):
        found = set()
        for step in range(low // self.bucket, high // self.bucket + 1):
            key = (step, line // self.bucket) if horizontal else (line // self.bucket, step)
            found.update(self.cells.get(key, ()))
        return [self.rects[number] for number in found]

    def at(self, x, y):
        return [self.rects[number] for number in self.cells.get((x // self.bucket, y // self.bucket), ())
                if self.rects[number][0][0] <= x <= self.rects[number][0][2]
                and self.rects[number][0][1] <= y <= self.rects[number][0][3]]


def piece_width(own, every, horizontal, line, low, high):
    """The least width of metal across a piece over the stretches that lie
    on the grid's own shapes; None where no stretch does. Stretches on an
    instance's pins alone are the instance's own metal."""

    def crossing(index):
        spans = []
        for (left, bottom, right, top), tag in index.along(horizontal, line, low, high):
            along_low, along_high, across_low, across_high = (
                (left, right, bottom, top) if horizontal else (bottom, top, left, right))
            if across_low <= line <= across_high and along_high >= low and along_low <= high:
                spans.append((along_low, along_high, across_low, across_high))
        return spans

    own_spans = crossing(own)
    every_spans = crossing(every)
    edges = sorted({low, high} | {edge for span in every_spans for edge in span[:2] if low < edge < high})
    least = None
    for start, end in zip(edges, edges[1:]):
        middle = (start + end) / 2
        if not any(span[0] <= middle <= span[1] for span in own_spans):
            if not any(span[0] <= middle <= span[1] for span in every_spans):
                return "off"
            continue
        # Every span here holds the piece's line, so together they are one.
        covering = [span for span in every_spans if span[0] <= middle <= span[1]]
        width = max(span[3] for span in covering) - min(span[2] for span in covering)
        least = width if least is None else min(least, width)
    return least


def nearest(cells, bucket, point, limit):
    """Every point of a set at the least distance, by growing rings of
    buckets; empty when none lies within the limit of rings."""
    column, row = point[0] // bucket, point[1] // bucket
    best, found = None, []
    for ring in range(limit + 1):
        for step_column in range(column - ring, column + ring + 1):
            for step_row in range(row - ring, row + ring + 1):
                if max(abs(step_column - column), abs(step_row - row)) != ring:
                    continue
                for candidate in cells.get((step_column, step_row), ()):
                    distance = (candidate[0] - point[0]) ** 2 + (candidate[1] - point[1]) ** 2
                    if best is None or distance < best:
                        best, found = distance, [candidate]
                    elif distance == best:
                        found.append(candidate)
        if best is not None and best < (ring * bucket) ** 2:
            break
    return found


# ----------------------------------------------------------------------------
# End currents of a tapped piece
# ----------------------------------------------------------------------------
def rebuilt_peak(mean, low, high, taps):
    """Largest end current from the mean and the taps. Each tap draws
    between its least and most current somewhere in its stretch, and the
    flow runs either way; the end currents are affine in each tap's current
    and place, so their extremes lie at those bounds. Taps all draw or all
    feed, so the current along the piece is monotonic and peaks at an end."""
    length = high - low
    peak = 0.0
    for sign in (1.0, -1.0):
        start_low = start_high = end_low = end_high = sign * mean
        for least, most, first, last in taps:
            start_low += least * (high - last) / length
            start_high += most * (high - first) / length
            end_low -= most * (last - low) / length
            end_high -= least * (first - low) / length
        peak = max(peak, abs(start_low), abs(start_high), abs(end_low), abs(end_high))
    return peak


# ----------------------------------------------------------------------------
# One net of one level
# ----------------------------------------------------------------------------
def judge_net(level, folder, row, layers, loads):
    net = row["net"]
    units = int(row["units_per_um"])
    supply = float(row["supply_v"])
    order = list(layers)
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    cut_layers = [name for name in order if layers[name]["type"] == "CUT"]

    rows = read_em(f"{folder}/{net}.em.csv", routing, units)
    if not rows:
        raise CheckError(f"{level} {net}: the analysis wrote no current")
    if len(rows) != int(row["resistors"]):
        raise CheckError(f"{level} {net}: {folder}/{net}.em.csv holds {len(rows)} pieces, "
                         f"the analysis reported {row['resistors']}")
    own_shapes, pins, blocks, cut_places = read_metal(f"{folder}/{net}.metal.tsv", routing, cut_layers)
    sources = read_sources(f"{folder}/{net}.vsrc", units)

    # Indexes of the grid's own metal, of all metal, and of the pins with
    # their instance's current
    bucket = round(2 * RECT_BUCKET_UM * units)
    own = collections.defaultdict(lambda: RectIndex(bucket))
    every = collections.defaultdict(lambda: RectIndex(bucket))
    pin_index = collections.defaultdict(lambda: RectIndex(bucket))
    for name, rects in own_shapes.items():
        for rect in rects:
            own[name].add(rect)
            every[name].add(rect)
    currents = {}
    for instance, shapes in pins.items():
        currents[instance] = loads.get(instance, 0.0) / supply
        for name, rect in shapes:
            every[name].add(rect)
            pin_index[name].add(rect, instance)

    # Every load must stand on the net, or its name was not matched.
    unmatched = sum(power for instance, power in loads.items() if instance not in pins)
    if unmatched > 1e-3 * sum(loads.values()):
        raise CheckError(f"{level} {net}: {unmatched * 1e3:.3f} mW of the load is drawn by instances without a pin "
                         f"on the net")

    # Pieces: along a metal, or through the cut layer between two metals
    pieces = []
    for first, second, current in rows:
        piece = {"ends": (first, second), "current": current, "taps": [], "layer": first[0]}
        if first[0] != second[0]:
            lower, upper = sorted((first, second), key=lambda node: order.index(node[0]))
            between = [name for name in order[order.index(lower[0]) + 1:order.index(upper[0])] if name in cut_layers]
            if len(between) != 1:
                raise CheckError(f"{level} {net}: a via from {lower[0]} to {upper[0]} crosses {len(between)} cut layers")
            piece.update(kind="via", layer=between[0], ends=(lower, upper))
        elif first[1] == second[1] and first[2] != second[2]:
            piece.update(kind="metal", horizontal=False, line=first[1], low=min(first[2], second[2]),
                         high=max(first[2], second[2]))
        elif first[2] == second[2] and first[1] != second[1]:
            piece.update(kind="metal", horizontal=True, line=first[2], low=min(first[1], second[1]),
                         high=max(first[1], second[1]))
        else:
            raise CheckError(f"{level} {net}: the piece on {first[0]} from {place(first, units)} to "
                             f"{place(second, units)} is not along an axis")
        pieces.append(piece)
    metal = [piece for piece in pieces if piece["kind"] == "metal"]
    vias = [piece for piece in pieces if piece["kind"] == "via"]

    for piece in metal:
        width = piece_width(own[piece["layer"]], every[piece["layer"]], piece["horizontal"], piece["line"],
                            piece["low"], piece["high"])
        if width == "off":
            first, second = piece["ends"]
            raise CheckError(f"{level} {net}: the piece on {piece['layer']} from {place(first, units)} to "
                             f"{place(second, units)} leaves the net's metal")
        piece["width_um"] = None if width is None else width / 2 / units

    # Taps. A cell draws its whole current at one place of a piece that its
    # pins meet, or an unknown share where they meet several pieces or a
    # piece's end. The analysis spreads a macro's current evenly over nodes
    # along its pin shapes, so a shape's share is taken by its length. That
    # share lies somewhere along the piece's stretch of the shape, and all
    # of it only where the piece runs the shape's whole length.
    lines = collections.defaultdict(lambda: collections.defaultdict(list))
    for piece in metal:
        lines[(piece["layer"], piece["horizontal"])][piece["line"]].append(piece)
    line_keys = {}
    for key, by_line in lines.items():
        for pieces_on_line in by_line.values():
            pieces_on_line.sort(key=lambda piece: piece["low"])
        line_keys[key] = sorted(by_line)

    def meeting_pieces(name, rect, horizontal):
        left, bottom, right, top = rect
        across = (bottom, top) if horizontal else (left, right)
        span = (left, right) if horizontal else (bottom, top)
        keys = line_keys.get((name, horizontal), [])
        for line in keys[bisect.bisect_left(keys, across[0]):bisect.bisect_right(keys, across[1])]:
            for piece in lines[(name, horizontal)][line]:
                if piece["low"] > span[1]:
                    break
                if piece["high"] >= span[0]:
                    yield piece, max(span[0], piece["low"]), min(span[1], piece["high"])

    for instance, shapes in pins.items():
        current = currents[instance]
        if current <= 0.0:
            continue
        if instance in blocks:
            lengths = [max(rect[2] - rect[0], rect[3] - rect[1]) for name, rect in shapes]
            for (name, rect), length in zip(shapes, lengths):
                horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
                share = current * length / sum(lengths)
                met = list(meeting_pieces(name, rect, horizontal))
                parallel = len({piece["line"] for piece, first, last in met}) > 1
                ends = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
                for piece, first, last in met:
                    whole = not parallel and (first, last) == ends
                    piece["taps"].append((share if whole else 0.0, share, first, last))
            continue
        touched = {}
        for name, rect in shapes:
            for horizontal in (True, False):
                for piece, first, last in meeting_pieces(name, rect, horizontal):
                    stretch = touched.setdefault(id(piece), [first, last, piece])
                    stretch[0], stretch[1] = min(stretch[0], first), max(stretch[1], last)
        for first, last, piece in touched.values():
            inside = len(touched) == 1 and piece["low"] < first and last < piece["high"]
            piece["taps"].append((current if inside else 0.0, current, first, last))

    for piece in metal:
        if piece["taps"]:
            piece["rebuilt"] = rebuilt_peak(piece["current"], piece["low"], piece["high"], piece["taps"])

    # Currents meeting at each end of a tapped piece bound its end current,
    # unless a source feeds that node.
    meeting = collections.defaultdict(list)
    for piece in pieces:
        for node in piece["ends"]:
            meeting[node].append(piece)

    def fed(node):
        return any(left <= node[1] <= right and bottom <= node[2] <= top for left, bottom, right, top in sources)

    def at_node(node):
        drawn = {tag for rect, tag in pin_index[node[0]].at(node[1], node[2])} if node[0] in pin_index else set()
        return sum(currents[instance] for instance in drawn)

    for piece in metal:
        if not piece["taps"]:
            piece.update(peak=piece["current"], basis="mean")
            continue
        bounds = []
        for node in piece["ends"]:
            if fed(node):
                bounds.append(math.inf)
                continue
            other = sum(neighbour.get("rebuilt", neighbour["current"]) for neighbour in meeting[node]
                        if neighbour is not piece)
            bounds.append(other + at_node(node))
        meeting_bound = max(bounds)
        if piece["rebuilt"] <= meeting_bound:
            piece.update(peak=piece["rebuilt"], basis="taps")
        else:
            piece.update(peak=meeting_bound, basis="ends")

    # Vias: a via piece stands for the cuts nearest to both of its nodes.
    # A cut as near to two pieces is counted for neither, which can only
    # raise a piece's current per cut, unless a piece has no other cut.
    node_bucket = round(2 * NODE_BUCKET_UM * units)
    by_cut_layer = collections.defaultdict(list)
    for piece in vias:
        by_cut_layer[piece["layer"]].append(piece)
    for name, items in by_cut_layer.items():
        lower_cells = collections.defaultdict(set)
        upper_cells = collections.defaultdict(set)
        pairs = collections.defaultdict(list)
        for piece in items:
            lower, upper = piece["ends"]
            lower_cells[(lower[1] // node_bucket, lower[2] // node_bucket)].add(lower[1:])
            upper_cells[(upper[1] // node_bucket, upper[2] // node_bucket)].add(upper[1:])
            pairs[(lower[1:], upper[1:])].append(piece)
        sole = collections.defaultdict(list)
        shared = collections.defaultdict(float)
        for point in cut_places[name]:
            near = [(lower, upper) for lower in nearest(lower_cells, node_bucket, point, 4)
                    for upper in nearest(upper_cells, node_bucket, point, 4) if (lower, upper) in pairs]
            if len(near) == 1:
                sole[near[0]].append(point)
            for pair in near:
                shared[pair] += 1.0 / len(near)
        for pair, group in pairs.items():
            points = sole.get(pair, [])
            cuts = len(points) if points else shared.get(pair, 0.0)
            if cuts == 0:
                raise CheckError(f"{level} {net}: the via piece on {name} at {place((name,) + pair[0], units)} "
                                 f"has no cut of the net's vias")
            current = sum(piece["current"] for piece in group)
            if points:
                centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
            else:
                centre = ((pair[0][0] + pair[1][0]) / 2, (pair[0][1] + pair[1][1]) / 2)
            for piece in group:
                piece.update(cuts=cuts, per_cut=current / cuts, centre=centre, counted=piece is group[0])

    return summarize(level, net, layers, metal, vias, units, len(rows))


def place(node, units):
    return f"({node[1] / 2 / units:.3f}, {node[2] / 2 / units:.3f})"


# ----------------------------------------------------------------------------
# Ratios against the limits
# ----------------------------------------------------------------------------
def summarize(level, net, layers, metal, vias, units, count):
    problems = []
    table = []
    left_to_pins = sum(1 for piece in metal if piece["width_um"] is None)
    for name, layer in layers.items():
        if layer["type"] == "ROUTING":
            items = [piece for piece in metal if piece["layer"] == name and piece["width_um"] is not None]
        elif layer["type"] == "CUT":
            items = [piece for piece in vias if piece["layer"] == name and piece["counted"]]
        else:
            continue
        if not items:
            continue
        if not has_limit(layer):
            if any(item["peak" if layer["type"] == "ROUTING" else "per_cut"] > 0.0 for item in items):
                problems.append(("unlimited", f"{level} {net}: {name} carries current but the LEF gives it no DC limit"))
            table.append({"layer": name, "count": len(items), "ratio": None})
            continue
        worst = None
        over = 0
        for item in items:
            if layer["type"] == "ROUTING":
                limit = metal_limit_ma(layer, item["width_um"])
                current = item["peak"] * 1e3
                size = f"{item['width_um']:.2f} um"
                middle = (item["low"] + item["high"]) / 2
                centre = (middle, item["line"]) if item["horizontal"] else (item["line"], middle)
                basis = item["basis"]
            else:
                limit = layer["limit"]
                current = item["per_cut"] * 1e3
                size = f"{item['cuts']:g} cuts"
                centre = item["centre"]
                basis = "cuts"
            ratio = current / limit if limit > 0 else math.inf
            over += ratio > 1.0
            if worst is None or ratio > worst["ratio"]:
                worst = {"layer": name, "count": len(items), "ratio": ratio, "current": current, "size": size,
                         "limit": limit, "basis": basis, "x": centre[0] / 2 / units, "y": centre[1] / 2 / units}
        table.append(worst)
        if over:
            problems.append(("limit", f"{level} {net}: {over} of {len(items)} on {name} above its limit, worst "
                                      f"{worst['ratio']:.3f} at ({worst['x']:.3f}, {worst['y']:.3f})"))
    return table, problems, left_to_pins, count


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def print_table(level, net, table, power, left_to_pins, count):
    prefix = f"current-density {level} {net}:"
    print(f"{prefix} {count} pieces at {power * 1e3:.3f} mW, {left_to_pins} on instance pins alone not judged")
    print(f"{prefix} {'layer':<10} {'judged':>7} {'ratio':>7} {'current':>11} {'size':>9} {'limit':>10} "
          f"{'basis':>5}   {'x um':>9} {'y um':>9}")
    for row in table:
        if row["ratio"] is None:
            print(f"{prefix} {row['layer']:<10} {row['count']:>7} {'none':>7}")
            continue
        print(f"{prefix} {row['layer']:<10} {row['count']:>7} {row['ratio']:>7.4f} {row['current']:>8.4f} mA "
              f"{row['size']:>9} {row['limit']:>7.3f} mA {row['basis']:>5}   {row['x']:>9.3f} {row['y']:>9.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--limit-scale", type=float, default=1.0)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"))
    args = parser.parse_args()

    problems = []
    worst = None
    try:
        if not args.limit_scale > 0:
            raise CheckError(f"limit scale {args.limit_scale} is not positive")
        layers = read_lef(args.lef, args.limit_scale)
        for level, folder in args.level:
            supplies = read_tsv(f"{folder}/supplies.tsv", ["net", "type"])
            if not supplies:
                raise CheckError(f"{level}: no supply net in {folder}/supplies.tsv")
            manifest = {}
            for number, row in enumerate(read_tsv(f"{folder}/nets.tsv", MANIFEST_COLUMNS), start=2):
                try:
                    numbers = [float(row[column]) for column in MANIFEST_COLUMNS[2:]]
                    if not all(math.isfinite(value) for value in numbers) or int(row["units_per_um"]) <= 0:
                        raise ValueError
                except ValueError:
                    raise CheckError(f"cannot parse line {number} of {folder}/nets.tsv")
                manifest[row["net"]] = row
            loads = {}
            for row in read_tsv(f"{folder}/loads.tsv", ["instance", "power_w"]):
                try:
                    loads[row["instance"].replace("\\", "")] = float(row["power_w"])
                except ValueError:
                    raise CheckError(f"{level}: cannot read the power of {row['instance']} in {folder}/loads.tsv")
            if not loads:
                raise CheckError(f"{level}: {folder}/loads.tsv holds no load")
            for supply in supplies:
                net = supply["net"]
                if net not in manifest:
                    problems.append(("missing", f"{level} {net}: supply net missing from the analysis output"))
                    continue
                table, net_problems, left_to_pins, count = judge_net(level, folder, manifest[net], layers, loads)
                print_table(level, net, table, float(manifest[net]["power_w"]), left_to_pins, count)
                problems.extend(net_problems)
                for row in table:
                    if row["ratio"] is not None and (worst is None or row["ratio"] > worst[0]):
                        worst = (row["ratio"], f"{row['layer']} of {level} {net} at ({row['x']:.3f}, {row['y']:.3f}) um")
    except CheckError as error:
        print(f"FAIL current-density: {error}")
        return 1
    except Exception as error:
        print(f"FAIL current-density: the check stopped on {type(error).__name__}: {error}")
        return 1

    for kind, text in problems:
        print(f"current-density problem ({kind}): {text}")
    if worst is None:
        print("FAIL current-density: no piece was judged")
        return 1
    limits = "the LEF's limits" if args.limit_scale == 1.0 else f"{args.limit_scale:g} x the LEF's limits"
    figures = f"worst ratio {worst[0]:.4f} on {worst[1]} against {limits}"
    if problems:
        print(f"FAIL current-density: {'; '.join(text for kind, text in problems)}; {figures}")
        return 1
    print(f"PASS current-density: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
