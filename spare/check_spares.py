#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare groups of a level against the plan's rules
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import gate_netlist  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
GROUP = re.compile(r"^(spare_\d+)_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")


def read_places(path):
    units = None
    places = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if match is None:
                    raise ValueError("cannot read component line: %s" % line.strip())
                name, master, x, y = match.groups()
                places[name.replace("\\", "")] = (master, int(x), int(y))
    if units is None or not places:
        raise ValueError("no units or no components in %s" % path)
    return {name: (master, x / units, y / units) for name, (master, x, y) in places.items()}


def is_tie(cell):
    functions = [re.sub(r'[\s"]', "", cell.functions.get(pin, "")) for pin in cell.outputs()]
    return not cell.inputs() and functions in (["0"], ["1"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--distance", type=float, required=True, help="largest register-to-group distance, um")
    parser.add_argument("--spread", type=float, required=True, help="largest cell-to-centre distance, um")
    parser.add_argument("--least-share", type=float, required=True, help="least spare cells, % of logic cells")
    parser.add_argument("--table", required=True, help="group table written here")
    parser.add_argument("--used", help="a metal-only ECO's plan, whose spare cells count as logic")
    args = parser.parse_args()
    name = "spare-groups %s" % args.level

    try:
        cells = gate_netlist.read_liberty(args.liberty)
        module = gate_netlist.read_netlist(args.netlist)[args.level]
        places = read_places(args.def_file)
        used = set()
        if args.used:
            with open(args.used) as plan:
                used = {line.split("\t")[1] for line in plan if line.startswith("use\t")}
            if not used:
                raise ValueError("%s uses no spare cell" % args.used)
    except (OSError, KeyError, ValueError, gate_netlist.NetlistError) as error:
        print("FAIL %s: cannot run: %s" % (name, error))
        return 1

    faults = []
    groups = {}
    drivers = {}
    for instance in module.instances:
        cell = cells.get(instance.kind)
        if cell is None:
            continue
        for pin in cell.outputs():
            for bit in instance.pins.get(pin, []):
                drivers[bit] = instance

    # every spare input on a tie net of its own group, every output open
    logic_cells = 0
    registers = []
    for instance in module.instances:
        cell = cells.get(instance.kind)
        match = GROUP.match(instance.name)
        if match is None:
            if cell is not None and not is_tie(cell) and not PHYSICAL.match(instance.kind):
                logic_cells += 1
                if cell.kind == "flop":
                    registers.append(instance.name)
            continue
        if cell is None:
            faults.append("%s: %s is in no Liberty file" % (instance.name, instance.kind))
            continue
        group = groups.setdefault(match.group(1), {"spares": [], "ties": [], "used": []})
        if is_tie(cell):
            group["ties"].append(instance.name)
            continue

        # a spare that an ECO wired in is logic, and must drive a net
        if instance.name in used:
            used.discard(instance.name)
            group["used"].append(instance.name)
            logic_cells += 1
            for pin in cell.outputs():
                if all(gate_netlist.is_constant(bit) for bit in instance.pins.get(pin, [])):
                    faults.append("%s/%s is used but drives no net" % (instance.name, pin))
            continue
        group["spares"].append(instance.name)
        for pin in cell.inputs():
            bits = instance.pins.get(pin, [])
            driver = drivers.get(bits[0]) if len(bits) == 1 else None
            if driver is None or not is_tie(cells[driver.kind]) \
                    or not driver.name.startswith(match.group(1) + "_tie_"):
                faults.append("%s/%s is not tied within its group" % (instance.name, pin))
        for pin in cell.outputs():
            if any(not gate_netlist.is_constant(bit) for bit in instance.pins.get(pin, [])):
                faults.append("%s/%s drives a net" % (instance.name, pin))

    for name_left in sorted(used):
        faults.append("%s is in the plan but not a spare cell of the netlist" % name_left)
    if not groups:
        print("FAIL %s: no spare group in %s" % (name, args.netlist))
        return 1

    # centres and spread
    rows = []
    centres = []
    for group_name in sorted(groups):
        members = groups[group_name]["spares"] + groups[group_name]["ties"] + groups[group_name]["used"]
        missing = [member for member in members if member not in places]
        if missing:
            faults.append("%s: %s not placed" % (group_name, missing[0]))
            continue
        xs = [places[member][1] for member in members]
        ys = [places[member][2] for member in members]
        cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
        spread = max(abs(x - cx) + abs(y - cy) for x, y in zip(xs, ys))
        if spread > args.spread:
            faults.append("%s: a cell lies %.1f um from the group's centre" % (group_name, spread))
        kinds = sorted({places[member][0].replace("sg13g2_", "") for member in groups[group_name]["spares"]})
        rows.append((group_name, cx, cy, len(groups[group_name]["spares"]), len(groups[group_name]["ties"]),
                     spread, " ".join(kinds)))
        centres.append((cx, cy))

    # every register within the distance of a group centre
    worst = (0.0, None)
    for register in registers:
        if register not in places:
            faults.append("register %s not placed" % register)
            continue
        _, x, y = places[register]
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if nearest > worst[0]:
            worst = (nearest, register)
    if worst[0] > args.distance:
        faults.append("register %s lies %.1f um from the nearest group" % (worst[1], worst[0]))

    spare_cells = sum(len(group["spares"]) for group in groups.values())
    tie_cells = sum(len(group["ties"]) for group in groups.values())
    used_cells = sum(len(group["used"]) for group in groups.values())
    share = 100.0 * spare_cells / logic_cells if logic_cells else 0.0
    if share < args.least_share:
        faults.append("%d spare cells are %.2f%% of %d logic cells" % (spare_cells, share, logic_cells))

    with open(args.table, "w") as table:
        table.write("# group\tx_um\ty_um\tspares\tties\tspread_um\tkinds\n")
        for row in rows:
            table.write("%s\t%.1f\t%.1f\t%d\t%d\t%.1f\t%s\n" % row)

    print("%s: %d groups, %d spare cells and %d tie cells, %.2f%% of %d logic cells"
          % (name, len(groups), spare_cells, tie_cells, share, logic_cells))
    if args.used:
        print("%s: %d spare cells used by the plan, counted as logic" % (name, used_cells))
    print("%s: largest spread %.1f um (limit %.1f um)" % (name, max(row[5] for row in rows), args.spread))
    print("%s: %d registers, worst %s at %.1f um from a group centre (limit %.1f um)"
          % (name, len(registers), worst[1], worst[0], args.distance))
    for fault in faults[:20]:
        print("%s: %s" % (name, fault))
    if faults:
        print("FAIL %s: %d faults" % (name, len(faults)))
        return 1
    print("PASS %s: %d groups, every register within %.0f um of one" % (name, len(groups), args.distance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
