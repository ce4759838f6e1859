#!/usr/bin/env python3
"""Trace of the ID register's REVISION field (bits 7:4), and with --grade its
GRADE field (bits 11:8), to the tie cells that set it, in a gate-level netlist
and, with a DEF, to the ties of the other value placed beside them for a
metal-only change."""
import argparse
import glob
import gzip
import os
import re
import sys

REVISION = 2
REVISION_BITS = range(7, 3, -1)
GRADE_BITS = range(11, 7, -1)
READ_PORT = 's_axil_rdata'

# Read of ID (byte address 0x2C) with the reset released in functional mode.
# Registers are named as in the RTL, values are the registers' own.
ID_ADDRESS = 0x2C
READ_STATE = [
    (re.compile(r'u_regs[./]ar_addr(?:_reg)?\[(\d+)\]'), lambda index: (ID_ADDRESS >> index) & 1),
    (re.compile(r'u_regs[./]ar_full(?:_reg)?(?![\w\[])'), lambda index: 1),
    (re.compile(r'u_regs[./]rvalid_q(?:_reg)?(?![\w\[])'), lambda index: 0),
    (re.compile(r'u_reg_reset_sync[./]stage2_n(?:_reg)?(?![\w\[])'), lambda index: 1),
]
READ_PORTS = {'scan_mode': 0, 'scan_en': 0}

# A metal-only change moves the bit's load pin from its tie onto the
# alternate. With the two ties at most 10 um apart the new wire stays in the
# routing neighbourhood of the register slave, where lower-metal tracks can
# be found without moving other routes, and it adds under 2 fF (0.17 fF/um in
# the flow's RC) to a net that carries a constant and is never timed.
REACH_UM = 10.0
ALTERNATE_NAME = 'spare_revision_%d_alt'

# Free leaves are enumerated exhaustively, 2**20 patterns at most
MAX_FREE_LEAVES = 20


class TraceError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None        # (variables, next_state) of an ff or latch
        self.other_state = False

    @property
    def sequential(self):
        return self.state is not None or self.other_state

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']


def read_liberty(paths):
    cells = {}
    group_re = re.compile(r'^\s*(cell|pin|pg_pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)')
    attribute_re = re.compile(r'^\s*(direction|function|next_state|data_in|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = state = None
        with opener(path, 'rt') as handle:
            for line in handle:
                if ':' not in line and '(' not in line:
                    continue
                match = group_re.match(line)
                if match:
                    kind, argument = match.groups()
                    if kind == 'cell':
                        cell = cells.setdefault(argument.strip(), Cell(argument.strip()))
                        pin = state = None
                    elif kind in ('pin', 'bus') and cell is not None:
                        pin, state = argument.strip(), None
                    elif kind == 'pg_pin':
                        pin = None
                    elif kind in ('ff', 'latch') and cell is not None:
                        state = [name.strip() for name in argument.split(',')]
                        cell.state = (state, None)
                        pin = None
                    elif kind == 'statetable' and cell is not None:
                        cell.other_state = True
                    continue
                match = attribute_re.match(line)
                if not match or cell is None:
                    continue
                key, value = match.groups()
                if key == 'clock_gating_integrated_cell':
                    cell.other_state = True
                elif key == 'direction' and pin is not None:
                    cell.directions[pin] = value.strip()
                elif key == 'function' and pin is not None:
                    cell.functions[pin] = value.strip()
                elif key in ('next_state', 'data_in') and state is not None:
                    cell.state = (state, value.strip())
    return cells


FUNCTION_TOKEN = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()\'])')


def compile_function(text):
    """Liberty function to a Python expression over v[pin], all ones being m."""
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise TraceError('function "%s": cannot read' % text)
            break
        tokens.append(match.group(1))
        position = match.end()
    # Liberty binds XOR ahead of AND and Python the other way round; the
    # kit's functions have none, so one is refused rather than guessed.
    if "'" in tokens or '^' in tokens:
        raise TraceError('function "%s": postfix negation and XOR are not read' % text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token not in ('*', '&', '+', '|', '^', ')')
        if operand_start and previous is not None and previous not in ('!', '*', '&', '+', '|', '^', '('):
            out.append('&')
        if token == '!':
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token in ('(', ')'):
            out.append(token)
        elif token == '1':
            out.append('m')
        elif token == '0':
            out.append('0')
        else:
            out.append("v[%r]" % token)
        previous = token
    expression = '(%s) & m' % ' '.join(out)
    return compile(expression, text, 'eval'), set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', text))


def liberty_files(platform):
    library = os.path.join(platform, 'lib', 'NLDM')
    paths = sorted(glob.glob(os.path.join(library, 'asap7sc7p5t_*_SS_nldm_*')))
    paths += sorted(glob.glob(os.path.join(library, 'fake*.lib')))
    if not paths:
        raise TraceError('no Liberty files in %s' % library)
    return paths


# Verilog

VERILOG_TOKEN = re.compile(r"""\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\s*'\s*[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#])""")


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            rest = text[position:].lstrip()
            if not rest:
                break
            line = text.count('\n', 0, position) + 1
            raise TraceError('netlist line %d: cannot read "%s"' % (line, rest[:40]))
        token = match.group(1)
        if token.startswith('\\'):
            token = '\\' + token[1:]
        tokens.append(token)
        position = match.end()
    return tokens


def constant_bits(token):
    width, value = re.match(r"(\d+)\s*'\s*[sS]?([bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)", token).groups()
    width = int(width)
    base, digits = value[0].lower(), value[1:].strip().replace('_', '').lower()
    if re.search(r'[xz?]', digits):
        raise TraceError('constant %s has unknown bits' % token)
    number = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.widths = {}
        self.instances = []       # (master, name, {pin: [bits]})
        self.assigns = []         # ([lhs bits], [rhs bits])

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError('netlist: expected "%s", found "%s" near token %d' % (expected, token, self.position))
        self.position += 1
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != 'module':
                raise TraceError('netlist: "%s" outside a module' % self.peek())
            module = self.module()
            modules[module.name] = module
        return modules

    def range_(self):
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    def module(self):
        self.take('module')
        module = Module(plain(self.take()))
        if self.peek() == '#':
            raise TraceError('module %s: parameters are not read' % module.name)
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token in ('input', 'output', 'inout', 'wire'):
                    raise TraceError('module %s: declarations in the header are not read' % module.name)
                if token != ',':
                    module.port_order.append(plain(token))
            self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            if self.peek() is None:
                raise TraceError('module %s: no endmodule' % module.name)
            self.statement(module)
        self.take('endmodule')
        return module

    def statement(self, module):
        head = self.peek()
        if head in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
            self.take()
            width = self.range_() if self.peek() == '[' else None
            while True:
                name = plain(self.take())
                if width is not None:
                    module.widths[name] = width
                if head in ('input', 'output', 'inout'):
                    module.directions[name] = head
                elif head in ('supply0', 'supply1'):
                    module.assigns.append((module.bits(name), ["1'b%d" % (head == 'supply1')] * len(module.bits(name))))
                if self.peek() == '=':
                    raise TraceError('module %s: net declaration assignment to %s is not read' % (module.name, name))
                if self.take() == ';':
                    break
            return
        if head == 'assign':
            self.take()
            while True:
                lhs = self.expression(module)
                self.take('=')
                rhs = self.expression(module)
                if len(lhs) != len(rhs):
                    raise TraceError('module %s: assign of %d bits from %d' % (module.name, len(lhs), len(rhs)))
                module.assigns.append((lhs, rhs))
                if self.take() == ';':
                    break
            return
        if head in ('reg', 'parameter', 'localparam', 'always', 'initial', 'function', 'task', 'generate', 'specify'):
            raise TraceError('module %s: "%s" is not a gate-level statement' % (module.name, head))
        master = plain(self.take())
        if self.peek() == '#':
            raise TraceError('module %s: instance parameters on %s are not read' % (module.name, master))
        name = plain(self.take())
        self.take('(')
        pins = {}
        while self.peek() != ')':
            if self.peek() == ',':
                self.take()
                continue
            if self.peek() != '.':
                raise TraceError('instance %s: connections by position are not read' % name)
            self.take('.')
            pin = plain(self.take())
            self.take('(')
            pins[pin] = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.peek()
        if token == '{':
            self.take('{')
            if re.fullmatch(r'\d+', self.peek() or '') and self.peek(1) == '{':
                count = int(self.take())
                inner = self.expression(module)
                self.take('}')
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == '}':
                    return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        if re.fullmatch(r'\d+', token):
            raise TraceError('module %s: unsized number %s' % (module.name, token))
        name = plain(self.take())
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
            self.take(']')
            return ['%s[%d]' % (name, high)]
        return module.bits(name)


class Netlist:
    """The flattened netlist: cell instances with one net a pin bit."""

    def __init__(self, path, cells):
        self.cells = cells
        with open(path) as handle:
            modules = Parser(tokenize(handle.read())).modules()
        if not modules:
            raise TraceError('%s: no module' % path)
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise TraceError('%s: %d top modules (%s)' % (path, len(tops), ', '.join(tops)))
        self.top = modules[tops[0]]
        self.modules = modules
        self.hierarchical = len(modules) > 1
        self.parent = {}
        self.insts = {}           # name: (master, {pin bit: net})
        self._flatten(self.top, '', set())
        self._resolve()
        self._index()

    # Nets are joined through module ports and assigns by union-find
    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _union(self, first, second):
        first, second = self._find(first), self._find(second)
        if first == second:
            return
        if first.startswith("1'b") and second.startswith("1'b"):
            raise TraceError('a net is tied to both 0 and 1')
        if second.startswith("1'b") or (second in self.top_bits and not first.startswith("1'b")):
            first, second = second, first
        self.parent[second] = first

    def _flatten(self, module, prefix, stack):
        if module.name in stack:
            raise TraceError('module %s instantiates itself' % module.name)
        if not prefix:
            self.top_bits = {bit for port in module.port_order for bit in module.bits(port)}

        def local(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self._union(local(left), local(right))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise TraceError('%s: module %s has no port %s' % (path, master, pin))
                    ports = child.bits(pin)
                    if bits and len(bits) != len(ports):
                        raise TraceError('%s.%s: %d bits on a %d-bit port' % (path, pin, len(bits), len(ports)))
                    for port, bit in zip(ports, bits):
                        self._union(path + '.' + port, local(bit))
                self._flatten(child, path + '.', stack | {module.name})
                continue
            if master not in self.cells:
                raise TraceError('%s: cell %s is in no Liberty file read' % (path, master))
            connections = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                if len(bits) == 1:
                    connections[pin] = local(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connections['%s[%d]' % (pin, len(bits) - 1 - index)] = local(bit)
            self.insts[path] = (master, connections)

    def _resolve(self):
        for name, (master, pins) in self.insts.items():
            self.insts[name] = (master, {pin: self._find(net) for pin, net in pins.items()})
        self.ports = {}
        for port in self.top.port_order:
            direction = self.top.directions.get(port)
            if direction is None:
                raise TraceError('top port %s has no direction' % port)
            for bit in self.top.bits(port):
                self.ports[bit] = (direction, self._find(bit))

    def direction(self, master, pin):
        cell = self.cells[master]
        return cell.directions.get(pin, cell.directions.get(pin.split('[')[0]))

    def _index(self):
        self.drivers = {}
        self.loads = {}
        for bit, (direction, net) in self.ports.items():
            if direction == 'input':
                self._drive(net, (None, bit))
            else:
                self.loads.setdefault(net, []).append((None, bit))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction is None:
                    raise TraceError('%s: cell %s has no pin %s' % (name, master, pin))
                if net.startswith("1'b"):
                    if direction == 'output':
                        raise TraceError('%s/%s drives a constant' % (name, pin))
                    self.loads.setdefault(net, []).append((name, pin))
                elif direction == 'output':
                    self._drive(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _drive(self, net, driver):
        if net in self.drivers:
            raise TraceError('net %s has two drivers: %s and %s' % (net, self.drivers[net], driver))
        self.drivers[net] = driver

    def kind(self, name):
        cell = self.cells[self.insts[name][0]]
        if cell.sequential:
            return 'register' if cell.state is not None else 'sequential'
        if not cell.functions:
            return 'macro'
        if is_tie(cell):
            return 'tie'
        return 'combinational'


def is_tie(cell):
    outputs = cell.outputs()
    return (not cell.sequential and len(outputs) == 1
            and cell.functions.get(outputs[0]) in ('0', '1')
            and not [pin for pin, direction in cell.directions.items() if direction == 'input'])


def tie_value(cell):
    return int(cell.functions[cell.outputs()[0]])


# Evaluation

class Evaluator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.netlist.cells[master]
            if pin not in cell.functions:
                raise TraceError('cell %s has no function on %s' % (master, pin))
            self.compiled[key] = compile_function(cell.functions[pin])
        return self.compiled[key]

    def cone(self, net):
        """Leaves and cells of a net's fan-in, down to registers, macros,
        ports, constants and ties."""
        leaves, ties, cells = {}, set(), []
        state = {}

        def visit(net):
            mark = state.get(net)
            if mark == 'done':
                return
            if mark == 'open':
                raise TraceError('combinational loop through net %s' % net)
            if net.startswith("1'b"):
                state[net] = 'done'
                return
            driver = self.netlist.drivers.get(net)
            if driver is None:
                raise TraceError('net %s has no driver' % net)
            name, pin = driver
            if name is None:
                leaves[net] = ('port', pin)
                state[net] = 'done'
                return
            kind = self.netlist.kind(name)
            if kind == 'tie':
                ties.add(name)
                state[net] = 'done'
                return
            if kind != 'combinational':
                leaves[net] = (kind, name, pin)
                state[net] = 'done'
                return
            state[net] = 'open'
            master, pins = self.netlist.insts[name]
            _, inputs = self.function(master, pin)
            for input_pin in sorted(inputs):
                if input_pin not in pins:
                    raise TraceError('%s: input %s is unconnected' % (name, input_pin))
                visit(pins[input_pin])
            cells.append((name, pin))
            state[net] = 'done'

        visit(net)
        return leaves, ties, cells

    def evaluate(self, net, cells, values, mask):
        """Bit-parallel value of net: values holds the leaves' and ties' nets."""
        values = dict(values)
        values["1'b0"] = 0
        values["1'b1"] = mask
        for name, pin in cells:
            master, pins = self.netlist.insts[name]
            code, inputs = self.function(master, pin)
            v = {input_pin: values[pins[input_pin]] for input_pin in inputs}
            values[pins[pin]] = eval(code, {'v': v, 'm': mask})
        return values[net]


def patterns(count):
    """Exhaustive patterns of count variables, one integer a variable."""
    width = 1 << count
    mask = (1 << width) - 1
    result = []
    for index in range(count):
        run = 1 << index
        block = ((1 << run) - 1) << run
        period = run * 2
        word = block
        while period < width:
            word |= word << period
            period *= 2
        result.append(word & mask)
    return result, mask


def register_follows(netlist, name, pin):
    """Polarity of a register output against the value its D pin loads in
    functional mode: 0 when it follows, 1 when inverted."""
    master, _ = netlist.insts[name]
    cell = netlist.cells[master]
    variables, next_state = cell.state
    if next_state is None or 'D' not in cell.directions:
        raise TraceError('%s (%s): no data pin D or next state to evaluate' % (name, master))
    code, inputs = compile_function(next_state)
    results = []
    for data in (0, 1):
        v = {input_pin: 0 for input_pin in inputs}
        v['D'] = data
        state = eval(code, {'v': v, 'm': 1})
        v = {variables[0]: state, variables[1]: 1 - state}
        output_code, _ = compile_function(cell.functions[pin])
        results.append(eval(output_code, {'v': v, 'm': 1}))
    if results == [0, 1]:
        return 0
    if results == [1, 0]:
        return 1
    raise TraceError('%s/%s does not follow its D pin' % (name, pin))


def read_register(netlist, evaluator, port):
    """The register behind an output port bit, through buffers and
    inverters, and the polarity from its D pin to the port."""
    net = netlist.ports[port][1]
    polarity = 0
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None:
            raise TraceError('%s: no register drives it' % port)
        name, pin = driver
        kind = netlist.kind(name)
        if kind == 'register':
            return name, polarity ^ register_follows(netlist, name, pin)
        master, pins = netlist.insts[name]
        if kind != 'combinational':
            raise TraceError('%s: driven through %s (%s), not a buffer or inverter' % (port, name, master))
        code, inputs = evaluator.function(master, pin)
        if len(inputs) != 1:
            raise TraceError('%s: driven through %s (%s), not a buffer or inverter' % (port, name, master))
        input_pin = next(iter(inputs))
        low = eval(code, {'v': {input_pin: 0}, 'm': 1})
        high = eval(code, {'v': {input_pin: 1}, 'm': 1})
        if (low, high) not in ((0, 1), (1, 0)):
            raise TraceError('%s: %s (%s) is constant' % (port, name, master))
        polarity ^= low
        net = pins[input_pin]
    raise TraceError('%s: more than 64 buffers before a register' % port)


def read_condition(netlist, leaves):
    """Values of the cone's leaves during a read of ID, by RTL value."""
    pinned = {}
    for net, leaf in leaves.items():
        if leaf[0] == 'port':
            if leaf[1] in READ_PORTS:
                pinned[net] = READ_PORTS[leaf[1]]
            continue
        if leaf[0] != 'register':
            continue
        _, name, pin = leaf
        for pattern, value in READ_STATE:
            match = pattern.search(name)
            if match:
                index = int(match.group(1)) if match.groups() else 0
                pinned[net] = value(index) ^ register_follows(netlist, name, pin)
                break
    return pinned


def leaf_name(leaf):
    return leaf[1] if leaf[0] == 'port' else '%s/%s' % (leaf[1], leaf[2])


def fanout_endpoints(netlist, evaluator, net):
    """Register, macro and port pins that a net reaches through
    combinational cells."""
    endpoints, seen, stack = set(), set(), [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name is None:
                endpoints.add(('port', pin))
                continue
            if netlist.kind(name) != 'combinational':
                endpoints.add((name, pin))
                continue
            master, pins = netlist.insts[name]
            for output in netlist.cells[master].outputs():
                _, inputs = evaluator.function(master, output)
                if pin in inputs and output in pins:
                    stack.append(pins[output])
    return endpoints


def trace_bit(netlist, evaluator, bit):
    port = '%s[%d]' % (READ_PORT, bit)
    if port not in netlist.ports or netlist.ports[port][0] != 'output':
        raise TraceError('no output port %s' % port)
    register, polarity = read_register(netlist, evaluator, port)
    master, pins = netlist.insts[register]
    if 'D' not in pins:
        raise TraceError('%s: D is unconnected' % register)
    data = pins['D']
    leaves, ties, cells = evaluator.cone(data)
    pinned = read_condition(netlist, leaves)
    free = sorted(net for net in leaves if net not in pinned)
    if len(free) > MAX_FREE_LEAVES:
        raise TraceError('bit %d: %d free leaves in the cone of %s, more than %d to enumerate'
                         % (bit, len(free), register, MAX_FREE_LEAVES))
    words, mask = patterns(len(free))
    values = dict(zip(free, words))
    values.update({net: mask if value else 0 for net, value in pinned.items()})
    tie_values = {}
    for name in ties:
        tie_master, tie_pins = netlist.insts[name]
        tie_values[name] = tie_value(netlist.cells[tie_master])
        for output in netlist.cells[tie_master].outputs():
            values[tie_pins[output]] = mask if tie_values[name] else 0

    # The port's value after the read, with every tie at its own value
    loaded = evaluator.evaluate(data, cells, values, mask)
    seen = loaded if not polarity else loaded ^ mask
    result = {'bit': bit, 'register': register, 'ties': sorted(ties), 'cells': len(cells),
              'pinned': sorted(leaf_name(leaves[net]) for net in pinned),
              'free': [leaf_name(leaves[net]) for net in free]}
    result['reads'] = 1 if seen == mask else 0 if seen == 0 else None

    # Each tie flipped alone: the bit follows the ties that set it
    setters = []
    for name in sorted(ties):
        tie_master, tie_pins = netlist.insts[name]
        flipped = dict(values)
        for output in netlist.cells[tie_master].outputs():
            flipped[tie_pins[output]] = mask ^ values[tie_pins[output]]
        other = evaluator.evaluate(data, cells, flipped, mask)
        other_seen = other if not polarity else other ^ mask
        own = mask if tie_values[name] else 0
        if seen == own and other_seen == own ^ mask:
            setters.append(name)
        elif seen == own ^ mask and other_seen == own:
            result.setdefault('inverted', []).append(name)
        elif other_seen != seen:
            result.setdefault('partial', []).append(name)
    result['setters'] = setters
    result['tie_values'] = tie_values
    return result


# DEF

def lef_sizes(platform):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(platform, 'lef', '*.lef'))):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(';')))
    if not sizes:
        raise TraceError('no LEF macros in %s' % os.path.join(platform, 'lef'))
    return sizes


def def_name(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_def(path, wanted, sizes):
    """Centres in um of the wanted components, and for each wanted
    component the pins that share a net with it."""
    units = None
    centres = {}
    neighbours = {name: set() for name in wanted}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS' and words[1:3] == ['DISTANCE', 'MICRONS']:
                    units = float(words[3])
                elif words[0] in ('COMPONENTS', 'NETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if not words[-1].endswith(';'):
                continue
            if section == 'COMPONENTS':
                if statement[0] == '-' and def_name(statement[1]) in wanted:
                    name = def_name(statement[1])
                    master = statement[2]
                    for index, word in enumerate(statement):
                        if word in ('PLACED', 'FIXED', 'COVER'):
                            x = float(statement[index + 2]) / units
                            y = float(statement[index + 3]) / units
                            orient = statement[index + 5]
                            break
                    else:
                        raise TraceError('DEF: component %s is not placed' % name)
                    if master not in sizes:
                        raise TraceError('DEF: no LEF size of %s' % master)
                    width, height = sizes[master]
                    if orient in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    centres[name] = (master, x + width / 2, y + height / 2)
            elif section == 'NETS' and statement[0] == '-':
                end = statement.index('+') if '+' in statement else len(statement)
                pins = []
                index = 2
                while index < end:
                    if statement[index] == '(':
                        pins.append((def_name(statement[index + 1]), statement[index + 2]))
                        index += 4
                    else:
                        index += 1
                for name, pin in pins:
                    if name in neighbours:
                        neighbours[name].update(other for other in pins if other != (name, pin))
            statement = []
    if units is None:
        raise TraceError('DEF %s: no UNITS DISTANCE MICRONS' % path)
    return centres, neighbours


def unconnected_ties(netlist):
    """Ties whose output drives nothing, with their values."""
    result = {}
    for name, (master, pins) in netlist.insts.items():
        cell = netlist.cells[master]
        if not is_tie(cell):
            continue
        output = cell.outputs()[0]
        net = pins.get(output)
        if net is None or not netlist.loads.get(net):
            result[name] = tie_value(cell)
    return result


# Report

def plural(count, noun):
    return '%d %s%s' % (count, noun, '' if count == 1 else 's')


def summary(names):
    """Leaf names with bus indices folded: ar_addr[13:2] reads ar_addr[*] x12."""
    counts = {}
    for name in names:
        key = re.sub(r'\[\d+\]', '[*]', re.sub(r'\$_\w+', '', name))
        counts[key] = counts.get(key, 0) + 1
    return ', '.join(key if count == 1 else '%s x%d' % (key, count) for key, count in counts.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('def_file', nargs='?', metavar='DEF')
    parser.add_argument('--platform', help='ASAP7 platform of the flow (default $FLOW_HOME/platforms/asap7)')
    parser.add_argument('--revision', type=int, default=REVISION)
    parser.add_argument('--grade', type=int, help='also trace GRADE (bits 11:8), expected to read this value')
    try:
        arguments = parser.parse_args()
    except SystemExit as error:
        return 1 if error.code else 0

    if not arguments.platform:
        if not os.environ.get('FLOW_HOME'):
            raise TraceError('FLOW_HOME is not set and no --platform given')
        arguments.platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
    cells = read_liberty(liberty_files(arguments.platform))
    netlist = Netlist(arguments.netlist, cells)
    evaluator = Evaluator(netlist)
    print('netlist %s: %d cells, %s' % (arguments.netlist, len(netlist.insts),
                                       'hierarchical, %d modules' % len(netlist.modules)
                                       if netlist.hierarchical else 'flat'))
    print('expected REVISION %d: bits 7:4 = %s' % (arguments.revision, format(arguments.revision, '04b')))
    fields = [(bit, 'REVISION', arguments.revision, bit - 4) for bit in REVISION_BITS]
    if arguments.grade is not None:
        print('expected GRADE %d: bits 11:8 = %s' % (arguments.grade, format(arguments.grade, '04b')))
        fields = [(bit, 'GRADE', arguments.grade, bit - 8) for bit in GRADE_BITS] + fields
    print()

    misses = []
    results = []
    for bit, field, value, shift in fields:
        expected = (value >> shift) & 1
        result = trace_bit(netlist, evaluator, bit)
        result['expected'] = expected
        result['field'] = '%s %d' % (field, value)
        results.append(result)
        print('bit %d: register %s, D cone of %s and %s' % (bit, result['register'], plural(result['cells'], 'cell'),
                                                            plural(len(result['ties']), 'tie')))
        print('  set for a read of ID: %s' % (summary(result['pinned']) or 'nothing'))
        print('  free, all %d patterns: %s' % (1 << len(result['free']), summary(result['free']) or 'none'))
        reads = result['reads']
        if not result['setters']:
            if reads is None:
                misses.append('bit %d: no tie cell sets it; during a read of ID it still depends on %s'
                              % (bit, ', '.join(result['free']) or 'the ties'))
            elif result['ties']:
                misses.append('bit %d: %s in the cone, none sets it; the read logic holds a constant %d'
                              % (bit, plural(len(result['ties']), 'tie'), reads))
            else:
                misses.append('bit %d: no tie cell sets it; the read logic holds a constant %d' % (bit, reads))
        elif len(result['setters']) > 1:
            misses.append('bit %d: set by %d ties (%s), not one' % (bit, len(result['setters']),
                                                                  ', '.join(result['setters'])))
        if result.get('inverted'):
            misses.append('bit %d: follows the complement of tie %s' % (bit, ', '.join(result['inverted'])))
        if result.get('partial'):
            misses.append('bit %d: ties %s change it only for some leaf values'
                          % (bit, ', '.join(result['partial'])))
        if reads is not None and reads != expected:
            misses.append('bit %d reads %d, %s wants %d' % (bit, reads, result['field'], expected))

    # One tie a bit, driving that bit's register alone
    owners = {}
    for result in results:
        for name in result['setters']:
            owners.setdefault(name, []).append(result['bit'])
            master, pins = netlist.insts[name]
            net = pins[netlist.cells[master].outputs()[0]]
            endpoints = fanout_endpoints(netlist, evaluator, net)
            others = sorted('%s/%s' % endpoint if endpoint[0] != 'port' else endpoint[1]
                            for endpoint in endpoints if endpoint != (result['register'], 'D'))
            if others:
                misses.append('bit %d: tie %s also reaches %s' % (result['bit'], name, ', '.join(others[:4])
                                                                    + (' and %d more' % (len(others) - 4)
                                                                       if len(others) > 4 else '')))
            if result['tie_values'][name] != result['expected']:
                misses.append('bit %d: tie %s holds %d, %s wants %d'
                              % (result['bit'], name, result['tie_values'][name], result['field'],
                                 result['expected']))
    for name, bits in owners.items():
        if len(bits) > 1:
            misses.append('tie %s sets bits %s, each bit needs its own' % (name, ', '.join(map(str, bits))))

    # Alternate ties within reach
    rows = []
    if arguments.def_file:
        spares = unconnected_ties(netlist)
        wanted = set(spares) | {name for result in results for name in result['setters']}
        centres, neighbours = read_def(arguments.def_file, wanted, lef_sizes(arguments.platform))
        for name in wanted:
            if name not in centres:
                raise TraceError('DEF: no component %s' % name)
        for name in list(spares):
            if neighbours.get(name):
                misses.append('tie %s drives nothing in the netlist but shares a DEF net with %s'
                              % (name, ', '.join('%s/%s' % pin for pin in sorted(neighbours[name])[:3])))
                del spares[name]
    for result in results:
        bit = result['bit']
        tie = result['setters'][0] if len(result['setters']) == 1 else None
        row = [str(bit), result['register'], tie or '-', '-' if tie is None else str(result['tie_values'][tie]),
               '-', '-']
        if tie and arguments.def_file:
            _, x, y = centres[tie]
            other = 1 - result['tie_values'][tie]
            # The bit's own alternate first, then the nearest other spare tie
            candidates = sorted((distance > REACH_UM, not name.endswith(ALTERNATE_NAME % bit), distance, name)
                                for name, value in spares.items() if value == other
                                for _, cx, cy in [centres[name]]
                                for distance in [abs(cx - x) + abs(cy - y)])
            if not candidates:
                designated = [name for name in netlist.insts if name.endswith(ALTERNATE_NAME % bit)]
                if not designated:
                    why = 'no %s in the netlist' % (ALTERNATE_NAME % bit)
                elif designated[0] in spares:
                    why = '%s holds %d' % (designated[0], spares[designated[0]])
                else:
                    why = '%s is not an unconnected tie' % designated[0]
                misses.append('bit %d: no unconnected tie of value %d in the layout (%s)' % (bit, other, why))
            else:
                _, _, distance, name = candidates[0]
                row[4], row[5] = name, '%.2f' % distance
                if distance > REACH_UM:
                    misses.append('bit %d: no unconnected tie of value %d within %.0f um (%s at %.2f um)'
                                  % (bit, other, REACH_UM, name, distance))
        rows.append(row)

    print()
    header = ['bit', 'register', 'tie cell', 'value', 'alternate tie', 'distance (um)']
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header, ['-' * width for width in widths]] + rows:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    if not arguments.def_file:
        print('no DEF given: alternate ties not checked')
    else:
        print('alternate tie: %s if within reach, else the nearest tie of the other value with its output '
              'unconnected (%d such ties of either value in the layout); reach: centre to centre |dx| + |dy| '
              'within %.0f um' % (ALTERNATE_NAME.replace('%d', '<bit>'), len(spares), REACH_UM))
    for miss in misses:
        print('MISS %s' % miss)
    print('REVISION TRACE %s' % ('FAIL' if misses else 'PASS'))
    return 1 if misses else 0


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except (TraceError, OSError, ValueError, IndexError, KeyError) as error:
        print('REVISION TRACE FAIL: %s' % error)
        print('REVISION TRACE FAIL')
        sys.exit(1)
