#!/usr/bin/env python3
# ============================================================================
# cone_patch.py
# Functional ECO edits from two synthesized netlists
# ============================================================================
"""Compare the released and the patched synthesized netlists register by
register, and write the edits that copy the changed registers' fan-in cones
from the patched netlist into the routed netlist.

Each register's next state is simulated on random values of every register
output, input port and macro output, with its clock enables folded in, so
that a netlist that gates a register where the other holds it with a
multiplexer still compares equal. The equivalence check of the ECO'd netlist
against the patched RTL is the proof; this script only finds what to copy.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            name = match.group(1)
            cells[name] = {"inputs": [], "outputs": {}, "kind": "logic"}
        elif name:
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
            elif pin and text.startswith("direction"):
                direction = text.split(":")[1].strip(' ";')
                if direction == "input":
                    cells[name]["inputs"].append(pin)
                elif direction == "output":
                    cells[name]["outputs"].setdefault(pin, None)
            elif pin and text.startswith("function"):
                cells[name]["outputs"][pin] = text.split(":", 1)[1].strip(' ";')
            elif re.match(r'(ff|latch|statetable)\s*\(', text) or text.startswith("clock_gating_integrated_cell"):
                cells[name]["kind"] = "gate" if "clock_gating" in text or "statetable" in text else "register"
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    return cells


def compile_function(expression):
    """Liberty Boolean expression to a Python function on masked integers.

    Precedence, highest first: ! and ', then ^, then & (or * or a blank),
    then | (or +)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!&|^*+()']|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "!":
            value = "(MASK ^ %s)" % atom()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError("unbalanced %s" % expression)
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    def exclusive():
        value = atom()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, atom())
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            value = "(%s & %s)" % (value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value = "(%s | %s)" % (value, conjunction())
        return value

    source = disjunction()
    if position[0] != len(tokens):
        raise ValueError("cannot read %s" % expression)
    return eval("lambda v: " + source, {"MASK": MASK})


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def split_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {"input": [], "output": []}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = text[text.index("module"):]
        for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = [int(x) for x in width[1:-1].split(":")]
                    for bit in range(low, high + 1):
                        self.ports[direction].append("%s[%d]" % (name, bit))
                else:
                    self.ports[direction].append(name)
        pattern = re.compile(r"^\s*([\w]+)\s+(\\\S+|[\w]+)\s*\((.*?)\);", re.S | re.M)
        for master, instance, body in pattern.findall(module):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            instance = clean(instance)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                names = [clean(item) for item in split_names(value) if item.strip()]
                if len(names) == 1 and not value.strip().startswith("{"):
                    pins[pin] = names[0]
                else:
                    for index, net in enumerate(names):
                        pins["%s[%d]" % (pin, len(names) - 1 - index)] = net
            self.instances[instance] = (master, pins)
            outputs = cells[master]["outputs"] if master in cells else None
            for pin, net in pins.items():
                if outputs is not None:
                    is_output = pin in outputs
                else:
                    is_output = self.macro_output(master, pin)
                if is_output:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in self.ports["input"]:
            self.driver[port] = ("<port>", port)

    macro_outputs = {}

    def macro_output(self, master, pin):
        base = pin.split("[")[0]
        return base in self.macro_outputs.get(master, ())

    def kind(self, instance):
        master = self.instances[instance][0]
        if master in self.cells:
            return self.cells[master]["kind"]
        return "macro"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulator:
    """Random values on every cone start, named so that two netlists agree."""

    def __init__(self, netlist, functions, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.seed_values = seed_values

    def start_value(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(WIDTH)
        return self.seed_values[key]

    def net(self, name):
        if name in self.values:
            return self.values[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.start_value("undriven:" + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance == "<port>":
                self.values[current] = self.start_value("port:" + pin)
                stack.pop()
                continue
            kind = self.netlist.kind(instance)
            if kind != "logic":
                self.values[current] = self.start_value("%s:%s/%s" % (kind, instance, pin))
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            missing = [pins[p] for p in self.netlist.cells[master]["inputs"] if pins.get(p) is not None
                       and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p]] for p in self.netlist.cells[master]["inputs"] if p in pins}
            self.values[current] = self.functions[master][pin](inputs) & MASK
            stack.pop()
        return self.values[name]

    def clock_enable(self, net, register_clocks):
        """Enable of the gates between a clock port and a register's clock pin."""
        enable = MASK
        seen = 0
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return enable, net
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            kind = self.netlist.kind(instance)
            if kind == "gate":
                gate = self.net(pins["GATE"]) | self.net(pins["SCE"])
                enable &= gate
                net = pins["CLK"]
            elif kind == "logic" and len(self.netlist.cells[master]["inputs"]) == 1:
                net = pins[self.netlist.cells[master]["inputs"][0]]
            else:
                return enable, "%s/%s" % (instance, pin)
            seen += 1
            if seen > 64:
                raise RuntimeError("clock path of %s does not end" % net)


def register_states(netlist, simulator):
    states = {}
    for instance, (master, pins) in netlist.instances.items():
        if netlist.kind(instance) != "register":
            continue
        own = simulator.start_value("register:%s/Q" % instance)
        data = simulator.net(pins["D"])
        enable, root = simulator.clock_enable(pins["CLK"], None)
        reset = simulator.net(pins["RESET_B"]) if "RESET_B" in pins else MASK
        states[instance] = {
            "next": (enable & data) | ((MASK ^ enable) & own),
            "data": data,
            "enable": enable,
            "root": root,
            "reset": reset,
        }
    return states


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def cone(netlist, net):
    """Cells between net and its starts, drivers first."""
    order = []
    seen = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "<port>":
            continue
        instance, pin = driver
        if netlist.kind(instance) != "logic":
            continue
        master, pins = netlist.instances[instance]
        if expanded:
            if instance not in seen:
                seen.add(instance)
                order.append(instance)
            continue
        if instance in seen:
            continue
        stack.append((current, True))
        for input_pin in netlist.cells[master]["inputs"]:
            if input_pin in pins:
                stack.append((pins[input_pin], False))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--macro", action="append", default=[], help="MASTER:OUTPUT,OUTPUT")
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=12)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    functions = {}
    for master, cell in cells.items():
        if cell["kind"] == "logic":
            functions[master] = {pin: compile_function(expression) for pin, expression in cell["outputs"].items()
                                 if expression}
    for item in arguments.macro:
        master, outputs = item.split(":")
        Netlist.macro_outputs[master] = set(outputs.split(","))

    released = Netlist(arguments.released, cells)
    patched = Netlist(arguments.patched, cells)
    routed = Netlist(arguments.routed, cells)

    seeds = {}
    released_states = register_states(released, Simulator(released, functions, seeds))
    patched_simulator = Simulator(patched, functions, seeds)
    patched_states = register_states(patched, patched_simulator)
    released_simulator = Simulator(released, functions, seeds)

    report = []
    changed = []
    added = []
    for name, state in sorted(patched_states.items()):
        before = released_states.get(name)
        if before is None:
            added.append(name)
        elif before["next"] != state["next"] or before["reset"] != state["reset"]:
            changed.append(name)
    removed = sorted(set(released_states) - set(patched_states))

    # outputs and macro inputs must not change
    for port in released.ports["output"]:
        if port in patched.driver and released_simulator.net(port) != patched_simulator.net(port):
            sys.exit("cone_patch: output %s changes, which this ECO does not handle" % port)
    for instance, (master, pins) in patched.instances.items():
        if patched.kind(instance) != "macro" or instance not in released.instances:
            continue
        old_pins = released.instances[instance][1]
        for pin, net in pins.items():
            if patched.macro_output(master, pin) or pin not in old_pins:
                continue
            if patched_simulator.net(net) != released_simulator.net(old_pins[pin]):
                sys.exit("cone_patch: macro input %s/%s changes, which this ECO does not handle" % (instance, pin))
    if removed:
        sys.exit("cone_patch: registers removed: %s" % " ".join(removed))

    # gates whose enables changed, and registers whose data changed
    gate_edits = {}
    data_edits = []
    for name in changed:
        before = released_states[name]
        after = patched_states[name]
        if before["reset"] != after["reset"]:
            sys.exit("cone_patch: reset of %s changes, which this ECO does not handle" % name)
        if before["data"] != after["data"]:
            data_edits.append(name)
        if before["enable"] != after["enable"]:
            clock = patched.instances[name][1]["CLK"]
            gate = patched.driver[clock][0]
            if patched.kind(gate) != "gate":
                sys.exit("cone_patch: enable of %s changes without a gate of its own" % name)
            gate_edits[gate] = patched.instances[gate][1]["GATE"]

    # every register behind a changed gate must want the new enable
    for gate in gate_edits:
        clock = patched.instances[gate][1]["GCLK"]
        behind = [instance for instance, pin in patched.loads[clock]]
        for register in behind:
            if register not in changed and register in released_states:
                sys.exit("cone_patch: gate %s also clocks unchanged register %s" % (gate, register))

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------
    edits = []
    new_cells = 0
    created = {}
    net_count = [0]

    def new_net():
        net_count[0] += 1
        return "eco_net_%d" % net_count[0]

    def routed_start(net):
        """Routed net that carries the patched netlist's cone start."""
        instance, pin = patched.driver[net]
        if instance == "<port>":
            port_loads = routed.loads.get(pin, [])
            if len(port_loads) == 1 and routed.kind(port_loads[0][0]) == "logic":
                buffer_instance = port_loads[0][0]
                master, pins = routed.instances[buffer_instance]
                output = list(cells[master]["outputs"])[0]
                return pins[output]
            return pin
        if instance in created:
            return created[instance]
        if instance not in routed.instances:
            sys.exit("cone_patch: cone start %s is not in the routed netlist" % instance)
        return routed.instances[instance][1][pin]

    names = {}
    mapped = {}

    def copy_cone(net, target):
        """Cells of net's cone under new names, each copied once; returns the
        routed net that carries net and the number of cells copied for it."""
        nonlocal new_cells
        order = [instance for instance in cone(patched, net) if instance not in names]
        for instance in order:
            master, pins = patched.instances[instance]
            names[instance] = "eco_cell_%d" % (new_cells + 1)
            new_cells += 1
            edits.append(("cell", names[instance], master, instance))

        def mapped_net(value):
            if value in mapped:
                return mapped[value]
            driver = patched.driver.get(value)
            if driver is not None and driver[0] in names:
                mapped[value] = new_net()
                edits.append(("net", mapped[value]))
            else:
                mapped[value] = routed_start(value)
            return mapped[value]

        for instance in order:
            master, pins = patched.instances[instance]
            for pin, value in pins.items():
                edits.append(("connect", names[instance], pin, mapped_net(value)))
        return mapped_net(net), len(order)

    report.append("registers compared: %d released, %d patched" % (len(released_states), len(patched_states)))
    report.append("registers whose next state changes: %d" % len(changed))
    for name in changed:
        report.append("  changed %s" % name)
    report.append("registers added: %d" % len(added))
    for name in added:
        report.append("  added %s" % name)

    # new registers first, so that cones can start at them
    for name in added:
        master, pins = patched.instances[name]
        created[name] = new_net()
        edits.append(("net", created[name]))
        edits.append(("register", name, master))
        edits.append(("connect", name, "Q", created[name]))
    for name in added:
        master, pins = patched.instances[name]
        data, count = copy_cone(pins["D"], name)
        edits.append(("connect", name, "D", data))
        report.append("  %s: data cone of %d cells" % (name, count))
        # clock, reset and scan chain come from a register of the cone on
        # the same clock and reset
        clock_driver = patched.driver[pins["CLK"]][0]
        clock_neighbour = next((register for register in cone_registers(patched, pins["D"])
                                if patched.instances[register][1]["CLK"] == pins["CLK"]
                                and patched_states[register]["reset"] == patched_states[name]["reset"]
                                and register in routed.instances), None)
        if clock_neighbour is None:
            sys.exit("cone_patch: no routed register of the cone shares the clock and reset of %s" % name)
        edits.append(("connect_like", name, "RESET_B", clock_neighbour, "RESET_B"))
        if patched.kind(clock_driver) == "gate" and clock_driver not in routed.instances:
            sys.exit("cone_patch: the clock gate %s of %s is new" % (clock_driver, name))
        edits.append(("connect_like", name, "CLK", clock_neighbour, "CLK"))
        edits.append(("scan", name, clock_neighbour))

    for name in data_edits:
        master, pins = patched.instances[name]
        data, count = copy_cone(pins["D"], name)
        edits.append(("reconnect", name, "D", data))
        report.append("  %s: data cone of %d cells" % (name, count))

    for gate, net in sorted(gate_edits.items()):
        if gate not in routed.instances:
            sys.exit("cone_patch: gate %s is not in the routed netlist" % gate)
        enable, count = copy_cone(net, gate)
        edits.append(("reconnect", gate, "GATE", enable))
        report.append("  %s: enable cone of %d cells" % (gate, count))

    report.append("cells copied: %d" % new_cells)
    report.append("registers added: %d" % len(added))

    with open(arguments.edits, "w") as handle:
        handle.write("# generated by eco/cone_patch.py from %s and %s\n" % (arguments.released, arguments.patched))
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def cone_registers(netlist, net):
    starts = []
    for instance in cone(netlist, net) + [None]:
        pins = netlist.instances[instance][1] if instance else {"": net}
        for value in pins.values():
            driver = netlist.driver.get(value)
            if driver and driver[0] != "<port>" and netlist.kind(driver[0]) == "register":
                if driver[0] not in starts:
                    starts.append(driver[0])
    return starts


if __name__ == "__main__":
    main()
