#!/usr/bin/env python3
"""Fan-out of the raw reset ports in a gate-level netlist."""
import argparse
import collections
import gzip
import re
import sys

# Scan pins of the flops. The ASAP7 Liberty has no test_cell groups, so they
# are told apart from the data pin by name.
SCAN_PINS = {'SI', 'SE'}


def fail(message):
    print('RESET FANOUT FAIL: %s' % message)
    sys.exit(1)


# Liberty

LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}]*?)\s*;')
LIBERTY_TABLE = re.compile(r'\b(values|index_\d)\s*\([^)]*\)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # name: direction
        self.functions = {}       # output: expression
        self.clock_pins = set()
        self.flop = None          # attributes of the ff group
        self.other_state = False  # latch, statetable, clock gate or memory

    def kind(self):
        if self.flop is not None:
            return 'flop'
        if self.other_state:
            return 'sequential'
        outputs = [pin for pin, direction in self.pins.items() if direction == 'output']
        if outputs and all(pin in self.functions for pin in outputs):
            return 'combinational'
        return 'sequential'

    def role(self, pin):
        """Role of a flop pin: clock, reset, data, scan or other."""
        def named(attribute):
            return set(re.findall(r'\w+', self.flop.get(attribute, '')))
        if pin in named('clocked_on'):
            return 'clock'
        if pin in named('clear') | named('preset'):
            return 'reset'
        if pin in SCAN_PINS:
            return 'scan'
        if pin in named('next_state'):
            return 'data'
        return 'other'

    def outputs_of(self, pin):
        """Outputs of a combinational cell whose function reads the pin."""
        return [output for output, function in self.functions.items()
                if pin in re.findall(r'\w+', function)]

    def is_buffer(self):
        inputs = [pin for pin, direction in self.pins.items() if direction == 'input']
        return (self.kind() == 'combinational' and len(inputs) == 1 and len(self.functions) == 1
                and re.fullmatch(r'\(?!?\s*%s\)?' % inputs[0], next(iter(self.functions.values()))))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = LIBERTY_TABLE.sub('', text)
        stack = []
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == 'cell' and len(stack) == 2:
                    cell = cells[argument] = Cell(argument)
                elif cell and len(stack) == 3:
                    if group == 'ff':
                        cell.flop = {}
                    elif group in ('latch', 'statetable', 'memory'):
                        cell.other_state = True
                continue
            if close:
                if stack:
                    group, argument = stack.pop()
                    if group == 'cell':
                        cell = None
                continue
            if not cell or len(stack) < 2:
                continue
            value = value.strip().strip('"')
            group, argument = stack[-1]
            if len(stack) == 2 and attribute == 'clock_gating_integrated_cell':
                cell.other_state = True
            elif len(stack) == 3 and group in ('pin', 'bus'):
                if attribute == 'direction':
                    cell.pins[argument] = value
                elif attribute == 'function':
                    cell.functions[argument] = value
                elif attribute == 'clock' and value == 'true':
                    cell.clock_pins.add(argument)
            elif len(stack) == 3 and group == 'ff':
                cell.flop[attribute] = value
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/
    |(\\\S+)
    |([A-Za-z_][\w$]*)
    |(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    |(.)""", re.S | re.X)


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start        # span of the statement in the file
        self.end = end
        self.pins = {}            # pin: [net, ...], constants as None


class Netlist:
    def __init__(self, path, top):
        self.text = open(path).read()
        self.tokens = []
        for match in NETLIST_TOKEN.finditer(self.text):
            escaped, word, number, symbol = match.groups()
            if escaped:
                self.tokens.append(('name', escaped[1:], match.start()))
            elif word:
                self.tokens.append(('name', word, match.start()))
            elif number:
                self.tokens.append(('number', number, match.start()))
            elif symbol:
                self.tokens.append(('symbol', symbol, match.start()))
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.instances = []
        self.position = 0
        self.read_module(top)

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            fail('netlist ends inside a statement')
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            fail('netlist: expected %r, found %r at offset %d'
                 % (expected, value, self.tokens[self.position][2]))
        self.position += 1
        return value

    def read_module(self, top):
        while True:
            while self.peek() not in (None, 'module'):
                self.position += 1
            if self.peek() is None:
                fail('netlist has no module %s' % top)
            self.take('module')
            if self.take() == top:
                break
        while self.take() != ';':
            pass
        while self.peek() != 'endmodule':
            if self.peek() is None:
                fail('netlist: module %s has no endmodule' % top)
            self.read_statement()

    def read_range(self):
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    def read_statement(self):
        start = self.tokens[self.position][2]
        keyword = self.take()
        if keyword in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
            bits = self.read_range() if self.peek() == '[' else None
            while True:
                name = self.take()
                if bits:
                    self.ranges[name] = bits
                if keyword == 'input':
                    self.inputs.append(name)
                elif keyword == 'output':
                    self.outputs.append(name)
                if self.take() == ';':
                    return
        if keyword == 'assign':
            while True:
                left = self.read_expression()
                self.take('=')
                right = self.read_expression()
                if len(left) != len(right):
                    fail('netlist: assign of %d bits from %d' % (len(left), len(right)))
                self.assigns.extend(zip(right, left))
                if self.take() == ';':
                    return
        cell = keyword
        if self.peek() == '#':
            self.skip_group('(', ')', after=1)
        name = self.take()
        instance = Instance(cell, name, start, None)
        self.take('(')
        while self.peek() != ')':
            self.take('.')
            pin = self.take()
            self.take('(')
            instance.pins[pin] = self.read_expression() if self.peek() != ')' else []
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        instance.end = self.tokens[self.position - 1][2] + 1
        self.instances.append(instance)

    def skip_group(self, opening, closing, after=0):
        self.position += after
        depth = 0
        while True:
            token = self.take()
            depth += (token == opening) - (token == closing)
            if depth == 0:
                return

    def read_expression(self):
        """Bits of an expression, most significant first."""
        if self.peek() == '{':
            self.take('{')
            if self.tokens[self.position][0] == 'number' and self.peek(1) == '{':
                count = int(self.take())
                inner = self.read_expression()
                self.take('}')
                return inner * count
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.take() == '}':
                    return bits
        kind, value, _ = self.tokens[self.position]
        self.position += 1
        if kind == 'number':
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            low = high
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
            self.take(']')
        elif value in self.ranges:
            high, low = self.ranges[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (value, bit) for bit in range(high, low + step, step)]


def connect(netlist, cells):
    """Loads and driver of every net."""
    loads = collections.defaultdict(list)
    drivers = {}
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        for pin, nets in instance.pins.items():
            direction = cell.pins.get(pin) if cell else None
            for net in nets:
                if net is None:
                    continue
                if direction == 'output':
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
    for source, target in netlist.assigns:
        if source is not None:
            loads[source].append((None, target))
            drivers[target] = (None, source)
    return loads, drivers


# Trace

def trace(start_nets, loads, cells, output_ports, buffers_only=False):
    """Endpoints reached forward from the nets, and the cells passed."""
    seen = set(start_nets)
    queue = collections.deque(start_nets)
    endpoints = []
    passed = []
    while queue:
        net = queue.popleft()
        if net in output_ports:
            endpoints.append(('port', None, net))
        for instance, pin in loads.get(net, []):
            if instance is None:
                following = [pin]
            else:
                cell = cells.get(instance.cell)
                if cell is None:
                    endpoints.append(('unknown', instance, pin))
                    continue
                kind = cell.kind()
                if kind != 'combinational':
                    endpoints.append((kind, instance, pin))
                    continue
                if buffers_only and not cell.is_buffer():
                    endpoints.append(('logic', instance, pin))
                    continue
                passed.append(instance)
                following = [bit for output in cell.outputs_of(pin)
                             for bit in instance.pins.get(output, []) if bit is not None]
            for bit in following:
                if bit not in seen:
                    seen.add(bit)
                    queue.append(bit)
    return endpoints, passed


def clock_root(instance, cells, drivers):
    """Port at the root of a flop's clock, through buffers and clock gates."""
    cell = cells[instance.cell]
    pin = next(iter(cell.clock_pins or re.findall(r'\w+', cell.flop.get('clocked_on', ''))))
    nets = instance.pins.get(pin, [])
    net = nets[0] if nets else None
    for _ in range(1000):
        if net is None or net not in drivers:
            return net
        driver, driver_pin = drivers[net]
        if driver is None:
            net = driver_pin
            continue
        driver_cell = cells.get(driver.cell)
        if driver_cell is None:
            return '%s of %s' % (driver_pin, driver.name)
        if driver_cell.is_buffer():
            source = [pin for pin, direction in driver_cell.pins.items() if direction == 'input'][0]
        elif driver_cell.clock_pins:
            source = next(iter(driver_cell.clock_pins))
        else:
            return '%s of %s' % (driver_pin, driver.name)
        net = (driver.pins.get(source) or [None])[0]
    return net


def flop_outputs(instance, cell):
    return [bit for pin, direction in cell.pins.items() if direction == 'output'
            for bit in instance.pins.get(pin, []) if bit is not None]


def check_port(port, netlist, cells, loads, drivers, outputs=()):
    """Verdict lines for one raw reset port, and whether it passes. The
    output ports in outputs may be reached through gates alone."""
    lines = []
    if port not in netlist.inputs:
        return ['%s: no such input in the netlist' % port], False
    output_ports = {bit for name in netlist.outputs
                    for bit in (['%s[%d]' % (name, index) for index in
                                 range(min(netlist.ranges[name]), max(netlist.ranges[name]) + 1)]
                                if name in netlist.ranges else [name])}
    endpoints, passed = trace([port], loads, cells, output_ports)
    kinds = collections.Counter(instance.cell for instance in passed)
    lines.append('%s: through %d combinational cells%s' % (
        port, len(passed), ''.join(', %s x%d' % item for item in sorted(kinds.items()))))
    if not endpoints:
        return lines + ['%s: reaches no sequential pin' % port], False

    flops = collections.OrderedDict()
    good = True
    for kind, instance, pin in endpoints:
        if kind == 'flop':
            flops.setdefault(instance.name, (instance, []))[1].append(pin)
        elif kind == 'port' and instance is None and pin in outputs:
            lines.append('%s: reaches %s, %s: ok, a gated output' % (port, kind, pin))
        else:
            where = pin if instance is None else '%s of %s (%s)' % (pin, instance.name, instance.cell)
            lines.append('%s: reaches %s, %s: not allowed' % (port, kind, where))
            good = False

    # First stage: a reached flop whose output goes, through buffers and
    # inverters alone, to the data pin of one other flop on the same clock
    stages = {}
    links = {}
    for name, (instance, pins) in flops.items():
        cell = cells[instance.cell]
        ahead, between = trace(flop_outputs(instance, cell), loads, cells, output_ports, buffers_only=True)
        data = [(i, p) for kind, i, p in ahead
                if kind == 'flop' and cells[i.cell].role(p) == 'data']
        rest = [(kind, i, p) for kind, i, p in ahead
                if not (kind == 'flop' and cells[i.cell].role(p) in ('data', 'scan'))]
        if len(data) == 1 and not rest:
            second = data[0][0]
            if clock_root(second, cells, drivers) == clock_root(instance, cells, drivers):
                stages[name] = second
                links[name] = between
    first = [name for name in stages
             if not any(stages.get(other) is flops[name][0] for other in stages)]
    if len(first) != 1:
        lines.append('%s: %d flops reached, of which %d head a two-stage synchronizer'
                     % (port, len(flops), len(first)))
        good = False
    allowed = {}
    if first:
        head = flops[first[0]][0]
        second = stages[first[0]]
        allowed[head.name] = ('first stage', {'data', 'reset'})
        allowed[second.name] = ('second stage', {'reset'})
        lines.append('%s: first stage %s (%s, clock %s)' % (
            port, head.name, head.cell, clock_root(head, cells, drivers)))
        lines.append('%s: second stage %s (%s), through %s' % (
            port, second.name, second.cell,
            ', '.join(instance.cell for instance in links[first[0]]) or 'no cell'))
    for name, (instance, pins) in flops.items():
        cell = cells[instance.cell]
        for pin in pins:
            role = cell.role(pin)
            stage, roles = allowed.get(name, ('not a synchronizer stage', set()))
            verdict = 'ok' if role in roles else 'not allowed'
            good = good and role in roles
            lines.append('%s: reaches %s (%s) of %s (%s), %s: %s'
                         % (port, pin, role, name, instance.cell, stage, verdict))
    return lines, good


def check(arguments):
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top)
    loads, drivers = connect(netlist, cells)
    unknown = collections.Counter(instance.cell for instance in netlist.instances
                                  if instance.cell not in cells)
    print('%s: %d instances, %d of them of %d cells without Liberty' % (
        arguments.netlist, len(netlist.instances), sum(unknown.values()), len(unknown)))
    passing = True
    outputs = {}
    for pair in arguments.outputs:
        port, _, output = pair.partition(':')
        if not output:
            raise SystemExit('--outputs takes PORT:OUTPUT pairs, not %r' % pair)
        outputs.setdefault(port, set()).add(output)
    for port in arguments.ports:
        lines, good = check_port(port, netlist, cells, loads, drivers, outputs.get(port, set()))
        print('\n'.join(lines))
        print('%s: %s' % (port, 'PASS' if good else 'FAIL'))
        passing = passing and good
    print('RESET FANOUT %s' % ('PASS' if passing else 'FAIL'))
    return 0 if passing else 1


def feed(arguments):
    """Copy of the netlist in which the port also drives another flop's data pin."""
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top)
    loads, drivers = connect(netlist, cells)
    reached, _ = trace([arguments.port], loads, cells, set())
    near = {instance.name for _, instance, _ in reached if instance is not None}
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if not cell or cell.kind() != 'flop' or instance.name in near:
            continue
        data = [pin for pin in instance.pins if cell.role(pin) == 'data']
        if not data:
            continue
        statement = netlist.text[instance.start:instance.end]
        changed = re.sub(r'\.%s\s*\([^()]*\)' % data[0], '.%s(%s)' % (data[0], arguments.port),
                         statement, count=1)
        with open(arguments.output, 'w') as handle:
            handle.write(netlist.text[:instance.start] + changed + netlist.text[instance.end:])
        print('%s now also drives %s of %s (%s)' % (arguments.port, data[0], instance.name, instance.cell))
        return 0
    fail('no flop to feed')


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest='command', required=True)
checking = commands.add_parser('check', help='trace each port and judge what it reaches')
checking.add_argument('netlist')
checking.add_argument('--top', required=True)
checking.add_argument('--ports', nargs='+', required=True)
checking.add_argument('--liberty', nargs='+', required=True)
checking.add_argument('--outputs', nargs='*', default=[],
                      help='PORT:OUTPUT pairs of output ports that a raw reset may gate')
checking.set_defaults(run=check)
feeding = commands.add_parser('feed', help='write a copy with the port on one more flop')
feeding.add_argument('netlist')
feeding.add_argument('output')
feeding.add_argument('--top', required=True)
feeding.add_argument('--port', required=True)
feeding.add_argument('--liberty', nargs='+', required=True)
feeding.set_defaults(run=feed)
arguments = parser.parse_args()
sys.exit(arguments.run(arguments))
