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


def differing_registers(old, new, functions, registers, timeout_ms=20000):
    """The registers among the given ones whose data or clock pin differs in
    function; one that the solver does not decide counts as differing."""
    leaves = {}
    old_cones = Cones(old, functions, "o", leaves)
    new_cones = Cones(new, functions, "n", leaves)
    queries = []
    for register in registers:
        for pin in ("D", "CLK"):
            queries.append((register, pin, old_cones.term(old.insts[register][1][pin]),
                            new_cones.term(new.insts[register][1][pin])))
    script = ["(set-option :timeout %d)" % timeout_ms]
    script += ["(declare-const %s Bool)" % name for name in leaves.values()]
    script += old_cones.lines + new_cones.lines
    for register, pin, old_term, new_term in queries:
        script.append("(push)(assert (not (= %s %s)))(check-sat)(pop)" % (old_term, new_term))
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(queries):
        raise RuntimeError("the solver answered %d of %d queries: %s" % (len(answers), len(queries), result.stderr[-500:]))
    differing = set()
    undecided = set()
    for (register, pin, _, _), answer in zip(queries, answers):
        if answer == "sat":
            differing.add(register)
        elif answer != "unsat":
            undecided.add(register)
    return differing, undecided
