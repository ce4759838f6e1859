"""Equality of register cones between two netlists, decided by an SMT
solver on the cells' Liberty functions."""

import re
import subprocess

from netlist import is_clock_gate, is_register

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]")


def function_to_smt(text, inputs):
    """Liberty function text to an SMT-LIB Boolean term over the input terms."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(not %s)" % primary()
        if token == "(":
            term = disjunction()
            assert take() == ")"
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = "(xor %s %s)" % (term, other)
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return disjunction()


class Cones:
    """SMT definitions of the nets of one netlist, named with a prefix; leaves
    (registers, macros, ports) are shared between netlists by name."""

    def __init__(self, netlist, functions, prefix, leaves):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.leaves = leaves
        self.defined = {}
        self.lines = []

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            waiting = self._define(current)
            if waiting:
                stack.extend(waiting)
            else:
                stack.pop()
        return self.defined[net]

    def _leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = "leaf%d" % len(self.leaves)
        return self.leaves[key]

    def _define(self, net):
        netlist = self.netlist
        if re.match(r"\d+'", net):
            self.defined[net] = "true" if net.endswith("1") else "false"
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            self.defined[net] = self._leaf("undriven:" + net)
            return None
        inst, pin = driver
        if inst is None:
            self.defined[net] = self._leaf("port:" + pin)
            return None
        master, pins = netlist.insts[inst]
        if is_register(master) or master.startswith("fake"):
            self.defined[net] = self._leaf("leaf:%s/%s" % (inst, pin))
            return None
        inputs = {p: n for p, n in pins.items() if not netlist.is_output_pin(master, p)}
        waiting = [n for n in inputs.values() if n not in self.defined]
        if waiting:
            return waiting
        terms = {p: self.defined[n] for p, n in inputs.items()}
        if is_clock_gate(master):
            body = "(and %s (or %s %s))" % (terms["CLK"], terms["ENA"], terms["SE"])
        else:
            body = function_to_smt(self.functions[master][pin], terms)
        name = "%s%d" % (self.prefix, len(self.defined))
        self.lines.append("(define-fun %s () Bool %s)" % (name, body))
        self.defined[net] = name
        return None


HELD_PORTS = ("port:scan_en", "port:scan_mode")


def solve(pairs, timeout_ms=20000):
    """For each (netlist, net, netlist, net) pair, whether the two nets are
    equal in function over shared leaves, with the scan enables held at 0:
    "unsat" is equal, "sat" differs, anything else is undecided."""
    leaves = {}
    cones = {}
    terms = []
    for first, first_net, second, second_net in pairs:
        for netlist in (first, second):
            if id(netlist) not in cones:
                cones[id(netlist)] = Cones(netlist, netlist.functions, "c%d_" % len(cones), leaves)
        terms.append((cones[id(first)].term(first_net), cones[id(second)].term(second_net)))
    script = ["(set-option :timeout %d)" % timeout_ms]
    script += ["(declare-const %s Bool)" % name for name in leaves.values()]
    script += ["(assert (not %s))" % leaves[key] for key in HELD_PORTS if key in leaves]
    for cone in cones.values():
        script += cone.lines
    for first_term, second_term in terms:
        script.append("(push)(assert (not (= %s %s)))(check-sat)(pop)" % (first_term, second_term))
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise RuntimeError("the solver answered %d of %d queries: %s" % (len(answers), len(pairs), result.stderr[-500:]))
    return answers


def differing_pins(old, new, registers):
    """The (register, pin) of the given registers whose data or clock pin
    differs in function, and those that the solver does not decide."""
    pairs = []
    keys = []
    for register in registers:
        for pin in ("D", "CLK"):
            pairs.append((old, old.insts[register][1][pin], new, new.insts[register][1][pin]))
            keys.append((register, pin))
    answers = solve(pairs)
    differing = {key for key, answer in zip(keys, answers) if answer == "sat"}
    undecided = {key for key, answer in zip(keys, answers) if answer not in ("sat", "unsat")}
    return differing, undecided
