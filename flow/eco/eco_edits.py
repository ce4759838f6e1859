#!/usr/bin/env python3
"""Edits that turn a routed netlist of the old RTL into one of the new RTL.

The old and the new synthesized netlists are simulated side by side from the
same random register, port and macro values. A register pin (data or clock)
of the new netlist whose function differs, or a register that the old one
lacks, is changed. In the modules that the change touches, each register
whose cone differs in structure is also compared by an SMT solver, since
random values seldom hit a wide decode such as a new register's address.

A changed pin takes its cone from the new netlist. Each net of that cone is
first looked for in the routed netlist, among the nets with the same
simulated values, and one that the solver proves equal is used; the rest
become new cells. Net names are not trusted, since the layout's repairs
reuse them. The gates of the routed netlist that then drive nothing are
removed.

Usage: eco_edits.py OLD_SYNTH NEW_SYNTH ROUTED LIBERTY_DIR EDITS REPORT [MODULE_PATH...]
("" for the top)
"""

import fnmatch
import os
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from cells import compile_function, read_functions
from netlist import Netlist, is_buffer, is_clock_gate, is_register
from smt import differing_pins, solve, HELD_PORTS

# Leaf values come in blocks of different densities of ones, so that wide
# decodes (a register address, a counter at its limit) are hit too.
BLOCK = 2048
DENSITIES = ((1, "and"), (2, "and"), (3, "and"), (5, "and"), (2, "or"), (3, "or"), (5, "or"), (1, "and"))
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1
PREFIX = os.environ.get("ECO_PREFIX", "eco1_")

# Register pins rebuilt from the new netlist whatever their function, and
# new cells (such as metal-programmable ties) that are always added as they
# are, with nothing in their fan-out matched to a routed net
FORCED_PINS = os.environ.get("ECO_FORCE_PINS", "").split()
FRESH_CELLS = os.environ.get("ECO_FRESH_CELLS", "").split()
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"


def leaf_value(key):
    if key in HELD_PORTS:
        return 0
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


def cone_nets(netlist, roots):
    """Nets of the combinational cones behind the given nets, the roots too."""
    nets = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or re.match(r"\d+'", net):
            continue
        seen.add(net)
        nets.append(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        master, pins = netlist.insts[driver[0]]
        if is_register(master) or master.startswith("fake"):
            continue
        stack.extend(n for p, n in pins.items() if not netlist.is_output_pin(master, p))
    return nets


def fresh_fanout(netlist, nets):
    """Nets among the given ones that a fresh cell drives, directly or
    through combinational gates."""
    if not FRESH_CELLS:
        return set()
    fresh = set()
    for net in nets:
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or re.match(r"\d+'", current):
                continue
            seen.add(current)
            driver = netlist.drivers.get(current)
            if driver is None or driver[0] is None:
                continue
            master, pins = netlist.insts[driver[0]]
            if any(fnmatch.fnmatchcase(driver[0].lstrip("\\"), pattern) for pattern in FRESH_CELLS):
                fresh.add(net)
                break
            if is_register(master) or master.startswith("fake"):
                continue
            stack.extend(n for p, n in pins.items() if not netlist.is_output_pin(master, p))
    return fresh


def main():
    old_path, new_path, routed_path, liberty_dir, edits_path, report_path = sys.argv[1:7]
    module_paths = set(sys.argv[7:])
    functions = read_functions(liberty_dir)
    old = Netlist(old_path)
    new = Netlist(new_path)
    routed = Netlist(routed_path)
    for netlist in (old, new, routed):
        netlist.functions = functions
    sys.setrecursionlimit(200000)

    # Changed register pins
    old_simulation = Simulation(old, functions)
    new_simulation = Simulation(new, functions)
    new_registers = sorted(i for i, (m, p) in new.insts.items() if is_register(m))
    old_registers = {i for i, (m, p) in old.insts.items() if is_register(m)}
    missing = sorted(old_registers - set(new_registers))
    if missing:
        sys.exit("eco_edits: registers of the old netlist that the new one lacks: %s" % missing[:10])
    added = [r for r in new_registers if r not in old_registers]
    simulated = {(r, pin) for r in new_registers if r in old_registers for pin in ("D", "CLK")
                 if old_simulation.value(old.insts[r][1][pin]) != new_simulation.value(new.insts[r][1][pin])}

    _, old_signature = old.signatures()
    _, new_signature = new.signatures()

    def module_path(register):
        name = register.split("$")[0]
        return name.rsplit(".", 1)[0] if "." in name else ""

    candidates = sorted(r for r in new_registers if r in old_registers and module_path(r) in module_paths
                        and old.register_signature(r, old_signature) != new.register_signature(r, new_signature))
    proved, undecided = differing_pins(old, new, candidates)
    forced = {(r, pin) for r in new_registers if r in old_registers for pin in ("D", "CLK")
              if any(fnmatch.fnmatchcase("%s/%s" % (r.lstrip("\\"), pin), pattern) for pattern in FORCED_PINS)}
    if FORCED_PINS and not forced:
        sys.exit("eco_edits: no register pin matches %s" % FORCED_PINS)
    changed_pins = sorted(simulated | proved | undecided | forced)
    changed = sorted({register for register, pin in changed_pins})
    for register in changed:
        if register not in routed.insts:
            sys.exit("eco_edits: register %s is not in the routed netlist" % register)

    # Nets of the routed netlist equal to nets of the new cones
    roots = [new.insts[r][1][pin] for r in added for pin in ("D", "CLK")]
    roots += [new.insts[r][1][pin] for r, pin in changed_pins]
    needed = cone_nets(new, roots)
    fresh = fresh_fanout(new, needed)
    routed_simulation = Simulation(routed, functions)
    by_value = {}
    gate_outputs = {}
    for net, (inst, pin) in routed.drivers.items():
        if inst is None:
            continue
        master = routed.insts[inst][0]
        if master.startswith(("TIE", "fake")) or is_register(master):
            continue
        value = routed_simulation.value(net)
        if value in (0, MASK):
            continue
        if is_clock_gate(master):
            gate_outputs.setdefault(value, []).append(net)
        else:
            by_value.setdefault(value, []).append(net)
    pairs = []
    for net in needed:
        driver = new.drivers.get(net)
        if driver is None or driver[0] is None or is_register(new.insts[driver[0]][0]):
            continue
        if net in fresh:
            continue
        table = gate_outputs if is_clock_gate(new.insts[driver[0]][0]) else by_value
        for candidate in table.get(new_simulation.value(net), [])[:4]:
            pairs.append((net, candidate))
    answers = solve([(new, net, routed, candidate) for net, candidate in pairs])
    equal = {}
    for (net, candidate), answer in zip(pairs, answers):
        if answer == "unsat":
            equal.setdefault(net, candidate)

    edits = []
    resolved = {}
    new_cells = []

    def routed_port_net(port):
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] is not None:
            master, pins = routed.insts[loads[0][0]]
            if is_buffer(master):
                return pins["Y"]
        return port

    def new_net(net):
        resolved[net] = PREFIX + "net" + net.strip("_\\").replace("$", "_")
        edits.append(("net", resolved[net]))
        return resolved[net]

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
                    new_net(net)
                edits.append(("connect", name, pin, resolved[net]))
        for pin, net in sorted(pins.items()):
            if new.is_output_pin(new.insts[inst][0], pin):
                continue
            if pin == "CLK":
                clock(name, pin, net)
            elif pin == "SE" and is_clock_gate(master):
                # Synthesis ties a gate's test enable low, and the layout
                # joins it to the scan mode as at every other gate
                edits.append(("test_enable", name, pin))
            else:
                edits.append(("connect", name, pin, resolve(net)))
        return name

    def clock(inst, pin, net):
        """Clock pins hang on the routed tree below the net's root (a clock
        port or a start clock gate), or on a new gate's own output."""
        driver = new.drivers[net]
        if driver[0] is None:
            edits.append(("clock", inst, pin, driver[1]))
            return
        if net in equal:
            edits.append(("clock", inst, pin, equal[net]))
            return
        edits.append(("connect", inst, pin, resolve(net)))

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if re.match(r"\d+'", net):
            sys.exit("eco_edits: constant %s in a new cone" % net)
        if net in equal:
            resolved[net] = equal[net]
            return resolved[net]
        inst, pin = new.drivers[net]
        if inst is None:
            resolved[net] = routed_port_net(pin)
            return resolved[net]
        master, pins = new.insts[inst]
        if (is_register(master) or master.startswith("fake")) and inst in routed.insts:
            resolved[net] = routed.insts[inst][1][pin]
            return resolved[net]
        new_net(net)
        add_cell(inst)
        return resolved[net]

    # New registers, then the changed pins of the others
    for register in added:
        resolve(new.insts[register][1]["QN"])
    rewired = []
    for register, pin in changed_pins:
        net = new.insts[register][1][pin]
        before = routed.insts[register][1][pin]
        if pin == "CLK":
            clock(register, pin, net)
        else:
            target = resolve(net)
            if target == before:
                continue
            edits.append(("connect", register, pin, target))
        rewired.append((register, pin, before))

    # Gates of the routed netlist that drive nothing once rewired
    loads = {net: set(items) for net, items in routed.loads.items()}
    for register, pin, net in rewired:
        loads.get(net, set()).discard((register, pin))
    used = {edit[-1] for edit in edits if edit[0] in ("connect", "clock")}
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

    with open(edits_path + ".map", "w") as handle:
        for net, target in sorted(resolved.items()):
            handle.write("%s %s\n" % (net, target))

    with open(report_path, "w") as handle:
        handle.write("registers added %d\n" % len(added))
        handle.write("registers changed %d, pins %d (random values %d, solver %d of %d registers compared, undecided %d)\n"
                     % (len(changed), len(changed_pins), len(simulated), len(proved), len(candidates), len(undecided)))
        if FORCED_PINS:
            handle.write("register pins rebuilt whatever their function %d, nets fed by fresh cells %d\n"
                         % (len(forced), len(fresh)))
        for register, pin in changed_pins:
            handle.write("  changed %s %s\n" % (register, pin))
        handle.write("nets of the new cones %d, found in the routed netlist %d (solver %d of %d pairs)\n"
                     % (len(needed), sum(1 for n in resolved if not resolved[n].startswith(PREFIX)),
                        len(equal), len(pairs)))
        handle.write("cells added %d (of them registers %d)\n" % (len(new_cells), len(added)))
        handle.write("cells removed %d\n" % len(removed))
        for inst in removed:
            handle.write("  removed %s %s\n" % (inst, routed.insts[inst][0]))
        handle.write("clock pins on the tree %d\n" % sum(1 for e in edits if e[0] == "clock"))
    print(open(report_path).read())


if __name__ == "__main__":
    main()
