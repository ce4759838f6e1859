# Original against mutated unit: cut check, signal correspondence and the model left for PDR
# Run as yosys -y tests/mutant_equiv/proof.py, with MUTANT_EQUIV_WORK set to the case folder

import glob
import json
import os
import sys

from pyosys import libyosys as ys

work = os.environ["MUTANT_EQUIV_WORK"]
unit_file = os.environ.get("MUTANT_EQUIV_UNIT", "tests/mutant_equiv/pixel_correction.sv")
unit_top = os.path.splitext(os.path.basename(unit_file))[0]
inside_file = os.environ.get("MUTANT_EQUIV_INSIDE", "")
reset_cycles = int(os.environ.get("MUTANT_EQUIV_RESET_CYCLES") or 0)

with open("design.json") as handle:
    design_info = json.load(handle)
block_top = design_info["top"]
rtl_files = design_info["files"]
cell_models = sorted(glob.glob("sim/*.v") + glob.glob("sim/*.sv"))

GATE_PORTS = {"\\CLK", "\\ENA", "\\SE", "\\GCLK"}
FLOP_TYPES = {"$dff"}
serial = 0


def fail(message):
    print(f"MUTANT-EQUIV ERROR: {message}", flush=True)
    sys.exit(1)


def run(design, command):
    ys.run_pass(command, design)


def new_id(kind):
    global serial
    serial += 1
    return ys.IdString(f"$proof${kind}${serial}")


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def read_rtl(design, side, top, options=""):
    for model in cell_models:
        run(design, f"read_verilog -sv -lib {model}")
    sources = " ".join(f"{work}/{side}/{path}" for path in rtl_files)
    run(design, f"read_slang --top {top} --ignore-timing --ignore-assertions {options} {sources} {unit_file}")
    run(design, f"hierarchy -top {top}")
    run(design, "proc")


def is_box(design, cell_type):
    module = design.module(cell_type)
    return module is not None and module.get_bool_attribute(ys.IdString("\\blackbox"))


def box_ports(design, cell_type):
    return {name.str() for name in design.module(cell_type).ports}


# Net aliases
# Flattening leaves $buf cells and direct connections between wires, so bits
# are compared by a union of aliases rather than by wire name.
class Nets:
    def __init__(self, module):
        self.parent = {}
        self.bit = {}
        for left, right in module.connections():
            self.join(left, right)
        for cell in module.cells_.values():
            if cell.type.str() == "$buf":
                self.join(port(cell, "\\A"), port(cell, "\\Y"))

    def key(self, bit):
        if bit.wire is None:
            return ("const", str(bit.data))
        return (bit.wire.name.str(), bit.offset)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[key] = root
        return root

    def join(self, left, right):
        for a, b in zip(left.bits(), right.bits()):
            ka, kb = self.key(a), self.key(b)
            self.bit.setdefault(ka, a)
            self.bit.setdefault(kb, b)
            ra, rb = self.find(ka), self.find(kb)
            if ra != rb:
                self.parent[ra] = rb

    def net(self, sig):
        assert sig.size() == 1
        bit = sig.bits()[0]
        self.bit.setdefault(self.key(bit), bit)
        return self.find(self.key(bit))


# Cut check
# The unit stands for its part of the block only if the block joins its
# instances exactly as the unit does, and nothing else in the block reads a
# link that the unit keeps inside.
def pin_map(module, types):
    pins = {}
    for cell in module.cells_.values():
        base = cell.type.str().split("$")[0]
        if base not in types:
            continue
        if base in pins:
            fail(f"{module.name.str()} holds more than one {base}")
        pins[base] = cell
    return pins


def check_cut(design_block, design_unit):
    unit = design_unit.module(ys.IdString("\\" + unit_top))
    block = design_block.module(ys.IdString("\\" + block_top))
    unit_nets = Nets(unit)
    block_nets = Nets(block)
    types = {cell.type.str().split("$")[0] for cell in unit.cells_.values()
             if not cell.type.str().startswith("$")}
    unit_cells = pin_map(unit, types)
    block_cells = pin_map(block, types)
    if set(block_cells) != types:
        fail(f"{block_top} lacks {sorted(types - set(block_cells))}")

    # Same elaboration, parameters included
    def size(design, cell_type):
        module = design.module(cell_type)
        if module is None or module.get_bool_attribute(ys.IdString("\\blackbox")):
            return 1
        return sum(size(design, cell.type) for cell in module.cells_.values())

    for base, cell in unit_cells.items():
        unit_size = size(design_unit, cell.type)
        block_size = size(design_block, block_cells[base].type)
        if unit_size != block_size:
            fail(f"{base[1:]} elaborates to {block_size} cells in {block_top} and {unit_size} in the unit")

    unit_ports = set()
    for wire in unit.wires_.values():
        if wire.port_input or wire.port_output:
            for bit in ys.SigSpec(wire).bits():
                unit_ports.add(unit_nets.find(unit_nets.key(bit)))

    # Unit net -> block nets of the same pins
    groups = {}
    for base, cell in unit_cells.items():
        block_cell = block_cells[base]
        for name, sig in cell.connections().items():
            block_sig = block_cell.getPort(name)
            if block_sig.size() != sig.size():
                fail(f"{base}.{name.str()} is {block_sig.size()} bits in {block_top} and {sig.size()} in the unit")
            for unit_bit, block_bit in zip(sig.bits(), block_sig.bits()):
                unit_net = unit_nets.find(unit_nets.key(unit_bit))
                block_net = block_nets.find(block_nets.key(block_bit))
                groups.setdefault(unit_net, set()).add((block_net, base, name.str()))

    inside = set()
    for unit_net, members in groups.items():
        nets = {member[0] for member in members}
        if len(nets) != 1:
            pins = sorted(f"{member[1]}.{member[2]}" for member in members)
            fail(f"{block_top} does not join {', '.join(pins)} as the unit does")
        if unit_net not in unit_ports:
            inside.add(next(iter(nets)))

    # Loads in the block of the links kept inside
    for wire in block.wires_.values():
        if wire.port_input or wire.port_output:
            for bit in ys.SigSpec(wire).bits():
                if block_nets.find(block_nets.key(bit)) in inside:
                    fail(f"{block_top} port {wire.name.str()} reaches a link that the unit keeps inside")
    unit_instances = set(block_cells.values())
    for cell in block.cells_.values():
        if cell in unit_instances or cell.type.str() == "$buf":
            continue
        for name, sig in cell.connections().items():
            for bit in sig.bits():
                if block_nets.find(block_nets.key(bit)) in inside:
                    fail(f"{cell.name.str()}.{name.str()} in {block_top} reaches a link that the unit keeps inside")
    print(f"MUTANT-EQUIV cut: {len(types)} instances of {block_top} joined as in {unit_top}, "
          f"{len(inside)} link bits read nowhere else", flush=True)


# Clock gates to enables
# A flop behind an integrated clock gate takes D only in cycles where the
# gate is open (ENA or SE), which is exactly a flop with an enable on the
# free clock. Gates in series multiply their enables. A macro's clock pin
# then carries the enable of its gate, so it is compared like a data pin.
def gates_to_enables(design, module):
    nets = Nets(module)
    gates = {}
    for cell in module.cells_.values():
        if is_box(design, cell.type) and box_ports(design, cell.type) == GATE_PORTS:
            gates[nets.net(port(cell, "\\GCLK"))] = cell

    flops = [cell for cell in module.cells_.values() if cell.is_builtin_ff()]
    for cell in flops:
        if cell.type.str() not in FLOP_TYPES:
            fail(f"{cell.name.str()} is a {cell.type.str()}, which the proof does not model")
        if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
            fail(f"{cell.name.str()} takes the falling edge")

    enables = {}

    def resolve(net, depth=0):
        if net in enables:
            return enables[net]
        if depth > len(gates):
            fail("clock gates form a loop")
        if net not in gates:
            enables[net] = (net, None)
            return enables[net]
        gate = gates[net]
        root, parent = resolve(nets.net(port(gate, "\\CLK")), depth + 1)
        open_now = module.addWire(new_id("open"), 1)
        module.addOr(new_id("or"), port(gate, "\\ENA"), port(gate, "\\SE"), ys.SigSpec(open_now))
        enable = ys.SigSpec(open_now)
        if parent is not None:
            both = module.addWire(new_id("open"), 1)
            module.addAnd(new_id("and"), parent, enable, ys.SigSpec(both))
            enable = ys.SigSpec(both)
        enables[net] = (root, enable)
        return enables[net]

    roots = set()
    converted = 0
    for cell in flops:
        root, enable = resolve(nets.net(port(cell, "\\CLK")))
        roots.add(root)
        if enable is None:
            continue
        width = cell.getParam(ys.IdString("\\WIDTH")).as_int()
        data = module.addWire(new_id("d"), width)
        module.addMux(new_id("mux"), port(cell, "\\Q"), port(cell, "\\D"), enable, ys.SigSpec(data))
        cell.setPort(ys.IdString("\\D"), ys.SigSpec(data))
        cell.setPort(ys.IdString("\\CLK"), ys.SigSpec(nets.bit[root], 1))
        converted += 1
    if len(roots) != 1:
        fail(f"the flops take {len(roots)} free-running clocks, the proof models one")
    root = next(iter(roots))
    clock_wire = nets.bit[root].wire
    if clock_wire is None or not clock_wire.port_input:
        fail("the flops' clock is not an input of the unit")

    for net, gate in gates.items():
        resolve(net)
        gclk = port(gate, "\\GCLK")
        module.remove(gate)
        module.connect(gclk, enables[net][1])
    print(f"MUTANT-EQUIV clocks: {len(gates)} gates turned into enables on {converted} of {len(flops)} flops, "
          f"one free clock ({clock_wire.name.str()[1:]})", flush=True)


# Build
design = ys.Design()

read_rtl(design, "gold", block_top, "--keep-hierarchy")
run(design, f"design -stash block")
read_rtl(design, "gold", unit_top, "--keep-hierarchy")
run(design, f"design -stash unit")
block_design = ys.Design()
run(block_design, "design -load block")
unit_design = ys.Design()
run(unit_design, "design -load unit")
check_cut(block_design, unit_design)

for side in ("gold", "gate"):
    read_rtl(design, side, unit_top)
    run(design, "flatten")
    run(design, "opt_clean")
    run(design, "memory")
    run(design, "async2sync")
    run(design, "dffunmap")
    module = design.module(ys.IdString("\\" + unit_top))
    gates_to_enables(design, module)
    boxes = sorted({cell.type.str() for cell in module.cells_.values()
                    if is_box(design, cell.type)})
    if boxes:
        run(design, "expose -evert " + " ".join(f"{unit_top}/t:{name[1:]}" for name in boxes))
    print(f"MUTANT-EQUIV {side}: macros cut out at their pins: {', '.join(b[1:] for b in boxes) or 'none'}",
          flush=True)
    run(design, f"rename {unit_top} {side}")
    run(design, f"design -stash {side}")

run(design, "design -copy-from gold -as gold gold")
run(design, "design -copy-from gate -as gate gate")
run(design, f"write_rtlil {work}/pair.il")

# Signals that may differ inside the unit
# The case lists the unit's own signals that the mutation changes without
# reaching an output. They get no correspondence point, so each side keeps
# its own copy of them. An output port is never listed.
gold = design.module(ys.IdString("\\gold"))
outputs = {wire.name.str()[1:] for wire in gold.wires_.values() if wire.port_output}
wires = {wire.name.str()[1:] for wire in gold.wires_.values()}
inside = []
if inside_file and os.path.exists(inside_file):
    with open(inside_file) as handle:
        inside = [line.split("#")[0].strip() for line in handle]
    inside = [name for name in inside if name]
for name in inside:
    if name in outputs:
        fail(f"{name} is an output of the unit and cannot be left out of the comparison")
    if name not in wires:
        fail(f"{name} is not a signal of the unit; the case no longer matches the RTL")
with open(f"{work}/inside.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in inside))
print(f"MUTANT-EQUIV inside: {len(inside)} signals may differ inside the unit: {', '.join(inside) or 'none'}",
      flush=True)

# Correspondence
# Every other signal of one name in both sides becomes a point. A point is
# proved when it agrees in any cycle in which the points feeding it agree,
# which is induction over cycles from the common start state.
run(design, f"equiv_make -blacklist {work}/inside.txt gold gate equiv")
run(design, "hierarchy -top equiv")
run(design, "opt_clean")
run(design, "equiv_struct")
run(design, "opt_clean")
run(design, "equiv_simple")
run(design, "equiv_status")

# Points left open become the property of a single-output model
# Proved points are merged. Up to the first cycle in which any open point
# disagrees, the merged model runs exactly as the two sides do, so a proof
# that no open point ever disagrees completes the induction.
module = design.module(ys.IdString("\\equiv"))
open_points = {}
total = 0
for cell in list(module.cells_.values()):
    if cell.type.str() != "$equiv":
        continue
    total += 1
    gold_sig = port(cell, "\\A")
    gate_sig = port(cell, "\\B")
    if gold_sig != gate_sig:
        name = gold_sig.bits()[0].wire.name.str()[1:].removesuffix("_gold")
        differ = module.addWire(new_id("differ"), 1)
        module.addXor(new_id("xor"), gold_sig, gate_sig, ys.SigSpec(differ))
        open_points.setdefault(name, ys.SigSpec()).append(ys.SigSpec(differ))
    output = port(cell, "\\Y")
    module.remove(cell)
    module.connect(output, gold_sig)
open_bits = ys.SigSpec()
for name in sorted(open_points):
    open_bits.append(open_points[name])
listed = sorted(open_points)
if len(listed) > 12:
    listed = listed[:12] + [f"and {len(listed) - 12} more signals"]
print(f"MUTANT-EQUIV correspondence: {total} points, {total - open_bits.size()} proved by induction, "
      f"{open_bits.size()} left for PDR: {', '.join(listed) or 'none'}", flush=True)
with open(f"{work}/open.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(open_points)))
for wire in list(module.wires_.values()):
    wire.port_output = False
differ = ys.SigSpec(module.addWire(new_id("differ"), 1))
if open_bits.size():
    module.addReduceOr(new_id("or"), open_bits, differ)
else:
    module.connect(differ, ys.SigSpec(ys.State.S0, 1))


def bit_wire(kind):
    return ys.SigSpec(module.addWire(new_id(kind), 1))


def port_wire(name):
    wire = module.wire(ys.IdString("\\" + name))
    if wire is None or not wire.port_input:
        fail(f"the unit has no input {name}")
    return ys.SigSpec(wire)


# Reset as the block sees it
# Traces that do not start in reset, or hold it for fewer cycles than the
# case gives, are dropped: from the first such cycle on, no difference counts.
if reset_cycles:
    clock = port_wire("clk")
    reset_n = port_wire("rst_n")
    in_reset = bit_wire("in_reset")
    module.addNot(new_id("not"), reset_n, in_reset)

    width = max(1, reset_cycles.bit_length())
    low_run = ys.SigSpec(module.addWire(new_id("low_run"), width))
    full = ys.SigSpec(ys.Const(reset_cycles, width))
    at_full = bit_wire("at_full")
    module.addEq(new_id("eq"), low_run, full, at_full)
    counted = ys.SigSpec(module.addWire(new_id("counted"), width))
    module.addAdd(new_id("add"), low_run, ys.SigSpec(ys.Const(1, width)), counted)
    held = ys.SigSpec(module.addWire(new_id("held"), width))
    module.addMux(new_id("mux"), counted, full, at_full, held)
    low_next = ys.SigSpec(module.addWire(new_id("low_next"), width))
    module.addMux(new_id("mux"), held, ys.SigSpec(ys.Const(0, width)), reset_n, low_next)
    module.addDff(new_id("dff"), clock, low_next, low_run)

    started = bit_wire("started")
    module.addDff(new_id("dff"), clock, ys.SigSpec(ys.State.S1, 1), started)
    start_ok = bit_wire("start_ok")
    module.addOr(new_id("or"), started, in_reset, start_ok)

    short = bit_wire("short")
    module.addLt(new_id("lt"), low_run, full, short)
    was_low = bit_wire("was_low")
    module.addReduceOr(new_id("or"), low_run, was_low)
    released = bit_wire("released")
    module.addAnd(new_id("and"), was_low, reset_n, released)
    too_short = bit_wire("too_short")
    module.addAnd(new_id("and"), released, short, too_short)
    short_ok = bit_wire("short_ok")
    module.addNot(new_id("not"), too_short, short_ok)

    allowed = bit_wire("allowed")
    module.addAnd(new_id("and"), start_ok, short_ok, allowed)
    dropped = bit_wire("dropped")
    refused = bit_wire("refused")
    module.addNot(new_id("not"), allowed, refused)
    dropped_next = bit_wire("dropped_next")
    module.addOr(new_id("or"), dropped, refused, dropped_next)
    module.addDff(new_id("dff"), clock, dropped_next, dropped)
    kept = bit_wire("kept")
    module.addNot(new_id("not"), dropped_next, kept)
    counted_differ = bit_wire("counted")
    module.addAnd(new_id("and"), differ, kept, counted_differ)
    differ = counted_differ
    print(f"MUTANT-EQUIV reset: every trace starts in reset and holds it for {reset_cycles} cycles or more",
          flush=True)

trigger = module.addWire(ys.IdString("\\trigger"), 1)
trigger.port_output = True
module.connect(ys.SigSpec(trigger), differ)
module.fixup_ports()

run(design, "opt_clean")
run(design, "setundef -init -zero")
run(design, "opt -fast")
run(design, "techmap")
run(design, "opt -fast")
run(design, "dffunmap")
run(design, "setundef -zero")
run(design, "check -assert")
run(design, "stat")
run(design, "aigmap")
run(design, f"write_aiger -zinit {work}/merged.aig")
