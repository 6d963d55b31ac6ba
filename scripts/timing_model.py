#!/usr/bin/env python3
# ============================================================================
# timing_model.py
# Liberty timing views against flat port timing
# ============================================================================

import argparse
import re
import sys
import traceback
from collections import defaultdict

TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.03

TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
GROUPS = {"library", "lu_table_template", "type", "cell", "pg_pin", "pin", "bus", "timing"} | TABLES
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}

# timing_type: check and clock edge
CHECKS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
LAUNCHES = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'(\s+|\\\r?\n)|(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        value = match.group(0)
        if match.group(3):
            tokens.append(("string", value[1:-1], line))
        elif match.group(4):
            tokens.append(("punct", value, line))
        elif match.group(5):
            tokens.append(("word", value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    with open(path) as stream:
        tokens = tokenize(stream.read(), path)
    root = Group("file", [], 0)
    position = parse_body(tokens, 0, root, path)
    if position != len(tokens):
        raise CheckError("%s:%d: unmatched '}'" % (path, tokens[position][2]))
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes or root.complex:
        raise CheckError("%s: the file does not hold exactly one library group" % path)
    return libraries[0]


def expect(tokens, position, path):
    if position >= len(tokens):
        raise CheckError("%s: the file ends inside a statement" % path)
    return tokens[position]


def parse_body(tokens, position, group, path):
    while position < len(tokens):
        kind, name, line = tokens[position]
        if kind == "punct" and name == "}":
            return position
        if kind != "word":
            raise CheckError("%s:%d: a statement starts with %r" % (path, line, name))
        kind, text, _ = expect(tokens, position + 1, path)
        if (kind, text) == ("punct", ":"):
            values = []
            position += 2
            while True:
                kind, text, value_line = expect(tokens, position, path)
                position += 1
                if (kind, text) == ("punct", ";"):
                    break
                if kind == "punct":
                    raise CheckError("%s:%d: attribute %s has %r in its value" % (path, value_line, name, text))
                values.append(text)
            if name in group.attributes:
                raise CheckError("%s:%d: attribute %s is given twice in %s" % (path, line, name, group.kind))
            group.attributes[name] = " ".join(values)
        elif (kind, text) == ("punct", "("):
            args = []
            position += 2
            while True:
                kind, text, _ = expect(tokens, position, path)
                position += 1
                if (kind, text) == ("punct", ")"):
                    break
                if (kind, text) != ("punct", ","):
                    if kind == "punct":
                        raise CheckError("%s:%d: %s has %r among its arguments" % (path, line, name, text))
                    args.append(text)
            kind, text, _ = expect(tokens, position, path)
            if (kind, text) == ("punct", ";"):
                group.complex[name].append(args)
                position += 1
            elif (kind, text) == ("punct", "{"):
                if name not in GROUPS:
                    raise CheckError("%s:%d: Liberty group %s is not read by this check" % (path, line, name))
                child = Group(name, args, line)
                position = parse_body(tokens, position + 1, child, path)
                if position >= len(tokens):
                    raise CheckError("%s:%d: group %s is not closed" % (path, line, name))
                group.groups.append(child)
                position += 1
            else:
                raise CheckError("%s:%d: %s(...) is followed by %r" % (path, line, name, text))
        else:
            raise CheckError("%s:%d: %s is followed by %r" % (path, line, name, text))
    return position


def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise CheckError("%s:%d: cannot read the numbers %r" % (path, line, text))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
class Table:
    def __init__(self, group, templates, path):
        name = group.args[0] if len(group.args) == 1 else None
        if name is None:
            raise CheckError("%s:%d: table %s names no template" % (path, group.line, group.kind))
        if group.groups or group.attributes:
            raise CheckError("%s:%d: table %s holds more than indices and values" % (path, group.line, group.kind))
        if name == "scalar":
            self.variables = []
        elif name in templates:
            self.variables, indices = templates[name]
            self.indices = list(indices)
        else:
            raise CheckError("%s:%d: template %s is not defined" % (path, group.line, name))
        for number, _ in enumerate(self.variables):
            key = "index_%d" % (number + 1)
            if group.complex.get(key):
                self.indices[number] = numbers(group.complex[key][0][0], path, group.line)
            if self.indices[number] is None:
                raise CheckError("%s:%d: table %s has no %s" % (path, group.line, group.kind, key))
        for key in group.complex:
            if key not in ("values", "index_1", "index_2"):
                raise CheckError("%s:%d: table %s has %s, which is not read" % (path, group.line, group.kind, key))
        if len(group.complex.get("values", [])) != 1:
            raise CheckError("%s:%d: table %s has no single values list" % (path, group.line, group.kind))
        rows = [numbers(row, path, group.line) for row in group.complex["values"][0]]
        if len(self.variables) == 0:
            shape = [1]
        elif len(self.variables) == 1:
            shape = [1, len(self.indices[0])]
        else:
            shape = [len(self.indices[0]), len(self.indices[1])]
        if len(rows) != shape[0] or any(len(row) != shape[-1] for row in rows):
            raise CheckError("%s:%d: table %s does not match its indices" % (path, group.line, group.kind))
        self.rows = rows

    def lookup(self, point):
        if not self.variables:
            return self.rows[0][0]
        for variable in self.variables:
            if variable not in point:
                raise CheckError("table variable %s has no value at this boundary" % variable)
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        across = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], across, point[self.variables[0]])


# Linear between the two nearest indices, and beyond the ends along the
# end segment, as the timer does.
def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
class View:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in template.attributes]
            if len(variables) > 2:
                raise CheckError("%s:%d: template with three variables" % (path, template.line))
            indices = [numbers(template.complex["index_%d" % (number + 1)][0][0], path, template.line)
                       if template.complex.get("index_%d" % (number + 1)) else None
                       for number, _ in enumerate(variables)]
            templates[template.args[0]] = (variables, indices)
        if library.attributes.get("time_unit") != '1ns' or library.complex.get("capacitive_load_unit") != [["1", "pF"]]:
            raise CheckError("%s: the units are not 1ns and 1pF" % path)
        cells = library.children("cell")
        if len(cells) != 1:
            raise CheckError("%s: %d cells, not one" % (path, len(cells)))
        self.cell = cells[0].args[0]
        self.pins = {}
        self.checks = defaultdict(list)
        self.launches = defaultdict(list)
        self.clock_pin_arcs = 0
        for group in cells[0].groups:
            if group.kind == "pin":
                self.read_pin(group, templates)
            elif group.kind == "bus":
                if group.children("timing"):
                    raise CheckError("%s:%d: bus %s has timing of its own" % (path, group.line, group.args[0]))
                for pin in group.groups:
                    if pin.kind != "pin":
                        raise CheckError("%s:%d: bus %s holds a %s group" % (path, pin.line, group.args[0], pin.kind))
                    self.read_pin(pin, templates, group.attributes.get("direction"))
            elif group.kind != "pg_pin":
                raise CheckError("%s:%d: cell holds a %s group" % (path, group.line, group.kind))

    def read_pin(self, group, templates, bus_direction=None):
        name = group.args[0]
        direction = group.attributes.get("direction", bus_direction)
        if direction not in ("input", "output"):
            raise CheckError("%s:%d: pin %s has direction %s" % (self.path, group.line, name, direction))
        capacitance = {}
        for edge in ("rise", "fall"):
            capacitance[edge] = float(group.attributes.get("%s_capacitance" % edge, group.attributes.get("capacitance", "nan")))
        self.pins[name] = (direction, capacitance)
        for timing in group.groups:
            if timing.kind != "timing":
                raise CheckError("%s:%d: pin %s holds a %s group" % (self.path, timing.line, name, timing.kind))
            unread = set(timing.attributes) - TIMING_ATTRIBUTES
            if unread or timing.complex:
                raise CheckError("%s:%d: timing of pin %s has %s, which is not read"
                                 % (self.path, timing.line, name, sorted(unread | set(timing.complex))))
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            tables = {table.kind: Table(table, templates, self.path) for table in timing.groups}
            if len(tables) != len(timing.groups):
                raise CheckError("%s:%d: timing of pin %s repeats a table" % (self.path, timing.line, name))
            if kind in CHECKS and direction == "input":
                check, edge = CHECKS[kind]
                for data_edge in ("rise", "fall"):
                    if "%s_constraint" % data_edge in tables:
                        self.checks[(name, clock, edge, check, data_edge)].append(tables["%s_constraint" % data_edge])
                if set(tables) - {"rise_constraint", "fall_constraint"}:
                    raise CheckError("%s:%d: check of pin %s holds delay tables" % (self.path, timing.line, name))
            elif kind in LAUNCHES and direction == "output":
                for data_edge in ("rise", "fall"):
                    if "cell_%s" % data_edge in tables:
                        self.launches[(name, clock, LAUNCHES[kind], data_edge)].append(tables["cell_%s" % data_edge])
                if set(tables) - {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}:
                    raise CheckError("%s:%d: arc of pin %s holds check tables" % (self.path, timing.line, name))
            elif kind in CLOCK_PIN_TYPES and clock in (None, name) and group.attributes.get("clock") == "true":
                self.clock_pin_arcs += 1
            else:
                raise CheckError("%s:%d: timing_type %s of pin %s is not read by this check"
                                 % (self.path, timing.line, kind, name))


# ----------------------------------------------------------------------------
# Flat run
# ----------------------------------------------------------------------------
class Flat:
    FIELDS = {"port": 3, "slew": 5, "input": 13, "output": 10, "through": 4, "unclocked": 4}

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.slews = {}
        self.checks = {}
        self.launches = {}
        self.through = []
        self.unclocked = []
        ended = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if ended:
                    raise CheckError("%s:%d: a line after the end" % (path, number))
                if fields == ["end"]:
                    ended = True
                    continue
                if self.FIELDS.get(fields[0]) != len(fields):
                    raise CheckError("%s:%d: cannot read %r" % (path, number, line))
                try:
                    self.read(fields)
                except ValueError:
                    raise CheckError("%s:%d: cannot read %r" % (path, number, line))
        if not ended:
            raise CheckError("%s: the flat run stopped before its end" % path)

    def read(self, fields):
        kind = fields[0]
        if kind == "port":
            self.ports[fields[1]] = fields[2]
        elif kind == "slew":
            self.slews[(fields[1], fields[2], fields[3])] = float(fields[4])
        elif kind == "input":
            _, port, clock, edge, check, data_edge, figure, data, clock_delay, margin, crpr, endpoint, role = fields
            self.checks[(port, clock, edge, check, data_edge)] = {
                "figure": float(figure), "data": float(data), "clock": float(clock_delay),
                "margin": float(margin), "crpr": float(crpr), "endpoint": endpoint, "role": role}
        elif kind == "output":
            _, port, clock, edge, min_max, data_edge, figure, load, net_cap, start = fields
            self.launches[(port, clock, edge, min_max, data_edge)] = {
                "figure": float(figure), "load": float(load), "net": float(net_cap), "start": start}
        elif kind == "through":
            self.through.append(fields[1:])
        else:
            self.unclocked.append(fields[1:])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def port_group(port):
    match = re.match(r"(.+)\[\d+\]$", port)
    if match:
        return match.group(1) + "[*]"
    return port.split("_")[0] + "_*" if "_" in port else port


def tolerance(flat):
    return max(TOLERANCE_NS, TOLERANCE_SHARE * abs(flat))


def check_label(key):
    _, clock, edge, check, data_edge = key
    return "%s %s/%s %s" % (check, data_edge, clock, edge)


def launch_label(key):
    _, clock, edge, min_max, data_edge = key
    return "%s %s/%s %s" % (min_max, data_edge, clock, edge)


def slew(flat, port, edge, min_max):
    key = (port, edge, min_max)
    if key not in flat.slews:
        raise CheckError("the flat run gives no %s %s slew at %s" % (min_max, edge, port))
    return flat.slews[key]


def compare(level, corner, view, flat, example):
    name = "timing-model %s %s" % (level, corner)
    faults = []
    rows = []

    # ports
    view_ports = {pin: direction for pin, (direction, _) in view.pins.items()}
    for port in sorted(set(view_ports) - set(flat.ports)):
        faults.append("port %s of the view is not in the flat run" % port)
    for port in sorted(set(flat.ports) - set(view_ports)):
        faults.append("port %s of the flat run is not in the view" % port)
    for port in sorted(set(view_ports) & set(flat.ports)):
        if view_ports[port] != flat.ports[port]:
            faults.append("port %s is an %s in the view and an %s in the flat run"
                          % (port, view_ports[port], flat.ports[port]))
    for start, clock, end in flat.through:
        faults.append("the flat run times %s to %s on %s, and the view reads no such arc" % (start, end, clock))

    # input checks: the worst of the view's groups for each arc
    boundary = defaultdict(set)
    for key, tables in sorted(view.checks.items()):
        port, clock, edge, check, data_edge = key
        clock_slew = slew(flat, clock, edge, "min" if check == "setup" else "max")
        data_slew = slew(flat, port, data_edge, "max" if check == "setup" else "min")
        boundary["clock slew"].add(clock_slew)
        boundary["data slew"].add(data_slew)
        value = max(table.lookup({"related_pin_transition": clock_slew,
                                  "constrained_pin_transition": data_slew}) for table in tables)
        if key not in flat.checks:
            faults.append("%s %s of the view is not in the flat run" % (port, check_label(key)))
            continue
        rows.append((port, check_label(key), flat.checks[key]["figure"], value))
    for key in sorted(set(flat.checks) - set(view.checks)):
        faults.append("%s %s of the flat run is not in the view" % (key[0], check_label(key)))

    # clock to output: the view's pin capacitance stands for the net inside,
    # and the timer takes the latest of the view's arcs at setup and the
    # earliest at hold
    pin_offset = 0.0
    for key, tables in sorted(view.launches.items()):
        port, clock, edge, data_edge = key
        capacitance = view.pins[port][1][data_edge]
        for min_max in ("max", "min"):
            flat_key = (port, clock, edge, min_max, data_edge)
            if flat_key not in flat.launches:
                faults.append("%s %s of the view is not in the flat run" % (port, launch_label(flat_key)))
                continue
            load = capacitance + flat.launches[flat_key]["load"]
            own = flat.launches[flat_key]["net"] - flat.launches[flat_key]["load"]
            pin_offset = max(pin_offset, abs(capacitance - own))
            boundary["output load"].add(round(flat.launches[flat_key]["load"], 6))
            point = {"input_net_transition": slew(flat, clock, edge, min_max), "total_output_net_capacitance": load}
            values = [table.lookup(point) for table in tables]
            value = max(values) if min_max == "max" else min(values)
            rows.append((port, launch_label(flat_key), flat.launches[flat_key]["figure"], value))
    view_launches = {(port, clock, edge, min_max, data_edge)
                     for (port, clock, edge, data_edge) in view.launches for min_max in ("max", "min")}
    for key in sorted(set(flat.launches) - view_launches):
        faults.append("%s %s of the flat run is not in the view" % (key[0], launch_label(key)))

    # boundary and example
    print("%s: view %s (%d ports, %d clock pin arcs not compared), flat run %s"
          % (name, view.path, len(view.pins), view.clock_pin_arcs, flat.path))
    print("%s: boundary: %s" % (name, ", ".join(
        "%s %s %s" % (what, "/".join("%g" % value for value in sorted(values)), "pF" if "load" in what else "ns")
        for what, values in sorted(boundary.items())))
          + ", output pin capacitance within %.6f pF of the flat net's own" % pin_offset)
    if flat.unclocked:
        port, clock, end = flat.unclocked[0]
        print("%s: %d paths from ports end outside a register under a path exception and are not compared,"
              " such as %s to %s on %s" % (name, len(flat.unclocked), port, end, clock))
    compared = {(port, label): value for port, label, _, value in rows}
    for key, record in sorted(flat.checks.items()):
        if key[0] != example or (example, check_label(key)) not in compared:
            continue
        view_value = compared[(example, check_label(key))]
        if key[3] == "setup":
            text = "data %.5f - clock %.5f - crpr %.5f + library %s %.5f" % (
                record["data"], record["clock"], record["crpr"], record["role"], record["margin"])
        else:
            text = "clock %.5f - crpr %.5f + library %s %.5f - data %.5f" % (
                record["clock"], record["crpr"], record["role"], record["margin"], record["data"])
        print("%s: example %s %s: %s = %.5f ns flat (to %s), %.5f ns in the view"
              % (name, example, check_label(key), text, record["figure"], record["endpoint"], view_value))

    # worst difference by port group
    groups = defaultdict(list)
    for row in rows:
        groups[port_group(row[0])].append(row)
    print("%s: %-18s %5s %5s %9s  %-22s %-24s %9s %9s %7s" % (
        name, "group", "ports", "arcs", "diff ns", "port", "arc", "flat ns", "view ns", "limit"))
    beyond = 0
    worst_all = None
    for group in sorted(groups):
        members = groups[group]
        for port, label, flat_value, view_value in members:
            if abs(view_value - flat_value) > tolerance(flat_value):
                beyond += 1
                faults.append("%s %s: view %.5f ns against flat %.5f ns, beyond the limit of %.3f ns"
                              % (port, label, view_value, flat_value, tolerance(flat_value)))
        port, label, flat_value, view_value = max(members, key=lambda row: abs(row[3] - row[2]))
        if worst_all is None or abs(view_value - flat_value) > abs(worst_all[3] - worst_all[2]):
            worst_all = (port, label, flat_value, view_value)
        print("%s: %-18s %5d %5d %+9.5f  %-22s %-24s %9.5f %9.5f %7.3f%s" % (
            name, group, len({row[0] for row in members}), len(members), view_value - flat_value, port, label,
            flat_value, view_value, tolerance(flat_value),
            "  beyond" if abs(view_value - flat_value) > tolerance(flat_value) else ""))
    for fault in faults[:40]:
        print("%s: fault: %s" % (name, fault))
    if len(faults) > 40:
        print("%s: fault: %d more" % (name, len(faults) - 40))
    if not rows:
        faults.append("no arc compared")
    return faults, len(rows), beyond, worst_all


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=4, action="append", required=True, metavar=("LEVEL", "CORNER", "VIEW", "FLAT"))
    parser.add_argument("--example", nargs=2, action="append", default=[], metavar=("LEVEL", "PORT"))
    args = parser.parse_args()
    examples = dict(args.example)

    failed = []
    compared = 0
    worst = None
    for level, corner, view_path, flat_path in args.case:
        try:
            view = View(view_path)
            flat = Flat(flat_path)
            faults, count, beyond, worst_case = compare(level, corner, view, flat, examples.get(level))
        except (CheckError, OSError) as error:
            print("timing-model %s %s: fault: %s" % (level, corner, error))
            failed.append("%s %s (%s)" % (level, corner, error))
            continue
        compared += count
        if worst_case and (worst is None or abs(worst_case[3] - worst_case[2]) > abs(worst[3] - worst[2])):
            worst = worst_case + (level, corner)
        if faults:
            failed.append("%s %s (%d faults, %d arcs beyond the limit)" % (level, corner, len(faults), beyond))
        print("timing-model %s %s: %d arcs compared, %d faults" % (level, corner, count, len(faults)))

    worst_text = ""
    if worst:
        worst_text = "; largest difference %+.5f ns at %s %s %s (%s %s)" % (
            worst[3] - worst[2], worst[4], worst[0], worst[1], worst[4], worst[5])
    if failed:
        print("FAIL timing-model: %s%s" % ("; ".join(failed), worst_text))
        return 1
    print("PASS timing-model: %d views, %d arcs within %.0f ps or %.0f%% of the flat figure%s"
          % (len(args.case), compared, TOLERANCE_NS * 1e3, TOLERANCE_SHARE * 100, worst_text))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL timing-model: the comparison stopped with an error")
        sys.exit(1)
