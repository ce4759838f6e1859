#!/usr/bin/env python3
"""Distance from each register to the nearest spare flop of its own clock.

  spare_distance.py DEF [--lef-dir DIR] [--limit UM] [--report FILE]
                    [--used LIST [--lost-cover-is-result]]
"""
import argparse
import glob
import os
import re
import sys
import time

LIMIT_UM = 25.0
SPARE_PREFIX = 'spare_'
CLUSTER = re.compile(r'spare_c\d{3}_')
ROLES = ('register', 'gate', 'logic', 'delay', 'tie')

FLOP = re.compile(r'(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$')
CLOCK_GATE = re.compile(r'ICG\w*_ASAP7_75t_\w+$')
LATCH = re.compile(r'(DHL|DLL)\w*_ASAP7_75t_\w+$')
BUFFER = re.compile(r'(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$')

ORIENTATIONS = {'N', 'S', 'FN', 'FS', 'E', 'W', 'FE', 'FW'}
ROTATED = {'E', 'W', 'FE', 'FW'}

SECTIONS = {'PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'PINPROPERTIES',
            'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'SCANCHAINS', 'GROUPS'}
STATEMENTS = {'VERSION', 'NAMESCASESENSITIVE', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY',
              'UNITS', 'HISTORY', 'DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID', 'COMPONENTMASKSHIFT'}

SCREEN_ROWS = 20


class LayoutError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name) if '\\' in name else name


# Cell library
def read_lefs(folder):
    paths = sorted(glob.glob(os.path.join(folder, '*.lef')))
    if not paths:
        raise LayoutError(f'no LEF file in {folder}')
    masters = {}
    for path in paths:
        name = macro = pin = None
        definitions = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                try:
                    if definitions or key == 'PROPERTYDEFINITIONS':
                        definitions = words != ['END', 'PROPERTYDEFINITIONS']
                    elif key == 'MACRO':
                        name = words[1]
                        if name in masters:
                            raise LayoutError(f'{path}:{number}: macro {name} also in {masters[name]["file"]}')
                        macro = masters[name] = {'file': path, 'size': None, 'class': None, 'pins': {}}
                        pin = None
                    elif macro is None:
                        continue
                    elif key == 'SIZE':
                        if words[2] != 'BY':
                            raise LayoutError(f'{path}:{number}: SIZE not understood')
                        macro['size'] = (float(words[1]), float(words[3].rstrip(';')))
                    elif key == 'CLASS' and pin is None:
                        macro['class'] = words[1].rstrip(';')
                    elif key == 'PIN':
                        pin = words[1]
                        macro['pins'][pin] = None
                    elif key == 'DIRECTION' and pin is not None:
                        macro['pins'][pin] = words[1].rstrip(';')
                    elif key == 'END' and len(words) > 1:
                        if pin is not None and words[1] == pin:
                            pin = None
                        elif words[1] == name:
                            macro = pin = None
                except (IndexError, ValueError):
                    raise LayoutError(f'{path}:{number}: line not understood: {line.strip()}')
    return paths, masters


# Layout
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.components = {}
        self.raw_names = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def statements(lines, section, path):
    words = []
    start = None
    for number, line in lines:
        found = line.split()
        if not found:
            continue
        if not words:
            if found[0] == 'END':
                if found[1:] != [section]:
                    raise LayoutError(f'{path}:{number}: expected END {section}')
                return
            if found[0] != '-':
                raise LayoutError(f'{path}:{number}: {section} statement not understood: {line.strip()[:120]}')
            start = number
        elif found[0] == '-':
            raise LayoutError(f'{path}:{start}: {section} statement has no closing ;')
        words.extend(found)
        if words[-1] == ';':
            if words.count(';') != 1:
                raise LayoutError(f'{path}:{start}: {section} statement not understood')
            yield start, words[:-1]
            words = []
    raise LayoutError(f'{path}: {section} has no END {section}')


def read_components(layout, lines, count):
    path = layout.path
    for number, words in statements(lines, 'COMPONENTS', path):
        if len(words) < 3:
            raise LayoutError(f'{path}:{number}: component not understood')
        raw, master = words[1], words[2]
        name = unescape(raw)
        if name in layout.components:
            raise LayoutError(f'{path}:{number}: component {raw} given twice')
        place = None
        index = 3
        try:
            while index < len(words):
                if words[index] != '+':
                    raise LayoutError(f'{path}:{number}: component {raw}: "{words[index]}" not understood')
                key = words[index + 1]
                index += 2
                if key in ('PLACED', 'FIXED', 'COVER'):
                    if words[index] != '(' or words[index + 3] != ')' or words[index + 4] not in ORIENTATIONS:
                        raise LayoutError(f'{path}:{number}: component {raw}: location not understood')
                    place = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
                    index += 5
                elif key == 'UNPLACED':
                    place = None
                elif key in ('SOURCE', 'WEIGHT', 'REGION', 'EEQMASTER'):
                    index += 1
                elif key == 'HALO':
                    index += 5 if words[index] == 'SOFT' else 4
                elif key == 'ROUTEHALO':
                    index += 3
                elif key == 'PROPERTY':
                    while index < len(words) and words[index] != '+':
                        index += 2
                else:
                    raise LayoutError(f'{path}:{number}: component {raw}: "+ {key}" not understood')
        except (IndexError, ValueError):
            raise LayoutError(f'{path}:{number}: component {raw} not understood')
        layout.components[name] = (master, place)
        layout.raw_names[name] = raw
    if len(layout.components) != count:
        raise LayoutError(f'{path}: COMPONENTS declares {count} and lists {len(layout.components)}')


def read_pins(layout, lines, count):
    path = layout.path
    for number, words in statements(lines, 'PINS', path):
        name = unescape(words[1])
        direction = None
        for index, word in enumerate(words[:-1]):
            if word == 'DIRECTION' and words[index - 1] == '+':
                direction = words[index + 1]
        if direction is None:
            raise LayoutError(f'{path}:{number}: pin {words[1]} has no DIRECTION')
        layout.ports[name] = direction
    if len(layout.ports) != count:
        raise LayoutError(f'{path}: PINS declares {count} and lists {len(layout.ports)}')


# Connections are read up to the net's first "+"; the wiring after it is
# skipped line by line, since it is nine tenths of the file.
def read_nets(layout, lines, count):
    path = layout.path
    nets = layout.nets
    pin_net = layout.pin_net
    net = connections = None
    wiring = False
    start = None
    for number, line in lines:
        if wiring:
            if ';' in line:
                words = line.split()
                if words.count(';') != 1 or words[-1] != ';':
                    raise LayoutError(f'{path}:{number}: net {net} wiring not understood')
                wiring = False
                net = None
            continue
        words = line.split()
        if not words:
            continue
        if net is None:
            if words[0] == 'END':
                if words[1:] != ['NETS']:
                    raise LayoutError(f'{path}:{number}: expected END NETS')
                if len(nets) != count:
                    raise LayoutError(f'{path}: NETS declares {count} and lists {len(nets)}')
                return
            if words[0] != '-' or len(words) < 2:
                raise LayoutError(f'{path}:{number}: net statement not understood: {line.strip()[:120]}')
            net = unescape(words[1])
            if net in nets:
                raise LayoutError(f'{path}:{number}: net {words[1]} given twice')
            connections = nets[net] = []
            start = number
            words = words[2:]
        elif words[0] == '-':
            raise LayoutError(f'{path}:{start}: net {net} has no closing ;')
        index = 0
        while index < len(words):
            word = words[index]
            if word == '(':
                if index + 3 >= len(words) or words[index + 3] != ')':
                    raise LayoutError(f'{path}:{number}: net {net}: connection not understood')
                owner, pin = words[index + 1], unescape(words[index + 2])
                if owner == 'PIN':
                    connections.append((None, pin))
                elif owner == '*':
                    raise LayoutError(f'{path}:{number}: net {net}: connection to every "{pin}" not understood')
                else:
                    owner = unescape(owner)
                    connections.append((owner, pin))
                    if (owner, pin) in pin_net:
                        raise LayoutError(f'{path}:{number}: pin {owner} {pin} on nets {pin_net[(owner, pin)]} and {net}')
                    pin_net[(owner, pin)] = net
                index += 4
            elif word == '+':
                tail = words[index:]
                if ';' in tail:
                    if tail.count(';') != 1 or tail[-1] != ';':
                        raise LayoutError(f'{path}:{number}: net {net} not understood')
                    net = None
                else:
                    wiring = True
                break
            elif word == ';' and index == len(words) - 1:
                net = None
                break
            else:
                raise LayoutError(f'{path}:{number}: net {net}: "{word}" not understood')
    raise LayoutError(f'{path}: NETS has no END NETS')


def skip_section(lines, section, path):
    for number, line in lines:
        words = line.split()
        if words[:2] == ['END', section]:
            return
    raise LayoutError(f'{path}: {section} has no END {section}')


def read_def(path):
    layout = Layout(path)
    ended = False
    seen = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            key = words[0]
            try:
                if key in ('COMPONENTS', 'PINS', 'NETS'):
                    if key in seen:
                        raise LayoutError(f'{path}:{number}: second {key} section')
                    seen.add(key)
                    count = int(words[1])
                    {'COMPONENTS': read_components, 'PINS': read_pins, 'NETS': read_nets}[key](layout, lines, count)
                elif key in SECTIONS:
                    skip_section(lines, key, path)
                elif key in STATEMENTS:
                    if key == 'DESIGN':
                        layout.design = words[1]
                    elif key == 'UNITS':
                        layout.units = int(words[3])
                    while words[-1] != ';':
                        number, line = next(lines)
                        words = line.split() or ['']
                elif words == ['END', 'DESIGN']:
                    ended = True
                    break
                else:
                    raise LayoutError(f'{path}:{number}: "{key}" not understood')
            except (IndexError, ValueError, StopIteration):
                raise LayoutError(f'{path}:{number}: line not understood: {line.strip()[:120]}')
    if not ended:
        raise LayoutError(f'{path}: no END DESIGN')
    for key in ('COMPONENTS', 'PINS', 'NETS'):
        if key not in seen:
            raise LayoutError(f'{path}: no {key} section')
    if not layout.units:
        raise LayoutError(f'{path}: no UNITS DISTANCE MICRONS')
    return layout


# Used spares list: INSTANCE MASTER CLUSTER ROLE WHAT a line
class UsedSpare:
    def __init__(self, line, master, cluster, role, what):
        self.line = line
        self.master = master
        self.cluster = cluster
        self.role = role
        self.what = what


def read_used(path):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if len(words) != 5:
                raise LayoutError(f'{path}:{number}: {len(words)} fields where INSTANCE MASTER CLUSTER ROLE WHAT '
                                  f'are five: {line.strip()[:120]}')
            name, master, cluster, role, what = words
            if role not in ROLES:
                raise LayoutError(f'{path}:{number}: role "{role}" of {name} is none of {", ".join(ROLES)}')
            if name in used:
                raise LayoutError(f'{path}:{number}: {name} listed again (first on line {used[name].line})')
            used[name] = UsedSpare(number, master, cluster, role, what)
    return used


def check_used(layout, path, used):
    for name, entry in used.items():
        where = f'{path}:{entry.line}'
        if not name.startswith(SPARE_PREFIX):
            raise LayoutError(f'{where}: {name} is not a spare cell')
        if name not in layout.components:
            raise LayoutError(f'{where}: {name} is not in the layout')
        master = layout.components[name][0]
        if entry.master != master:
            raise LayoutError(f'{where}: {name} is listed as {entry.master} and is {master} in the layout')
        cluster = CLUSTER.match(name)
        if cluster and entry.cluster != cluster.group(0)[:-1]:
            raise LayoutError(f'{where}: {name} is listed in cluster {entry.cluster}')
        kind = ('flop' if FLOP.match(master) else 'clock gate' if CLOCK_GATE.match(master)
                else 'tie' if master.startswith('TIE') else 'logic')
        wanted = {'register': 'flop', 'gate': 'clock gate', 'tie': 'tie'}.get(entry.role, 'logic')
        if kind != wanted:
            raise LayoutError(f'{where}: {name} ({master}) is a {kind} cell and cannot take the role {entry.role}')


# A hold flop is free once its cluster's gate takes another enable, and
# serves as a spare flop unless it is itself used
def freed_hold(name, used):
    if not name.endswith('_hold'):
        return False
    gate = used.get(name[:-len('hold')] + 'gate')
    return gate is not None and gate.role == 'gate'


# Clock tracing
def trace_clock(layout, masters, net, cache):
    chain = []
    while net not in cache:
        if net in chain:
            result = ('error', 'loop through ' + ' -> '.join(chain))
            break
        chain.append(net)
        drivers = []
        for owner, pin in layout.nets[net]:
            if owner is None:
                if layout.ports.get(pin) == 'INPUT':
                    drivers.append((None, pin))
            elif masters[layout.components[owner][0]]['pins'].get(pin) == 'OUTPUT':
                drivers.append((owner, pin))
        if len(drivers) != 1:
            result = ('error', f'net {net} has {len(drivers)} drivers')
            break
        owner, pin = drivers[0]
        if owner is None:
            result = ('clock', pin)
            break
        master = layout.components[owner][0]
        if BUFFER.match(master):
            source = (owner, 'A')
        elif CLOCK_GATE.match(master) and pin == 'GCLK':
            source = (owner, 'CLK')
        else:
            result = ('error', f'net {net} is driven by {owner} ({master}) pin {pin}')
            break
        if source not in layout.pin_net:
            result = ('error', f'{owner} ({master}) pin {source[1]} is not connected')
            break
        net = layout.pin_net[source]
    else:
        result = cache[net]
    for passed in chain:
        cache[passed] = result
    return result


def centre(layout, masters, name):
    master, place = layout.components[name]
    width, height = masters[master]['size']
    x, y, orientation = place
    if orientation in ROTATED:
        width, height = height, width
    return x + width * layout.units / 2, y + height * layout.units / 2


# Check
def nearest(register, cover, skip=None):
    best = None
    for spare in cover:
        if spare[0] == skip:
            continue
        distance = abs(register[1] - spare[1]) + abs(register[2] - spare[2])
        if best is None or distance < best[0]:
            best = (distance, spare[0])
    return best


def analyse(layout, masters, limit_um, used=None):
    missing = sorted({master for master, _ in layout.components.values() if master not in masters})
    if missing:
        raise LayoutError(f'{len(missing)} masters not in the LEFs: {", ".join(missing[:10])}')
    for master in {master for master, _ in layout.components.values()}:
        if masters[master]['size'] is None:
            raise LayoutError(f'LEF macro {master} has no SIZE')
    for (owner, pin), net in layout.pin_net.items():
        if owner not in layout.components:
            raise LayoutError(f'net {net} connects {owner}, which is not a component')
        if pin not in masters[layout.components[owner][0]]['pins']:
            raise LayoutError(f'net {net} connects {owner} pin {pin}, which {layout.components[owner][0]} does not have')

    used = used or {}
    result = {'registers': {}, 'spares': {}, 'untraced': [], 'unplaced': [], 'unclassified': {},
              'register_masters': {}, 'spare_masters': {}, 'not_registers': {},
              'used_flops': set(), 'freed_holds': set()}
    cache = {}
    for name, (master, place) in layout.components.items():
        macro = masters[master]
        if not FLOP.match(master):
            kind = ('clock gate' if CLOCK_GATE.match(master) else 'latch' if LATCH.match(master)
                    else 'macro' if macro['class'] == 'BLOCK' else None)
            if kind:
                result['not_registers'][kind] = result['not_registers'].get(kind, 0) + 1
            elif 'CLK' in macro['pins'] and macro['class'] == 'CORE':
                result['unclassified'][master] = result['unclassified'].get(master, 0) + 1
            continue
        spare = name.startswith(SPARE_PREFIX)
        if name in used:
            spare = False
            result['used_flops'].add(name)
        elif spare and freed_hold(name, used):
            result['freed_holds'].add(name)
        elif spare and name.endswith('_hold'):
            # The flop that closes its cluster's clock gate is taken, so it
            # serves no fix
            kind = 'spare gate hold flop'
            result['not_registers'][kind] = result['not_registers'].get(kind, 0) + 1
            continue
        masters_seen = result['spare_masters' if spare else 'register_masters']
        masters_seen[master] = masters_seen.get(master, 0) + 1
        if place is None:
            result['unplaced'].append(name)
            continue
        net = layout.pin_net.get((name, 'CLK'))
        if net is None:
            result['untraced'].append((name, 'CLK pin is not connected'))
            continue
        kind, value = trace_clock(layout, masters, net, cache)
        if kind == 'error':
            result['untraced'].append((name, value))
            continue
        x, y = centre(layout, masters, name)
        entry = (name, x, y, net)
        result['spares' if spare else 'registers'].setdefault(value, []).append(entry)

    limit = limit_um * layout.units
    result['clocks'] = {}
    for clock in sorted(set(result['registers']) | set(result['spares'])):
        registers = result['registers'].get(clock, [])
        spares = result['spares'].get(clock, [])
        nearest_found = [(nearest(register, spares), register[0]) for register in registers]
        over = sorted(((best[0], name, best[1]) for best, name in nearest_found if best and best[0] > limit),
                      reverse=True)
        worst = max(((best[0], name, best[1]) for best, name in nearest_found if best), default=None)
        clusters = {found.group(0) for found in (CLUSTER.match(name) for name, *_ in spares) if found}
        result['clocks'][clock] = {'registers': registers, 'spares': spares, 'worst': worst, 'over': over,
                                   'clusters': clusters}
    return result


# Cover lost to the used spares: a register over the limit that had a spare
# flop of its clock within it before the list was read, other than itself.
# The rest of those over the limit had no cover before either.
def split_over(before, after, layout, limit_um):
    limit = limit_um * layout.units
    for clock, data in after['clocks'].items():
        places = {register[0]: register for register in data['registers']}
        cover_before = before['spares'].get(clock, [])
        data['lost'] = []
        data['uncovered'] = []
        for distance, name, spare in data['over']:
            was = nearest(places[name], cover_before, skip=name)
            if was and was[0] <= limit:
                data['lost'].append((was[0], distance, name, was[1], spare))
            else:
                data['uncovered'].append((distance, name, spare))


def um(layout, value):
    return value / layout.units


def plural(count, noun):
    return f'{count} {noun}' + ('' if count == 1 else 's')


def locate(layout, masters, name):
    x, y = centre(layout, masters, name)
    return f'({um(layout, x):.3f}, {um(layout, y):.3f}) um'


def write_report(layout, masters, lef_paths, result, limit_um, seconds, used_path=None, used=None,
                 lost_is_result=False):
    screen = []
    full = []

    def both(line=''):
        screen.append(line)
        full.append(line)

    def rows(lines):
        full.extend(lines)
        screen.extend(lines[:SCREEN_ROWS])
        if len(lines) > SCREEN_ROWS:
            screen.append(f'  and {len(lines) - SCREEN_ROWS} more in the report')

    both(f'Spare flop distance of {layout.design}')
    both(f'  layout          {layout.path}')
    both(f'  cell views      {len(lef_paths)} LEF files in {os.path.dirname(lef_paths[0])}')
    both(f'  limit           {limit_um:g} um from each register to a spare flop of its clock, |dx| + |dy| between cell centres')
    if used_path is not None:
        roles = ', '.join(f'{sum(entry.role == role for entry in used.values())} {role}' for role in ROLES)
        both(f'  used spares     {used_path}, {len(used)} cells ({roles})')
        both('  cover           unused spare flops, and hold flops whose gate the list frees and that it does not use')
        both('  lost cover      ' + ('listed as a result, while a register never covered still fails' if lost_is_result
                                  else 'a failure, as is a register never covered'))
    both(f'  run time        {seconds:.1f} s')
    both()
    if used_path is None:
        both('Registers by master (flip-flops whose name does not start with spare_)')
    else:
        both('Registers by master (flip-flops whose name does not start with spare_, and the used spare flops)')
    for master, count in sorted(result['register_masters'].items()):
        both(f'  {master:28} {count:7}')
    both('Spare flops by master' if used_path is None else 'Cover by master')
    for master, count in sorted(result['spare_masters'].items()):
        both(f'  {master:28} {count:7}')
    if not result['spare_masters']:
        both('  none')
    not_registers = ', '.join(f'{count} {kind}s' for kind, count in sorted(result['not_registers'].items()))
    both(f'Not counted: {not_registers or "no clock gate, latch or macro"}')
    both()

    failures = []
    lost_total = {}
    for clock, data in result['clocks'].items():
        registers, spares, worst, over = data['registers'], data['spares'], data['worst'], data['over']
        both(f'Clock {clock}')
        if used_path is None:
            both(f'  registers                 {len(registers)}')
            both(f'  spare flops               {len(spares)} in {len(data["clusters"])} clusters')
        else:
            own = sum(name in result['used_flops'] for name, *_ in registers)
            freed = sum(name in result['freed_holds'] for name, *_ in spares)
            both(f'  registers                 {len(registers)} ({plural(own, "used spare flop")})')
            both(f'  cover left                {len(spares)} in {len(data["clusters"])} clusters '
                 f'({plural(len(spares) - freed, "spare flop")}, {plural(freed, "freed hold flop")})')
        if worst:
            distance, register, spare = worst
            both(f'  worst register            {register} at {locate(layout, masters, register)}')
            both(f'  nearest spare flop        {spare} at {locate(layout, masters, spare)}')
            both(f'  distance                  {um(layout, distance):.3f} um')
        elif registers:
            both('  worst register            none measured, as the clock has no spare flop')
        if spares:
            both(f'  registers over {limit_um:g} um       {len(over)}')
        else:
            both(f'  registers over {limit_um:g} um       all {len(registers)}, with no spare flop to reach')
        if registers and not spares:
            failures.append(f'{clock} has {len(registers)} registers and no spare flop')
        if used_path is not None:
            over = data['uncovered']
            both(f'    lost cover              {len(data["lost"])} (within {limit_um:g} um of a spare flop without the list)')
            both(f'    never covered           {len(over)}')
        if over:
            failures.append(f'{clock} has {len(over)} registers over {limit_um:g} um from a spare flop of its clock, '
                            f'the worst {over[0][1]} at {um(layout, over[0][0]):.3f} um from {over[0][2]}')
            both(f'  {"distance_um":>11}  register  nearest_spare_flop')
            rows([f'  {um(layout, distance):11.3f}  {register}  {spare}' for distance, register, spare in over])
        if used_path is not None and data['lost']:
            lost_total[clock] = len(data['lost'])
            if not lost_is_result:
                failures.append(f'{clock} has {len(data["lost"])} registers that lost their cover to the used spares')
            both('  Lost cover, nearest cover without the list and now')
            both(f'  {"before_um":>9}  {"now_um":>9}  register  cover_before  cover_now')
            rows([f'  {um(layout, before):9.3f}  {um(layout, now):9.3f}  {register}  {cover_before}  {cover_now}'
                  for before, now, register, cover_before, cover_now in data['lost']])
        both()

    errors = []
    if not result['registers']:
        errors.append('no register found')
    for name, reason in result['untraced']:
        errors.append(f'clock of {name} not traced to a port: {reason}')
    for name in result['unplaced']:
        errors.append(f'flip-flop {name} is not placed')
    for master, count in sorted(result['unclassified'].items()):
        errors.append(f'{count} cells of {master}, a clocked master that is neither a flip-flop, a clock gate nor a latch')
    for row, line in enumerate(errors):
        full.append(f'ERROR: {line}')
        if row < SCREEN_ROWS:
            screen.append(f'ERROR: {line}')
    if len(errors) > SCREEN_ROWS:
        screen.append(f'ERROR: and {len(errors) - SCREEN_ROWS} more in the report')
    for line in failures:
        both(f'FAIL: {line}')
    if used_path is not None:
        counts = ', '.join(f'{clock} {count}' for clock, count in lost_total.items())
        both(f'RESULT: {sum(lost_total.values())} registers lost their {limit_um:g} um cover to the used spares'
             + (f' ({counts})' if counts else ''))
    failed = bool(errors or failures)
    both('spare-distance: ' + ('FAIL' if failed else 'PASS'))
    return screen, full, failed


def main():
    parser = argparse.ArgumentParser(description='Distance from each register to the nearest spare flop of its clock.')
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--lef-dir', default=None, help='cell LEFs (default $FLOW_HOME/platforms/asap7/lef)')
    parser.add_argument('--limit', type=float, default=LIMIT_UM, help='um, |dx| + |dy| (default %(default)s)')
    parser.add_argument('--report', help='full report, with every register over the limit')
    parser.add_argument('--used', metavar='LIST', help='used spares list: its spare flops become registers, '
                        'and the hold flops that it frees give cover')
    parser.add_argument('--lost-cover-is-result', action='store_true',
                        help='with --used, pass while listing the registers that lost their cover to the used spares')
    args = parser.parse_args()
    if args.lost_cover_is_result and args.used is None:
        parser.error('--lost-cover-is-result needs --used')

    started = time.monotonic()
    lef_dir = args.lef_dir
    if lef_dir is None:
        if not os.environ.get('FLOW_HOME'):
            print('ERROR: FLOW_HOME is not set and no --lef-dir given\nspare-distance: FAIL')
            return 1
        lef_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    try:
        lef_paths, masters = read_lefs(lef_dir)
        layout = read_def(args.def_file)
        used = None
        if args.used is not None:
            used = read_used(args.used)
            check_used(layout, args.used, used)
        result = analyse(layout, masters, args.limit, used)
        if used is not None:
            split_over(analyse(layout, masters, args.limit), result, layout, args.limit)
    except (LayoutError, OSError) as error:
        lines = [f'ERROR: {error}', 'spare-distance: FAIL']
        print('\n'.join(lines))
        if args.report:
            with open(args.report, 'w') as handle:
                handle.write(f'Spare flop distance of {args.def_file}\n' + '\n'.join(lines) + '\n')
        return 1
    screen, report, failed = write_report(layout, masters, lef_paths, result, args.limit, time.monotonic() - started,
                                          args.used, used, args.lost_cover_is_result)
    print('\n'.join(screen))
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(report) + '\n')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
