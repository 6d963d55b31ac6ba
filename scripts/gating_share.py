#!/usr/bin/env python3
# ============================================================================
# gating_share.py
# Share of flops behind a clock gate, per level
# ============================================================================

import argparse
import re
import sys

import gate_netlist


def trace_clock(module, cells, net, drivers, aliases):
    """Follows a clock net back through repeaters.

    Returns (gated, end), where end is the port, cell or net it stops at."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return False, net
        instance, pin = drivers[net]
        cell = cells.get(instance.kind)
        if cell is None:
            return False, instance.name
        if cell.kind == "clock_gate":
            return True, instance.name
        if not cell.is_repeater():
            return False, instance.name
        bits = instance.pins.get(cell.inputs()[0], [])
        if len(bits) != 1:
            return False, instance.name
        net = bits[0]
    return False, net


def level_drivers(module, cells, modules):
    drivers = {}
    for instance in module.instances:
        cell = cells.get(instance.kind)
        if cell is not None:
            for pin in cell.outputs():
                for bit in instance.pins.get(pin, []):
                    drivers[bit] = (instance, pin)
        elif instance.kind in modules:
            for _pin_bit, bit in [pair for direction, name, _msb, _lsb in modules[instance.kind].ports
                                  if direction == "output" and name in instance.pins
                                  for pair in gate_netlist.pin_bits(instance, name, modules[instance.kind])]:
                drivers[bit] = (instance, "output")
        else:
            raise gate_netlist.NetlistError("%s: cell %s of %s is in no Liberty file or netlist"
                                            % (module.name, instance.kind, instance.name))
    aliases = {}
    for left, right in module.assigns:
        for left_bit, right_bit in zip(left, right):
            aliases[left_bit] = right_bit
    return drivers, aliases


# A spare flop (an instance named spare_* whose clock pin is tied through a
# tie cell) is no part of the function, and is counted apart.
def is_spare(instance, end, module, cells):
    if not instance.name.startswith("spare_"):
        return False
    tie = next((other for other in module.instances if other.name == end), None)
    if tie is None or tie.kind not in cells:
        return False
    cell = cells[tie.kind]
    functions = [re.sub(r"[\s\"]", "", cell.functions.get(pin, "")) for pin in cell.outputs()]
    return not cell.inputs() and functions in (["0"], ["1"])


def count_level(module, cells, modules):
    drivers, aliases = level_drivers(module, cells, modules)
    inputs = set(module.port_bits("input"))
    gated = []
    ungated = []
    spares = []
    for instance in module.instances:
        cell = cells.get(instance.kind)
        if cell is None or cell.kind != "flop":
            continue
        clock_bits = instance.pins.get(cell.clock_pins[0], []) if cell.clock_pins else []
        if len(clock_bits) != 1:
            raise gate_netlist.NetlistError("%s: flop %s has no clock connection" % (module.name, instance.name))
        is_gated, end = trace_clock(module, cells, clock_bits[0], drivers, aliases)
        if not is_gated and is_spare(instance, end, module, cells):
            spares.append(instance.name)
        elif is_gated:
            gated.append(instance.name)
        else:
            ungated.append((instance.name, end if end not in inputs else "port " + end))
    return gated, ungated, spares, drivers, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--limit", type=float, required=True, help="least share in per cent")
    arguments = parser.parse_args()

    try:
        cells = gate_netlist.read_liberty(arguments.liberty)
        partition_modules = gate_netlist.read_netlist(arguments.partition)
        top_modules = gate_netlist.read_netlist(arguments.top)
        partition = partition_modules["acq_partition"]
        top = top_modules["hydrangea_acq"]
        modules = dict(partition_modules)
        modules.update(top_modules)

        part_gated, part_ungated, part_spares, _, _ = count_level(partition, cells, modules)
        top_gated, top_ungated, top_spares, top_drivers, top_aliases = count_level(top, cells, modules)
    except (OSError, KeyError, gate_netlist.NetlistError) as error:
        print("FAIL gating-share: cannot run: %s" % error)
        return 1

    # Partition flops that reach the partition's clock pin are gated in the
    # whole block only if the top gates that pin.
    copies = [instance for instance in top.instances if instance.kind == "acq_partition"]
    all_gated = len(top_gated)
    all_flops = len(top_gated) + len(top_ungated)
    for copy in copies:
        clock = copy.pins.get("clk", [])
        top_gates_clock = len(clock) == 1 and trace_clock(top, cells, clock[0], top_drivers, top_aliases)[0]
        reach_pin = sum(1 for _name, end in part_ungated if end == "port clk")
        all_gated += len(part_gated) + (reach_pin if top_gates_clock else 0)
        all_flops += len(part_gated) + len(part_ungated)

    figures = []
    for name, gated, total in (("acq_partition", len(part_gated), len(part_gated) + len(part_ungated)),
                               ("hydrangea_acq", len(top_gated), len(top_gated) + len(top_ungated)),
                               ("all (top and %d partitions)" % len(copies), all_gated, all_flops)):
        share = 100.0 * gated / total if total else 0.0
        figures.append((name, share, total))
        print("gating-share %-28s %6d of %6d flops behind a clock gate (%.2f%%)" % (name, gated, total, share))

    for name, spares in (("acq_partition", part_spares), ("hydrangea_acq", top_spares)):
        print("gating-share %-28s %6d spare flops with a tied clock, counted apart" % (name, len(spares)))

    for name, ungated in (("acq_partition", part_ungated), ("hydrangea_acq", top_ungated)):
        ends = {}
        for _flop, end in ungated:
            ends[end] = ends.get(end, 0) + 1
        for end, count in sorted(ends.items(), key=lambda item: -item[1])[:5]:
            print("gating-share %-28s %6d ungated flops clocked from %s" % (name, count, end))

    # The specification's share is that of all flops of the block; each
    # level's own share is reported beside it.
    failed = [name for name, share, total in figures if total == 0]
    name, share, total = figures[-1]
    if share < arguments.limit:
        failed.append(name)
    summary = ", ".join("%s %.2f%%" % (name.split()[0], share) for name, share, _total in figures)
    if len(copies) != 4:
        failed.append("%d partition copies in the top" % len(copies))
    if failed:
        print("FAIL gating-share: %s (limit %.0f%%; below: %s)" % (summary, arguments.limit, ", ".join(failed)))
        return 1
    print("PASS gating-share: %s (limit %.0f%%)" % (summary, arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
