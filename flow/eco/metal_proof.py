#!/usr/bin/env python3
"""Proof that a layout netlist after a metal-only edit equals the new synthesis.

Usage: metal_proof.py SYNTH LAYOUT MAPPING LIBERTY_DIR REPORT [--edits EDITS]

LAYOUT is the netlist that the layout stage writes after its pin edits; with
--edits it is the start netlist, and the edits are made on it here. The
spare flops named in MAPPING take the names of the registers that they build.
Every register of the synthesis that the edits can reach (a spare flop of the
map, or a register whose data, clock or clock gate enable lies in the fan-out
of an edited pin) is compared: the same clock port and edge, and the same
next state, taken as "enable ? D : Q" with the enables of the clock gates on
the way, for all values of the registers, macros and ports, the scan enables
held at 0. The solver must prove each one; an undecided one fails.
"""

import subprocess
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from cells import read_functions
from metal_edits import clock_path, read_map
from netlist import Netlist, is_clock_gate, is_register
from smt import Cones, HELD_PORTS

def apply_edits(netlist, path):
    """The layout stage's pin edits, made on the parsed netlist."""
    touched = set()
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "net":
            continue
        if words[0] != "connect" or len(words) != 4:
            sys.exit("metal_proof: edit line not understood: %s" % line.strip())
        cell, pin, net = words[1:]
        master, pins = netlist.insts[cell]
        if pin in pins:
            touched.add(pins[pin])
        pins[pin] = net
        touched.add(net)
    netlist.drivers.clear()
    netlist.loads.clear()
    netlist._index()
    return touched


def rename(netlist, names):
    for old, new in names.items():
        if old not in netlist.insts:
            sys.exit("metal_proof: %s is not in the layout netlist" % old)
        if new in netlist.insts:
            sys.exit("metal_proof: %s is in the layout netlist already" % new)
        netlist.insts[new] = netlist.insts.pop(old)
    netlist.drivers.clear()
    netlist.loads.clear()
    netlist._index()


def reached_registers(netlist, nets):
    """Registers whose pins, or whose clock gates' enables, the nets reach."""
    reached = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            if cell is None:
                continue
            master, pins = netlist.insts[cell]
            if is_register(master):
                # Scan pins are held in function, and unused spare flops
                # have no partner in the synthesis
                if pin in ("D", "CLK") and not cell.startswith("spare_"):
                    reached.add(cell)
                continue
            if master.startswith("fake"):
                continue
            stack.extend(n for p, n in pins.items() if netlist.is_output_pin(master, p))
    return reached


def clock_of(netlist, cones, net):
    """Clock port, inversion and gate enables on the way from a clock pin."""
    path, root = clock_path(netlist, net)
    inverted = sum(1 for cell, master in path if master.startswith(("INV", "CKINV"))) % 2 == 1
    enables = []
    for cell, master in path:
        if is_clock_gate(master):
            pins = netlist.insts[cell][1]
            enables.append("(or %s %s)" % (cones.term(pins["ENA"]), cones.term(pins["SE"])))
    return (None if root in ("undriven", "too deep") else root), inverted, enables


def main():
    arguments = sys.argv[1:]
    edits = None
    if "--edits" in arguments:
        position = arguments.index("--edits")
        edits = arguments[position + 1]
        del arguments[position:position + 2]
    synth_path, layout_path, map_path, liberty_dir, report_path = arguments
    sys.setrecursionlimit(200000)
    functions = read_functions(liberty_dir)
    synth = Netlist(synth_path)
    layout = Netlist(layout_path)
    entries = read_map(map_path)

    # Edited pins: from the edits, or from the map's cells in the written netlist
    if edits:
        touched = apply_edits(layout, edits)
    else:
        touched = set()
        for number, kind, name, cell, assignments in entries:
            pins = layout.insts[cell][1]
            touched.update(pins[p] for p in assignments if p in pins)
    names = {cell: name for number, kind, name, cell, assignments in entries if kind == "register"}
    rename(layout, names)
    for netlist in (synth, layout):
        netlist.functions = functions

    reached = reached_registers(layout, touched) | set(names.values())
    missing = sorted(r for r in reached if r not in synth.insts)
    lacking = sorted(r for r, (m, p) in synth.insts.items() if is_register(m) and r not in layout.insts)
    if missing or lacking:
        sys.exit("metal_proof: registers without a partner: layout %s, synthesis %s" % (missing[:5], lacking[:5]))

    leaves = {}
    synth_cones = Cones(synth, functions, "s", leaves)
    layout_cones = Cones(layout, functions, "l", leaves)
    queries = []
    failures = []
    for register in sorted(reached):
        terms = []
        for netlist, cones in ((synth, synth_cones), (layout, layout_cones)):
            pins = netlist.insts[register][1]
            port, inverted, enables = clock_of(netlist, cones, pins["CLK"])
            state = "(not %s)" % cones._leaf("leaf:%s/QN" % register)
            enable = "(and %s)" % " ".join(enables) if enables else "true"
            terms.append((port, inverted, "(ite %s %s %s)" % (enable, cones.term(pins["D"]), state), enable))
        (synth_port, synth_inverted, synth_next, _), (layout_port, layout_inverted, layout_next, _) = terms
        if synth_port != layout_port or synth_inverted != layout_inverted or synth_port is None:
            failures.append("%s: clock %s%s in the synthesis, %s%s in the layout" % (
                register, "inverted " if synth_inverted else "", synth_port,
                "inverted " if layout_inverted else "", layout_port))
            continue
        queries.append((register, synth_next, layout_next, terms[0][3], terms[1][3]))

    script = ["(set-option :timeout 60000)"]
    script += ["(declare-const %s Bool)" % name for name in leaves.values()]
    script += ["(assert (not %s))" % leaves[key] for key in HELD_PORTS if key in leaves]
    script += synth_cones.lines + layout_cones.lines
    # Next state, then, for the reason of a difference, the gate enables alone
    for register, synth_next, layout_next, synth_enable, layout_enable in queries:
        script.append("(push)(assert (not (= %s %s)))(check-sat)(pop)" % (synth_next, layout_next))
        script.append("(push)(assert (not (= %s %s)))(check-sat)(pop)" % (synth_enable, layout_enable))
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True)
    replies = result.stdout.split()
    if len(replies) != 2 * len(queries):
        sys.exit("metal_proof: the solver answered %d of %d queries: %s" % (len(replies), 2 * len(queries), result.stderr[-300:]))
    answers = replies[0::2]
    enables = replies[1::2]

    proved = 0
    with open(report_path, "w") as handle:
        handle.write("Edited nets %d; registers reached %d (spare flops of the map %d)\n" % (
            len(touched), len(reached), len(names)))
        for (register, *_), answer, enable in zip(queries, answers, enables):
            verdict = {"unsat": "equal", "sat": "DIFFERS"}.get(answer, "UNDECIDED")
            proved += answer == "unsat"
            notes = []
            if register in names.values():
                notes.append("spare %s" % next(c for c, n in names.items() if n == register))
            if answer != "unsat" and enable == "sat":
                notes.append("clock gate enable differs")
            handle.write("  %-9s %s%s\n" % (verdict, register, " (%s)" % ", ".join(notes) if notes else ""))
        for failure in failures:
            handle.write("  CLOCK     %s\n" % failure)
        passed = proved == len(reached)
        handle.write("%s: %d of %d registers proved equal to the synthesis\n" % (
            "METAL PROOF PASS" if passed else "METAL PROOF FAIL", proved, len(reached)))
    print(open(report_path).read())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
