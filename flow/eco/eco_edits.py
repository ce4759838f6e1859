#!/usr/bin/env python3
"""Edits that turn a routed netlist of the old RTL into one of the new RTL.

The old and the new synthesized netlists are simulated side by side from the
same random register, port and macro values. A register of the new netlist
whose next state or clock differs, or that the old one lacks, is changed.
Its cone is built from the new netlist, reusing every net of the routed
netlist whose cone has the same structure, and the gates of the routed
netlist that then drive nothing are removed.

In the modules that the change touches, each register whose cone differs in
structure is also compared by an SMT solver, since random values seldom hit
a wide decode such as a new register's address.

Usage: eco_edits.py OLD_SYNTH NEW_SYNTH ROUTED LIBERTY_DIR EDITS REPORT [MODULE_PATH...]
("" for the top)
"""

import random
import re
import sys
from collections import Counter

sys.path.insert(0, __import__("os").path.dirname(__file__))
from cells import compile_function, read_functions
from netlist import Netlist, is_buffer, is_clock_gate, is_register
from smt import differing_registers

# Leaf values come in blocks of different densities of ones, so that wide
# decodes (a register address, a counter at its limit) are hit too.
BLOCK = 2048
DENSITIES = ((1, "and"), (2, "and"), (3, "and"), (5, "and"), (2, "or"), (3, "or"), (5, "or"), (1, "and"))
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1
PREFIX = "eco1_"
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def leaf_value(key):
    generator = random.Random(key)
    value = 0
    for terms, kind in DENSITIES:
        block = generator.getrandbits(BLOCK)
        for _ in range(terms - 1):
            other = generator.getrandbits(BLOCK)
            block = block & other if kind == "and" else block | other
        value = (value << BLOCK) | block
    return value


class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            waiting = self._evaluate(current)
            if waiting:
                stack.extend(waiting)
            else:
                stack.pop()
        return self.values[net]

    def _evaluate(self, net):
        netlist = self.netlist
        if re.match(r"\d+'", net):
            self.values[net] = MASK if net.endswith("1") else 0
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            self.values[net] = leaf_value("undriven:" + net)
            return None
        inst, pin = driver
        if inst is None:
            self.values[net] = leaf_value("port:" + pin)
            return None
        master, pins = netlist.insts[inst]
        if is_register(master) or master.startswith("fake"):
            self.values[net] = leaf_value("leaf:%s/%s" % (inst, pin))
            return None
        inputs = {p: n for p, n in pins.items() if not netlist.is_output_pin(master, p)}
        waiting = [n for n in inputs.values() if n not in self.values]
        if waiting:
            return waiting
        values = {p: self.values[n] for p, n in inputs.items()}
        if is_clock_gate(master):
            self.values[net] = values["CLK"] & (values["ENA"] | values["SE"])
            return None
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master][pin])
        self.values[net] = eval(self.compiled[key], {}, {"v": values, "m": MASK})
        return None


def register_value(simulation, inst):
    master, pins = simulation.netlist.insts[inst]
    return tuple(simulation.value(pins[pin]) for pin in ("D", "CLK"))


def main():
    old_path, new_path, routed_path, liberty_dir, edits_path, report_path = sys.argv[1:7]
    module_paths = set(sys.argv[7:])
    functions = read_functions(liberty_dir)
    old = Netlist(old_path)
    new = Netlist(new_path)
    routed = Netlist(routed_path)
    sys.setrecursionlimit(200000)

    # Changed registers
    old_simulation = Simulation(old, functions)
    new_simulation = Simulation(new, functions)
    new_registers = sorted(i for i, (m, p) in new.insts.items() if is_register(m))
    old_registers = {i for i, (m, p) in old.insts.items() if is_register(m)}
    missing = sorted(old_registers - set(new_registers))
    if missing:
        sys.exit("eco_edits: registers of the old netlist that the new one lacks: %s" % missing[:10])
    added = [r for r in new_registers if r not in old_registers]
    simulated = {r for r in new_registers if r in old_registers
                 and register_value(old_simulation, r) != register_value(new_simulation, r)}

    # Registers of the touched modules whose cones differ in structure
    _, old_signature = old.signatures()
    _, new_signature = new.signatures()

    def module_path(register):
        name = register.split("$")[0]
        return name.rsplit(".", 1)[0] if "." in name else ""

    candidates = sorted(r for r in new_registers if r in old_registers and module_path(r) in module_paths
                        and old.register_signature(r, old_signature) != new.register_signature(r, new_signature))
    proved, undecided = differing_registers(old, new, functions, candidates)
    changed = sorted(simulated | proved | undecided)
    for register in added + changed:
        if register not in routed.insts and register not in added:
            sys.exit("eco_edits: register %s is not in the routed netlist" % register)

    # Nets of the routed netlist that carry an old net's cone
    reusable = {}
    for net, (inst, pin) in old.drivers.items():
        if net in routed.drivers and routed.drivers[net][0] is not None:
            reusable.setdefault(old_signature(net), net)

    edits = []
    resolved = {}
    new_cells = []
    clock_requests = []

    def routed_port_net(port):
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] is not None:
            master, pins = routed.insts[loads[0][0]]
            if is_buffer(master):
                return pins["Y"]
        return port

    def add_cell(inst):
        master, pins = new.insts[inst]
        name = PREFIX + inst.strip("\\").replace("$", "_")
        if is_register(master):
            # Registers keep the new netlist's names, by which they pair
            name = inst.replace("[", "\\[").replace("]", "\\]")
            master = SCAN_FLOP
        new_cells.append(name)
        edits.append(("add", name, master))
        for pin, net in sorted(pins.items()):
            if new.is_output_pin(new.insts[inst][0], pin):
                if net not in resolved:
                    resolved[net] = PREFIX + "net" + net.strip("_\\").replace("$", "_")
                    edits.append(("net", resolved[net]))
                edits.append(("connect", name, pin, resolved[net]))
        for pin, net in sorted(pins.items()):
            if new.is_output_pin(new.insts[inst][0], pin):
                continue
            if pin == "CLK":
                clock(name, pin, net)
            else:
                edits.append(("connect", name, pin, resolve(net)))
        return name

    def clock(inst, pin, net):
        """Clock pins hang on the routed tree below the net's root, or on a
        new gate's own output."""
        driver = new.drivers[net]
        if driver[0] is None:
            clock_requests.append((inst, pin, driver[1]))
            edits.append(("clock", inst, pin, driver[1]))
            return
        root = reusable.get(new_signature(net))
        if root is not None and is_clock_gate(routed.insts[routed.drivers[root][0]][0]):
            edits.append(("clock", inst, pin, root))
            return
        edits.append(("connect", inst, pin, resolve(net)))

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if re.match(r"\d+'", net):
            sys.exit("eco_edits: constant %s in a new cone" % net)
        signature = new_signature(net)
        if signature in reusable:
            resolved[net] = reusable[signature]
            return resolved[net]
        inst, pin = new.drivers[net]
        if inst is None:
            resolved[net] = routed_port_net(pin)
            return resolved[net]
        master, pins = new.insts[inst]
        if (is_register(master) or master.startswith("fake")) and inst in routed.insts:
            resolved[net] = routed.insts[inst][1][pin]
            return resolved[net]
        resolved[net] = PREFIX + "net" + net.strip("_\\").replace("$", "_")
        edits.append(("net", resolved[net]))
        add_cell(inst)
        return resolved[net]

    # New registers, then the changed ones' data and clock
    for register in added:
        resolve(new.insts[register][1]["QN"])
    rewired = []
    for register in changed:
        pins = new.insts[register][1]
        old_pins = old.insts[register][1]
        old_values = register_value(old_simulation, register)
        new_values = register_value(new_simulation, register)
        if old_values[0] != new_values[0]:
            target = resolve(pins["D"])
            if target != routed.insts[register][1]["D"]:
                edits.append(("connect", register, "D", target))
                rewired.append((register, "D", routed.insts[register][1]["D"]))
        if old_values[1] != new_values[1]:
            clock(register, "CLK", pins["CLK"])
            rewired.append((register, "CLK", routed.insts[register][1]["CLK"]))

    # Gates of the routed netlist that drive nothing once rewired
    loads = {net: set(items) for net, items in routed.loads.items()}
    for register, pin, net in rewired:
        loads.get(net, set()).discard((register, pin))
    used = {edit[-1] for edit in edits if edit[0] == "connect"}
    removed = []
    pending = [net for register, pin, net in rewired]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in used:
            continue
        driver = routed.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        inst = driver[0]
        master, pins = routed.insts[inst]
        if is_register(master) or master.startswith("fake") or inst in removed:
            continue
        outputs = [n for p, n in pins.items() if routed.is_output_pin(master, p)]
        if any(loads.get(n) or n in used for n in outputs):
            continue
        removed.append(inst)
        for p, n in pins.items():
            if not routed.is_output_pin(master, p):
                loads.get(n, set()).discard((inst, p))
                pending.append(n)
    for inst in removed:
        edits.append(("remove", inst))

    with open(edits_path, "w") as handle:
        handle.write("# Generated by flow/eco/eco_edits.py from %s, %s and %s\n" % (old_path, new_path, routed_path))
        for edit in edits:
            handle.write(" ".join(edit) + "\n")

    with open(report_path, "w") as handle:
        handle.write("registers added %d\n" % len(added))
        handle.write("registers changed %d (random values %d, solver %d of %d compared, undecided %d)\n"
                     % (len(changed), len(simulated), len(proved), len(candidates), len(undecided)))
        for register in changed:
            handle.write("  changed %s\n" % register)
        handle.write("cells added %d (of them registers %d)\n" % (len(new_cells), len(added)))
        handle.write("cells removed %d\n" % len(removed))
        for inst in removed:
            handle.write("  removed %s %s\n" % (inst, routed.insts[inst][0]))
        handle.write("nets reused %d\n" % sum(1 for n, r in resolved.items() if not r.startswith(PREFIX)))
        handle.write("clock pins on the tree %d\n" % sum(1 for e in edits if e[0] == "clock"))
    print(open(report_path).read())


if __name__ == "__main__":
    main()
