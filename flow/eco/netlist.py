"""Flat gate-level Verilog as written by synthesis and by the router: one
module, instances with named pin connections, no assigns."""

import hashlib
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[(){}.,;]")
CELL_FUNCTION = re.compile(r"(x[p0-9]+f?|xp\d+)?_ASAP7_75t_[A-Z]+$")


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    return CELL_FUNCTION.sub("", master)


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Netlist:
    def __init__(self, path):
        self.ports = {}         # name -> (direction, width or None)
        self.insts = {}         # name -> (master, {pin: net})
        self.drivers = {}       # net -> (inst or None, pin or port name)
        self.loads = {}         # net -> [(inst or None, pin)]
        self._parse(path)
        self._index()

    # Parsing

    def _parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                width = None
                names = tokens[1:]
                if names and names[0].startswith("["):
                    high, low = names[0][1:-1].split(":")
                    width = (int(high), int(low))
                    names = names[1:]
                for name in names:
                    if name != ",":
                        self.ports[self._clean(name)] = (head, width)
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            else:
                self._instance(tokens)

    @staticmethod
    def _clean(name):
        return name[1:] if name.startswith("\\") else name

    def _instance(self, tokens):
        master = tokens[0]
        name = self._clean(tokens[1])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == "." and position + 1 < len(tokens):
                pin = tokens[position + 1]
                assert tokens[position + 2] == "("
                depth = 1
                cursor = position + 3
                items = []
                while depth:
                    token = tokens[cursor]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        items.append(self._clean(token))
                    cursor += 1
                if len(items) == 1:
                    pins[pin] = items[0]
                else:
                    for index, item in enumerate(items):
                        pins["%s[%d]" % (pin, len(items) - 1 - index)] = item
                position = cursor + 1
            else:
                position += 1
        self.insts[name] = (master, pins)

    def is_output_pin(self, master, pin):
        base = pin.split("[")[0]
        if master.startswith("fake"):
            return base.endswith("_out")
        return base in OUTPUT_PINS

    def _index(self):
        for port, (direction, width) in self.ports.items():
            bits = [port] if width is None else ["%s[%d]" % (port, bit)
                                                  for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.drivers[bit] = (None, bit)
                else:
                    self.loads.setdefault(bit, []).append((None, bit))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if re.match(r"\d+'", net):
                    continue
                if self.is_output_pin(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # Cone signatures

    def signatures(self):
        """A hash for each driven net: its cone's structure down to registers,
        macros, ports and constants, with buffers left out."""
        memo = {}

        def signature(net):
            if net in memo:
                return memo[net]
            if re.match(r"\d+'", net):
                memo[net] = "const:" + net
                return memo[net]
            driver = self.drivers.get(net)
            if driver is None:
                memo[net] = "undriven:" + net
                return memo[net]
            inst, pin = driver
            if inst is None:
                memo[net] = "port:" + pin
                return memo[net]
            master, pins = self.insts[inst]
            if is_register(master) or master.startswith("fake"):
                memo[net] = "leaf:%s/%s" % (inst, pin)
                return memo[net]
            memo[net] = "loop:" + net
            inputs = sorted((p, n) for p, n in pins.items() if not self.is_output_pin(master, p))
            if is_buffer(master) and len(inputs) == 1:
                memo[net] = signature(inputs[0][1])
                return memo[net]
            parts = [function_of(master), pin] + ["%s=%s" % (p, signature(n)) for p, n in inputs]
            memo[net] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            return memo[net]

        import sys
        sys.setrecursionlimit(100000)
        for net in list(self.drivers):
            signature(net)
        return memo, signature

    def register_signature(self, inst, signature):
        master, pins = self.insts[inst]
        parts = [function_of(master)]
        for pin in sorted(pins):
            if not self.is_output_pin(master, pin) and pin not in ("SE", "SI"):
                parts.append("%s=%s" % (pin, signature(pins[pin])))
        return "|".join(parts)
