#!/usr/bin/env python3
"""Pin edits of a metal-only change, from a hand-written map onto spare cells.

Usage: metal_edits.py MAPPING ROUTED_NETLIST EDITS USED REPORT

The map names, for each new register, gate and gate input, the spare cell
that builds it and the nets on its pins (see its header). The edits come out
as lines for the layout stage ("net NAME", "connect CELL PIN NET"), the used
spare cells as a list for the project's checks, and a report of each new
register and gate with its cluster, clock gate and the nets that it reads.
No cell is added, removed or changed: a map line that would need one stops
the run.
"""

import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from netlist import Netlist, is_clock_gate, is_register

CLUSTER = re.compile(r"^(spare_c\d{3})_")
NEW_NET = re.compile(r"^eco3_[A-Za-z0-9_]+$")
LOGIC_ROLES = {"HB1": "delay", "TIEHI": "tie", "TIELO": "tie"}


class MapError(Exception):
    pass


def read_map(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "register":
            if len(words) < 4:
                raise MapError("%s:%d: register needs a name, a spare flop and its pins" % (path, number))
            name, cell, pins = words[1], words[2], words[3:]
        elif kind in ("gate", "logic", "rewire"):
            if len(words) < 3:
                raise MapError("%s:%d: %s needs a cell and its pins" % (path, number, kind))
            name, cell, pins = None, words[1], words[2:]
        else:
            raise MapError("%s:%d: unknown line kind %s" % (path, number, kind))
        assignments = {}
        for item in pins:
            if "=" not in item:
                raise MapError("%s:%d: %s is not PIN=NET" % (path, number, item))
            pin, net = item.split("=", 1)
            if pin in assignments:
                raise MapError("%s:%d: pin %s given twice" % (path, number, pin))
            assignments[pin] = net
        entries.append((number, kind, name, cell, assignments))
    return entries


def driver_of(netlist, net):
    driver = netlist.drivers.get(net)
    return driver if driver and driver[0] is not None else None


def clock_path(netlist, net):
    """Cells from a clock pin's net up to the port, as (cell, master)."""
    path = []
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return path, "undriven"
        if driver[0] is None:
            return path, driver[1]
        cell = driver[0]
        master, pins = netlist.insts[cell]
        path.append((cell, master))
        if is_clock_gate(master):
            net = pins["CLK"]
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pins["A"]
        else:
            return path, "cell " + cell
    return path, "too deep"


def main():
    map_path, routed_path, edits_path, used_path, report_path = sys.argv[1:6]
    entries = read_map(map_path)
    routed = Netlist(routed_path)

    def cell_pins(cell):
        if cell not in routed.insts:
            raise MapError("cell %s is not in the layout" % cell)
        return routed.insts[cell]

    def cluster_of(cell):
        match = CLUSTER.match(cell)
        return match.group(1) if match else "-"

    new_nets = {}
    edits = []
    used = []
    seen_cells = set()
    touched_pins = set()

    def resolve(cell, net, number):
        if net in ("@high", "@low"):
            cluster = cluster_of(cell)
            if cluster == "-":
                raise MapError("line %d: %s has no cluster for %s" % (number, cell, net))
            name = "%s_%s" % (cluster, net[1:])
            if name not in routed.drivers:
                raise MapError("line %d: tie net %s is not in the layout" % (number, name))
            return name
        if net.startswith("$"):
            target, _, pin = net[1:].rpartition(".")
            master, pins = cell_pins(target)
            if pin not in pins:
                raise MapError("line %d: %s has no net on pin %s" % (number, target, pin))
            return pins[pin]
        if NEW_NET.match(net):
            return net
        if net not in routed.drivers:
            raise MapError("line %d: net %s has no driver in the layout" % (number, net))
        return net

    # Every pin of the map, resolved against the 1.2 layout
    plan = []
    for number, kind, name, cell, assignments in entries:
        master, pins = cell_pins(cell)
        if kind != "rewire":
            if not cell.startswith("spare_"):
                raise MapError("line %d: %s is not a spare cell" % (number, cell))
            if cell in seen_cells:
                raise MapError("line %d: spare %s is used twice" % (number, cell))
            seen_cells.add(cell)
        if kind == "register" and not is_register(master):
            raise MapError("line %d: %s is a %s, not a flop" % (number, cell, master))
        if kind == "gate" and (not is_clock_gate(master) or set(assignments) != {"ENA"}):
            raise MapError("line %d: a gate line moves the ENA pin of a clock gate" % number)
        if kind == "logic":
            inputs = {p for p in pins if not routed.is_output_pin(master, p)}
            outputs = {p for p in pins if routed.is_output_pin(master, p)} | \
                      {p for p in assignments if routed.is_output_pin(master, p)}
            missing = inputs - set(assignments)
            if missing:
                raise MapError("line %d: %s keeps input %s on its tie" % (number, cell, sorted(missing)))
            if not outputs <= set(assignments):
                raise MapError("line %d: %s has no net for output %s" % (number, cell, sorted(outputs)))
        for pin, net in assignments.items():
            if pin in ("CLK", "SI", "SE"):
                raise MapError("line %d: %s/%s is a clock or scan pin, which a metal-only change keeps" % (number, cell, pin))
            if pin not in pins and not routed.is_output_pin(master, pin) and kind == "rewire":
                raise MapError("line %d: %s has no pin %s" % (number, cell, pin))
            if (cell, pin) in touched_pins:
                raise MapError("line %d: pin %s/%s moved twice" % (number, cell, pin))
            touched_pins.add((cell, pin))
            target = resolve(cell, net, number)
            if routed.is_output_pin(master, pin):
                if not NEW_NET.match(target):
                    raise MapError("line %d: output %s/%s must drive a new net" % (number, cell, pin))
                if target in new_nets:
                    raise MapError("line %d: net %s has two drivers" % (number, target))
                if pins.get(pin):
                    raise MapError("line %d: output %s/%s already drives %s" % (number, cell, pin, pins[pin]))
                new_nets[target] = (cell, pin)
            plan.append((number, kind, name, cell, master, pin, target, pins.get(pin)))

    for number, kind, name, cell, master, pin, target, before in plan:
        if NEW_NET.match(target) and target not in new_nets:
            raise MapError("line %d: new net %s has no driver in the map" % (number, target))

    # Edits: new nets first, then the pins
    for net in sorted(new_nets):
        edits.append("net %s" % net)
    for number, kind, name, cell, master, pin, target, before in plan:
        if before == target:
            continue
        edits.append("connect %s %s %s" % (cell, pin, target))

    # Used spares and the report
    gate_enables = {}
    for number, kind, name, cell, assignments in entries:
        if kind == "gate":
            gate_enables[cell] = assignments["ENA"]
    for number, kind, name, cell, assignments in entries:
        if kind == "rewire":
            continue
        master = routed.insts[cell][0]
        if kind == "register":
            role, what = "register", name.split("$")[0]
        elif kind == "gate":
            role, what = "gate", "tie" if assignments["ENA"] == "@high" else resolve(cell, assignments["ENA"], number)
        else:
            role = next((r for prefix, r in LOGIC_ROLES.items() if master.startswith(prefix)), "logic")
            what = assignments.get("Y") or assignments.get("H") or assignments.get("L") or "-"
        used.append((cell, master, cluster_of(cell), role, what))

    with open(edits_path, "w") as handle:
        handle.write("# Generated by flow/eco/metal_edits.py from %s and %s\n" % (map_path, routed_path))
        handle.write("\n".join(edits) + "\n")

    with open(used_path, "w") as handle:
        handle.write("# Generated by flow/eco/metal_edits.py from %s: spare cells that the change uses\n" % map_path)
        handle.write("# instance master cluster role what\n")
        for row in used:
            handle.write("%s %s %s %s %s\n" % row)

    with open(report_path, "w") as handle:
        handle.write("Registers\n")
        for number, kind, name, cell, assignments in entries:
            if kind != "register":
                continue
            cluster = cluster_of(cell)
            path, root = clock_path(routed, routed.insts[cell][1]["CLK"])
            gates = [c for c, m in path if is_clock_gate(m)]
            spare_gate = "%s_gate" % cluster
            enable = gate_enables.get(spare_gate)
            enable = "hold flop (unchanged)" if enable is None else resolve(spare_gate, enable, number)
            above = [g for g in gates if g != spare_gate]
            reads = sorted({resolve(cell, n, number) for p, n in assignments.items()})
            handle.write("  %s: %s (cluster %s), clock %s through %s (enable %s)%s; D reads %s\n" % (
                name.split("$")[0], cell, cluster, root, spare_gate, enable,
                ", below %s" % " ".join(above) if above else ", no gate above it", " ".join(reads)))
        handle.write("Gates\n")
        for number, kind, name, cell, assignments in entries:
            if kind == "gate":
                handle.write("  %s: ENA from %s to %s\n" % (cell, routed.insts[cell][1].get("ENA"),
                                                           resolve(cell, assignments["ENA"], number)))
        handle.write("Logic\n")
        for number, kind, name, cell, assignments in entries:
            if kind == "logic":
                master = routed.insts[cell][0]
                inputs = ["%s=%s" % (p, resolve(cell, n, number)) for p, n in sorted(assignments.items())
                          if not routed.is_output_pin(master, p)]
                outputs = [n for p, n in assignments.items() if routed.is_output_pin(master, p)]
                handle.write("  %s %s -> %s reads %s\n" % (cell, master, " ".join(outputs), " ".join(inputs)))
        handle.write("Start cells rewired\n")
        for number, kind, name, cell, assignments in entries:
            if kind == "rewire":
                for pin, net in sorted(assignments.items()):
                    handle.write("  %s/%s from %s to %s\n" % (cell, pin, routed.insts[cell][1].get(pin),
                                                             resolve(cell, net, number)))
        clusters = sorted({cluster_of(cell) for cell, *_ in used} - {"-"})
        kinds = {}
        for row in used:
            kinds[row[3]] = kinds.get(row[3], 0) + 1
        handle.write("Spare cells used %d (%s) in %d clusters: %s\n" % (
            len(used), ", ".join("%s %d" % item for item in sorted(kinds.items())), len(clusters), " ".join(clusters)))
        handle.write("New nets %d, pin edits %d, cells added 0, removed 0\n" % (
            len(new_nets), sum(1 for e in edits if e.startswith("connect"))))
    print(open(report_path).read())


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        sys.exit("metal_edits: %s" % error)
