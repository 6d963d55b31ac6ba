#!/usr/bin/env python3
# ============================================================================
# plan_metal_eco.py
# Spare cell mapping of a metal-only ECO
# ============================================================================
"""Find the outputs and registers whose function differs between two
synthesized netlists, and map the difference onto spare cells of a routed
netlist that holds the first function.

Each changed point is fixed at one net of its routed cone: the loads of that
net that feed nothing but the point are moved to a new net, which spare
gates drive from the old net and from nets that already carry the needed
terms. The equivalence check of the ECO'd netlist against the new RTL is the
proof; this script finds the edit and checks it by simulation.
"""

import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/eco")
import cone_patch  # noqa: E402

# Uniform patterns find the changed points; patterns near the ones that show
# a difference then give the care set of each candidate net.
UNIFORM = 1 << 17
NEAR = 1 << 15
FLIP_ANDS = 3

# Spare gates, their inputs in order and their function
GATES = {
    "sg13g2_inv_1": (("A",), lambda a: ~a),
    "sg13g2_buf_2": (("A",), lambda a: a),
    "sg13g2_nand2_1": (("A", "B"), lambda a, b: ~(a & b)),
    "sg13g2_nor2_1": (("A", "B"), lambda a, b: ~(a | b)),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), lambda a, b, c: ~((a & b) | c)),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), lambda a, b, c: ~((a | b) & c)),
    "sg13g2_mux2_1": (("A0", "A1", "S"), lambda a, b, s: (a & ~s) | (b & s)),
}
TWO_INPUT = ("sg13g2_nand2_1", "sg13g2_nor2_1")
HELD_LOW = ("port:scan_en",)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_places(path):
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.search(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def read_groups(path):
    groups = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, unit, x, y = line.split("\t")[:4]
        groups[name] = (float(x), float(y))
    return groups


# ----------------------------------------------------------------------------
# Simulation on chosen patterns
# ----------------------------------------------------------------------------
def start_keys(netlist):
    """Every start of a cone that a simulator can name."""
    keys = ["port:%s" % port for port in netlist.ports["input"]]
    for instance, (master, pins) in netlist.instances.items():
        kind = netlist.kind(instance)
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) == (instance, pin):
                keys.append("%s:%s/%s" % (kind, instance, pin))
    return keys


def near_patterns(keys, seeds, pattern_bits, count):
    """count patterns, each a copy of one of pattern_bits with a few starts
    flipped (each with a chance of 2^-FLIP_ANDS)."""
    near = {}
    total = len(pattern_bits)
    for key in keys:
        value = seeds[key]
        base = "".join("1" if (value >> bit) & 1 else "0" for bit in reversed(pattern_bits))
        word = int((base * (count // total + 1))[-count:], 2)
        flips = (1 << count) - 1
        for _ in range(FLIP_ANDS):
            flips &= random.getrandbits(count)
        near[key] = word ^ flips
    return near


def simulate(netlist, functions, seeds):
    simulator = cone_patch.Simulator(netlist, functions, seeds)
    return simulator


def point_nets(netlist, point):
    kind, name = point
    if kind == "output":
        return name
    return netlist.instances[name][1]["D"]


# ----------------------------------------------------------------------------
# Cone of a point in the routed netlist
# ----------------------------------------------------------------------------
def exclusive_cells(netlist, net, order, point):
    """Cells of the cone whose every load leads only to the point."""
    exclusive = set()
    for instance in reversed(order):
        master, pins = netlist.instances[instance]
        outputs = [pins[pin] for pin in netlist.cells[master]["outputs"] if pin in pins]
        ok = bool(outputs)
        for output in outputs:
            for load in netlist.loads.get(output, []):
                at_point = output == net and point[0] == "register" and load == (point[1], "D")
                ok = ok and (load[0] in exclusive or at_point)
            if output == net and point[0] == "output" and netlist.loads.get(output):
                ok = False
        if ok:
            exclusive.add(instance)
    return exclusive


def evaluate(netlist, functions, simulator, order, exclusive, net, cut_net, cut_value, mask):
    """The point's value with the exclusive loads of cut_net seeing cut_value."""
    values = {}
    for instance in order:
        if instance not in exclusive:
            continue
        master, pins = netlist.instances[instance]
        inputs = {}
        for pin in netlist.cells[master]["inputs"]:
            if pin not in pins:
                continue
            source = pins[pin]
            if source == cut_net:
                inputs[pin] = cut_value
            elif source in values:
                inputs[pin] = values[source]
            else:
                inputs[pin] = simulator.net(source)
        for pin in netlist.cells[master]["outputs"]:
            if pin in pins and pin in functions[master]:
                values[pins[pin]] = functions[master][pin](inputs) & mask
    if net in values:
        return values[net]
    if net == cut_net:
        return cut_value
    return simulator.net(net)


# ----------------------------------------------------------------------------
# Search for the spare gates that make a net's new value
# ----------------------------------------------------------------------------
def tree_value(tree, signals, mask):
    outputs = []
    for master, inputs in tree:
        values = [outputs[source[1]] if isinstance(source, tuple) else signals[source] for source in inputs]
        outputs.append(values[0] if master == "wire" else GATES[master][1](*values) & mask)
    return outputs[-1]


def compress(value, positions):
    packed = 0
    for index, position in enumerate(positions):
        packed |= ((value >> position) & 1) << index
    return packed


def search(signals, wanted, care, max_gates, sample=2048):
    """Smallest trees of spare gates over signals that give wanted on care.

    The search runs on a sample of the care set; the caller checks the
    tree it keeps on every pattern. signals maps a routed net to its value.
    A solution is (gates, [(master, [input, ...]), ...]), where an input is
    a net name or ('gate', index) for an earlier gate of the same tree."""
    positions = [bit for bit in range(care.bit_length()) if (care >> bit) & 1]
    if len(positions) > sample:
        positions = sorted(random.Random(len(positions)).sample(positions, sample))
    full = (1 << len(positions)) - 1
    target = compress(wanted, positions)
    values = {name: compress(value, positions) for name, value in signals.items()}
    names = list(values)
    solutions = []

    for name in names:
        if values[name] == target:
            solutions.append((0, [("wire", [name])]))
    if solutions or max_gates < 1:
        return solutions

    # one gate over the signals
    level = {}
    for master, (pins, function) in GATES.items():
        for inputs in itertools.product(names, repeat=len(pins)):
            if len(pins) > 1 and len(set(inputs)) < len(inputs):
                continue
            value = function(*[values[name] for name in inputs]) & full
            if value == target:
                solutions.append((1, [(master, list(inputs))]))
            level.setdefault(value, [(master, list(inputs))])
    if solutions or max_gates < 2:
        return solutions

    # two small trees, each an inverter or a two-input gate of signals,
    # joined by a two-input gate
    if max_gates >= 3:
        small = {}
        for master in ("sg13g2_inv_1",) + TWO_INPUT:
            pins, function = GATES[master]
            for inputs in itertools.product(names, repeat=len(pins)):
                if len(pins) > 1 and inputs[0] >= inputs[1]:
                    continue
                small.setdefault(function(*[values[name] for name in inputs]) & full, (master, list(inputs)))
        items = sorted(small.items(), key=lambda item: str(item[1]))
        for (left, left_gate), (right, right_gate) in itertools.combinations(items, 2):
            for outer in TWO_INPUT:
                if GATES[outer][1](left, right) & full == target:
                    solutions.append((3, [left_gate, right_gate, (outer, [("gate", 0), ("gate", 1)])]))

    # then an inverter or a two-input gate with one more signal after each
    # tree of the level before
    for gates in range(2, max_gates + 1):
        following = {}
        for value, tree in level.items():
            last = ("gate", len(tree) - 1)
            options = [(~value & full, ("sg13g2_inv_1", [last]))]
            for outer in TWO_INPUT:
                function = GATES[outer][1]
                for name in names:
                    options.append((function(value, values[name]) & full, (outer, [last, name])))
            for result, gate in options:
                if result == target:
                    solutions.append((gates, tree + [gate]))
                following.setdefault(result, tree + [gate])
        if solutions:
            return solutions
        level = following
    return solutions


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--macro", action="append", default=[], help="MASTER:OUTPUT,OUTPUT")
    parser.add_argument("--before", required=True, help="synthesized netlist of the routed function")
    parser.add_argument("--after", required=True, help="synthesized netlist of the new function")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--max-gates", type=int, default=3)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=14)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    # wide patterns: the simulator's width is a module setting
    cone_patch.WIDTH = UNIFORM
    cone_patch.MASK = (1 << UNIFORM) - 1

    cells = {}
    for path in arguments.liberty:
        cells.update(cone_patch.read_liberty(path))

    def compile_all():
        return {master: {pin: cone_patch.compile_function(expression)
                         for pin, expression in cell["outputs"].items() if expression}
                for master, cell in cells.items() if cell["kind"] == "logic"}

    functions = compile_all()
    for item in arguments.macro:
        master, outputs = item.split(":")
        cone_patch.Netlist.macro_outputs[master] = set(outputs.split(","))

    before = cone_patch.Netlist(arguments.before, cells)
    after = cone_patch.Netlist(arguments.after, cells)
    routed = cone_patch.Netlist(arguments.routed, cells)
    report = []

    def say(text):
        print("plan_metal_eco: " + text)
        report.append(text)

    # ------------------------------------------------------------------------
    # Changed points
    # ------------------------------------------------------------------------
    seeds = {}
    before_sim = simulate(before, functions, seeds)
    after_sim = simulate(after, functions, seeds)
    before_states = cone_patch.register_states(before, before_sim)
    after_states = cone_patch.register_states(after, after_sim)
    if set(before_states) != set(after_states):
        sys.exit("plan_metal_eco: the registers differ (%d added, %d removed); a metal-only ECO needs a spare "
                 "flop plan" % (len(set(after_states) - set(before_states)),
                                len(set(before_states) - set(after_states))))
    points = []
    for name in sorted(after_states):
        # Synthesis may gate a register in one netlist and hold it with a
        # multiplexer in the other, so the next state is compared.
        old, new = before_states[name], after_states[name]
        if old["reset"] != new["reset"]:
            sys.exit("plan_metal_eco: the reset of %s changes" % name)
        if old["next"] == new["next"]:
            continue
        if old["enable"] != new["enable"]:
            sys.exit("plan_metal_eco: the clock enable of %s changes" % name)
        points.append(("register", name))
    for port in after.ports["output"]:
        if before_sim.net(port) != after_sim.net(port):
            points.append(("output", port))
    for instance, (master, pins) in after.instances.items():
        if after.kind(instance) != "macro":
            continue
        for pin, net in pins.items():
            if after.macro_output(master, pin):
                continue
            if before_sim.net(before.instances[instance][1][pin]) != after_sim.net(net):
                sys.exit("plan_metal_eco: macro input %s/%s changes" % (instance, pin))
    say("registers compared: %d; outputs compared: %d; patterns: %d uniform"
        % (len(after_states), len(after.ports["output"]), UNIFORM))
    if not points:
        sys.exit("plan_metal_eco: no output or register differs on %d patterns" % UNIFORM)

    # the patterns on which each point differs
    differing = {}
    for point in points:
        old = before_sim.net(point_nets(before, point))
        new = after_sim.net(point_nets(after, point))
        bits = [bit for bit in range(UNIFORM) if ((old ^ new) >> bit) & 1]
        differing[point] = bits
        say("changed %s %s: differs on %d of %d patterns" % (point[0], point[1], len(bits), UNIFORM))

    # ------------------------------------------------------------------------
    # Patterns near the differences
    # ------------------------------------------------------------------------
    keys = sorted(set(start_keys(before)) | set(start_keys(after)) | set(start_keys(routed)))
    for key in keys:
        if key not in seeds:
            seeds[key] = random.getrandbits(UNIFORM)
    all_bits = sorted({bit for bits in differing.values() for bit in bits})[:256]
    near = near_patterns(keys, seeds, all_bits, NEAR)
    width = UNIFORM + NEAR
    cone_patch.WIDTH = width
    cone_patch.MASK = mask = (1 << width) - 1
    functions = compile_all()
    local_seeds = {key: (near[key] << UNIFORM) | seeds[key] for key in keys}
    for key in HELD_LOW:
        if key in local_seeds:
            local_seeds[key] = 0
    before_sim = simulate(before, functions, dict(local_seeds))
    after_sim = simulate(after, functions, dict(local_seeds))
    routed_sim = simulate(routed, functions, dict(local_seeds))

    places = read_places(arguments.def_file)
    groups = read_groups(arguments.groups)
    spares = defaultdict(list)
    for instance, (master, pins) in routed.instances.items():
        match = re.match(r"^(spare_\d+)_", instance)
        if match and master in GATES:
            spares[match.group(1)].append((instance, master))
    say("spare gates in the routed netlist: %d in %d groups" % (sum(len(v) for v in spares.values()), len(spares)))

    # ------------------------------------------------------------------------
    # Each point
    # ------------------------------------------------------------------------
    edits = []
    used = set()
    changed_nets = set()
    freed_nets = set()
    net_count = 0
    for point in points:
        net = point_nets(routed, point)
        wanted = after_sim.net(point_nets(after, point))
        if routed_sim.net(net) != before_sim.net(point_nets(before, point)):
            sys.exit("plan_metal_eco: the routed netlist's %s differs from the first synthesized netlist" % net)
        order = cone_patch.cone(routed, net)
        exclusive = exclusive_cells(routed, net, order, point)
        say("%s: routed cone of %d cells, %d of them feed nothing else" % (point[1], len(order), len(exclusive)))

        # new starts: registers, ports and macro pins that the new cone reads
        # and the old one does not
        def starts(netlist, net):
            found = set()
            for instance in cone_patch.cone(netlist, net) + [None]:
                pins = netlist.instances[instance][1] if instance else {"": net}
                for value in pins.values():
                    driver = netlist.driver.get(value)
                    if driver and (driver[0] == "<port>" or netlist.kind(driver[0]) != "logic"):
                        found.add(driver)
            return found
        new_starts = starts(after, point_nets(after, point)) - starts(before, point_nets(before, point))
        start_nets = []
        for instance, pin in sorted(new_starts):
            if instance == "<port>":
                start_nets.append(pin)
            elif instance in routed.instances:
                start_nets.append(routed.instances[instance][1][pin])
            else:
                sys.exit("plan_metal_eco: new start %s/%s is not in the routed netlist" % (instance, pin))
        say("%s: new starts %s" % (point[1], ", ".join("%s/%s" % start for start in sorted(new_starts))))

        # signals: the new starts and the nets one gate from them
        signals = {}
        for start in start_nets:
            signals[start] = routed_sim.net(start)
            for load, _ in routed.loads.get(start, []):
                if routed.kind(load) != "logic" or load.startswith("spare_"):
                    continue
                master, pins = routed.instances[load]
                for pin in cells[master]["outputs"]:
                    if pin in pins:
                        signals[pins[pin]] = routed_sim.net(pins[pin])
        unique = {}
        for name, value in sorted(signals.items()):
            unique.setdefault(value, name)
        signals = {name: value for value, name in unique.items()}
        say("%s: %d nets carry the new starts' terms" % (point[1], len(signals)))

        candidates = []
        for cut in sorted({pins[pin] for instance in exclusive
                           for pin, pins in [(p, routed.instances[instance][1]) for p in
                                             cells[routed.instances[instance][0]]["inputs"]]
                           if pin in pins}):
            low = evaluate(routed, functions, routed_sim, order, exclusive, net, cut, 0, mask)
            high = evaluate(routed, functions, routed_sim, order, exclusive, net, cut, mask, mask)
            care = low ^ high
            if (low ^ wanted) & ~care & mask:
                continue
            value = ~(wanted ^ high) & mask
            say("%s: cut %s can fix the point, care set %d patterns" % (point[1], cut, bin(care).count("1")))
            pool = dict(signals)
            pool[cut] = routed_sim.net(cut)
            driver = routed.driver.get(cut)
            if driver and driver[0] != "<port>" and routed.kind(driver[0]) == "logic":
                master, pins = routed.instances[driver[0]]
                for pin in cells[master]["inputs"]:
                    for load, _ in routed.loads.get(pins.get(pin), []):
                        if routed.kind(load) != "logic" or load.startswith("spare_"):
                            continue
                        load_master, load_pins = routed.instances[load]
                        for output in cells[load_master]["outputs"]:
                            if output in load_pins:
                                pool.setdefault(load_pins[output], routed_sim.net(load_pins[output]))
            for gates, tree in search(pool, value, care, arguments.max_gates):
                if (tree_value(tree, pool, mask) ^ value) & care:
                    continue
                touched = {source for _, inputs in tree for source in inputs if not isinstance(source, tuple)}
                candidates.append((gates, cut, tree, bin(care).count("1"), len(touched | {cut})))
        if not candidates:
            sys.exit("plan_metal_eco: no net of the cone of %s can be fixed with %d spare gates"
                     % (point[1], arguments.max_gates))
        least = min(candidate[:1] + candidate[4:] for candidate in candidates)
        say("%s: %d fixes found, the smallest with %d spare gates on %d nets"
            % (point[1], len(candidates), least[0], least[1]))

        # the fix with least wire: its inputs' drivers and the moved loads to
        # the nearest group that has the gates free
        def place_of_net(name):
            driver = routed.driver.get(name)
            if driver and driver[0] in places:
                return places[driver[0]]
            return None

        best = None
        for gates, cut, tree, care_bits, touched in candidates:
            if (gates, touched) != least:
                continue
            loads = [(load, pin) for load, pin in routed.loads.get(cut, []) if load in exclusive]
            ends = [places[load] for load, _ in loads if load in places]
            ends += [place for place in (place_of_net(source) for _, inputs in tree for source in inputs
                                         if not isinstance(source, tuple)) if place]
            for group, centre in groups.items():
                free = [(instance, master) for instance, master in spares.get(group, []) if instance not in used]
                masters = [master for master, _ in tree if master != "wire"]
                pick = []
                for master in masters:
                    match = next((item for item in free if item[1] == master and item not in pick), None)
                    if match is None:
                        break
                    pick.append(match)
                if len(pick) != len(masters):
                    continue
                length = sum(abs(x - centre[0]) + abs(y - centre[1]) for x, y in ends)
                key = (length, group, cut)
                if best is None or key < best[0]:
                    best = (key, cut, tree, group, pick, loads, care_bits)
        if best is None:
            sys.exit("plan_metal_eco: no spare group has the gates of %s free" % point[1])
        (length, group, cut), cut, tree, group, pick, loads, care_bits = best
        say("%s: cut %s at %d of its loads, care set %d patterns; group %s at (%.1f, %.1f) um, "
            "%.0f um of Manhattan distance to the pins"
            % (point[1], cut, len(loads), care_bits, group, groups[group][0], groups[group][1], length))

        # edits
        outputs = []
        for index, ((master, inputs), (instance, _)) in enumerate(
                zip([item for item in tree if item[0] != "wire"], pick)):
            used.add((instance, master))
            pins = GATES[master][0]
            out_pin = [pin for pin in cells[master]["outputs"]][0]
            net_count += 1
            new_net = "metal_eco_net_%d" % net_count
            edits.append(("net", new_net))
            edits.append(("use", instance, master, group))
            for pin, source in zip(pins, inputs):
                tie = routed.instances[instance][1].get(pin)
                if tie is None:
                    sys.exit("plan_metal_eco: %s/%s is not connected in the routed netlist" % (instance, pin))
                freed_nets.add(tie)
                edits.append(("free", instance, pin, tie))
                source_net = outputs[source[1]] if isinstance(source, tuple) else source
                edits.append(("connect", instance, pin, source_net))
                if not isinstance(source, tuple):
                    changed_nets.add(source_net)
            edits.append(("connect", instance, out_pin, new_net))
            changed_nets.add(new_net)
            outputs.append(new_net)
            say("%s: %s (%s) %s -> %s" % (point[1], instance, master,
                                         " ".join("%s=%s" % (pin, outputs[source[1]] if isinstance(source, tuple)
                                                              else source) for pin, source in zip(pins, inputs)),
                                         new_net))
        result = outputs[-1] if outputs else tree[0][1][0]
        for load, pin in loads:
            edits.append(("move", load, pin, cut, result))
        changed_nets.add(cut)
        say("%s: %d loads of %s move to %s" % (point[1], len(loads), cut, result))

    # ------------------------------------------------------------------------
    # Check of the edited netlist on fresh patterns
    # ------------------------------------------------------------------------
    random.seed(arguments.seed + 1)
    fresh = {key: random.getrandbits(width) for key in keys}
    bits = sorted({bit for values in differing.values() for bit in values})[:256]
    for key in keys:
        fresh[key] = (near_patterns([key], seeds, bits, NEAR)[key] << UNIFORM) | (fresh[key] >> NEAR)
    # Scan is off in function, as sign-off holds it.
    for key in HELD_LOW:
        if key in fresh:
            fresh[key] = 0
    edited = apply_edits(routed, edits, cells)
    edited_sim = simulate(edited, functions, dict(fresh))
    after_sim = simulate(after, functions, dict(fresh))
    mismatches = []
    for port in after.ports["output"]:
        if edited_sim.net(port) != after_sim.net(port):
            mismatches.append(port)
    after_fresh = cone_patch.register_states(after, after_sim)
    for name, state in sorted(after_fresh.items()):
        master, pins = edited.instances[name]
        data = edited_sim.net(pins["D"])
        enable, _ = edited_sim.clock_enable(pins["CLK"], None)
        own = edited_sim.start_value("register:%s/Q" % name)
        if ((enable & data) | (~enable & own)) & mask != state["next"]:
            mismatches.append(name)
    if mismatches:
        sys.exit("plan_metal_eco: the edited netlist differs on fresh patterns at %s" % ", ".join(mismatches[:10]))
    say("edited netlist equals the new synthesized netlist at %d outputs and %d register inputs on %d fresh "
        "patterns" % (len(after.ports["output"]), len(after_states), width))

    changed = sorted(changed_nets)
    freed = sorted(freed_nets)
    say("nets whose connections change: %d (%s)" % (len(changed), ", ".join(changed)))
    say("tie nets freed of spare inputs: %d (%s)" % (len(freed), ", ".join(freed)))
    say("spare gates used: %d" % len(used))

    with open(arguments.plan, "w") as handle:
        handle.write("# generated by metal/plan_metal_eco.py from %s and %s on %s\n"
                     % (arguments.before, arguments.after, arguments.routed))
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
        for name in changed:
            handle.write("changed\t%s\n" % name)
        for name in freed:
            handle.write("freed\t%s\n" % name)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


def apply_edits(netlist, edits, cells):
    """A copy of the routed netlist with the edits made."""
    copy = cone_patch.Netlist.__new__(cone_patch.Netlist)
    copy.cells = netlist.cells
    copy.ports = netlist.ports
    copy.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    for edit in edits:
        if edit[0] == "connect":
            _, instance, pin, net = edit
            copy.instances[instance][1][pin] = net
        elif edit[0] == "move":
            _, instance, pin, old, new = edit
            if copy.instances[instance][1][pin] != old:
                sys.exit("plan_metal_eco: %s/%s is not on %s" % (instance, pin, old))
            copy.instances[instance][1][pin] = new
    copy.driver = {}
    copy.loads = defaultdict(list)
    for instance, (master, pins) in copy.instances.items():
        outputs = cells[master]["outputs"] if master in cells else None
        for pin, net in pins.items():
            is_output = pin in outputs if outputs is not None else copy.macro_output(master, pin)
            if is_output:
                copy.driver[net] = (instance, pin)
            else:
                copy.loads[net].append((instance, pin))
    for port in copy.ports["input"]:
        copy.driver[port] = ("<port>", port)
    return copy


if __name__ == "__main__":
    main()
