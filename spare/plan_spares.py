# ============================================================================
# plan_spares.py
# Spare group places from a routed level's registers
# ============================================================================

import argparse
import re
import sys

import numpy as np

REGISTER = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    registers = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if match is None:
                    if "+ UNPLACED" in line or "+ PLACED" not in line and "+ FIXED" not in line:
                        continue
                    sys.exit(f"plan_spares: cannot read component line: {line.strip()}")
                name, master, x, y = match.groups()
                if REGISTER.match(master):
                    registers.append((name.replace("\\", ""), float(x), float(y)))
    if units is None or not registers:
        sys.exit(f"plan_spares: no units or no registers in {path}")
    return [(name, x / units, y / units) for name, x, y in registers]


def unit_of(name, pattern):
    match = re.match(pattern, name)
    return match.group(1) if match else "shared"


def distances(points, centres):
    return np.stack([np.abs(points - c).sum(axis=1) for c in centres])


def worst_distance(points, centres):
    distance = distances(points, centres).min(axis=0)
    return distance.max(), int(np.argmax(distance))


# Greedy cover: every register is a candidate, and the one that reaches most
# registers not yet within the limit is taken next. A group that the others
# make redundant is dropped afterwards.
def cover(points, limit, allowed):
    candidates = points[allowed]
    reach = np.stack([np.abs(points - c).sum(axis=1) <= limit for c in candidates])
    open_points = np.ones(len(points), dtype=bool)
    chosen = []
    while open_points.any():
        gain = (reach & open_points).sum(axis=1)
        best = int(np.argmax(gain))
        if gain[best] == 0:
            sys.exit("plan_spares: a register reaches no candidate")
        chosen.append(best)
        open_points &= ~reach[best]
    for best in list(reversed(chosen)):
        others = [k for k in chosen if k != best]
        if others and reach[others].any(axis=0).all():
            chosen = others
    return candidates[chosen]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--units", required=True, help="regex whose group 1 names a register's unit")
    parser.add_argument("--groups", type=int, required=True, help="least groups among the registers")
    parser.add_argument("--distance", type=float, required=True, help="largest register-to-group distance, um")
    parser.add_argument("--keep-out", action="append", default=[],
                        help="x0,x1,y0,y1: no group centre in this box")
    parser.add_argument("--corridor", action="append", default=[],
                        help="x0,x1,y0,y1,count: groups spread up a corridor")
    parser.add_argument("--widest", type=float, default=16.8,
                        help="widest cell of a group, um: a narrower corridor gets gates only")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    registers = read_def(args.def_file)
    by_unit = {}
    for name, x, y in registers:
        by_unit.setdefault(unit_of(name, args.units), []).append((x, y))

    # A cover of the level's registers within the limit, then a group for
    # each unit that the cover left without one, then groups at the farthest
    # register until the planned count is reached.
    points = np.array([(x, y) for _, x, y in registers])
    names = [name for name, _, _ in registers]
    allowed = np.ones(len(points), dtype=bool)
    for box in args.keep_out:
        x0, x1, y0, y1 = (float(value) for value in box.split(","))
        inside = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
        allowed &= ~inside
    centres = cover(points, args.distance, allowed)
    covered = len(centres)

    def owner_unit(centre):
        index = int(np.argmin(np.abs(points - centre).sum(axis=1)))
        return unit_of(names[index], args.units)

    units = [owner_unit(c) for c in centres]
    for unit in sorted(by_unit):
        mine = np.array([p for p, ok, name in zip(points, allowed, names)
                         if ok and unit_of(name, args.units) == unit])
        if unit in units or not len(mine):
            continue
        median = np.median(mine, axis=0)
        centres = np.vstack([centres, mine[np.argmin(np.abs(mine - median).sum(axis=1))]])
        units.append(unit)
    while len(centres) < args.groups:
        distance = distances(points, centres).min(axis=0)
        index = int(np.argmax(np.where(allowed, distance, -1)))
        centres = np.vstack([centres, points[index]])
        units.append(unit_of(names[index], args.units))
    worst, index = worst_distance(points, centres)
    plan = [(unit, x, y, "full") for unit, (x, y) in zip(units, centres)]
    counts = {unit: units.count(unit) for unit in sorted(by_unit)}
    register_groups = len(plan)

    for corridor in args.corridor:
        x0, x1, y0, y1, count = (float(value) for value in corridor.split(","))
        step = (y1 - y0) / int(count)
        mix = "full" if x1 - x0 >= args.widest else "gates"
        for k in range(int(count)):
            plan.append(("corridor", (x0 + x1) / 2, y0 + step * (k + 0.5), mix))

    with open(args.plan, "w") as out:
        out.write("# group\tunit\tx_um\ty_um\tmix\n")
        for k, (unit, x, y, mix) in enumerate(plan):
            out.write(f"spare_{k:02d}\t{unit}\t{x:.2f}\t{y:.2f}\t{mix}\n")

    for unit in sorted(by_unit):
        print(f"plan_spares: {unit:14s} {len(by_unit[unit]):5d} registers, {counts[unit]:2d} groups")
    print(f"plan_spares: {covered} groups cover every register, {register_groups} among the registers, "
          f"{len(plan) - register_groups} in corridors")
    print(f"plan_spares: worst register {names[index]} at {worst:.1f} um from a group centre "
          f"(limit {args.distance:.1f} um)")
    if worst > args.distance:
        print("FAIL plan_spares: a register lies beyond the distance limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
