#!/usr/bin/env python3
"""Turn the simulator's net activity into pin activity for OpenSTA's read_saif.

The simulator writes each net of the flat netlist once, under the top scope,
while read_saif only annotates pins. Every cell pin on a net gets the net's
figures here. Instances are written with the names that the DEF gives them.

usage: saif_pins.py NETLIST.v NETS.saif PINS.saif
"""
import re
import sys

netlist_path, nets_path, pins_path = sys.argv[1:4]

# Net figures at the top scope
text = open(nets_path).read()
header_end = text.index('(INSTANCE')
scope = re.findall(r'\(INSTANCE (\S+)', text)[:2]
figures = {}
depth = 0
for line in text[header_end:].splitlines():
    if line.startswith('(INSTANCE'):
        depth += 1
    elif line == ')':
        depth -= 1
    elif depth == 2 and line.startswith('(') and not line.startswith('(NET'):
        name, rest = line[1:].split(' ', 1)
        figures[name.replace('\\', '')] = rest[:-1]


def identifier(token):
    return token[1:].strip() if token.startswith('\\') else token.strip()


# Cells and their pin nets. Macros connect buses and are left out, since
# their own power is not reported here.
cells = []
pin_pattern = re.compile(r'\.(\w+)\((\\\S+\s|[^(){}\s]+)\s*\)')
body = open(netlist_path).read()
for statement in body.split(';'):
    match = re.match(r'\s*(\w+)\s+(\\\S+\s|\w+)\s*\(', statement)
    if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'inout') or '{' in statement:
        continue
    name = identifier(match.group(2)).replace('[', '\\[').replace(']', '\\]')
    pins = [(pin, identifier(net)) for pin, net in pin_pattern.findall(statement[match.end():])]
    cells.append((name, pins))

missing = 0
with open(pins_path, 'w') as out:
    out.write(text[:header_end])
    out.write('(INSTANCE %s\n(INSTANCE %s\n' % tuple(scope))
    for name, pins in cells:
        rows = [(pin, figures.get(net)) for pin, net in pins]
        missing += sum(1 for _, row in rows if row is None)
        rows = [(pin, row) for pin, row in rows if row is not None]
        if rows:
            out.write('(INSTANCE %s\n(NET\n' % name)
            out.writelines('(%s %s)\n' % row for row in rows)
            out.write(')\n)\n')
    out.write(')\n)\n)\n')
print('%d cells, %d nets with activity, %d pins without' % (len(cells), len(figures), missing))
