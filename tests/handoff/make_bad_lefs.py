#!/usr/bin/env python3
"""Writes the bad abstracts that check_lef_pins.py must fail, from a good one.

  make_bad_lefs.py GOOD.lef PINS TOP FOLDER

pin_edge.lef moves the first pin of the pin order to the opposite edge,
pin_layer.lef puts it on another layer, and pin_order.lef swaps the places
of the first two pins of its edge.
"""
import re
import sys

OPPOSITE = {'south': 'north', 'north': 'south', 'west': 'east', 'east': 'west'}


def pin_block(text, name):
    match = re.search(r'^\s*PIN\s+' + re.escape(name) + r'\s*$.*?^\s*END\s+' + re.escape(name) + r'\s*$', text, re.M | re.S)
    if not match:
        sys.exit(f'no pin {name}')
    return match


def rect(block):
    return [float(value) for value in re.search(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', block).groups()]


def with_rect(block, values):
    return re.sub(r'RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;', 'RECT  ' + ' '.join(f'{value:g}' for value in values) + ' ;', block, count=1)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    good, pins, top, folder = sys.argv[1:]
    text = open(good).read()
    order = [line.split() for line in open(pins) if line.strip() and not line.startswith('#')]
    edge, layer, first = order[0]
    second = next(port for other_edge, _, port in order[1:] if other_edge == edge)
    width, height = (float(value) for value in re.search(r'SIZE\s+(\S+)\s+BY\s+(\S+)', text).groups())
    header = '# Bad input of tests/handoff, made by tests/handoff/make_bad_lefs.py: {}\n'

    match = pin_block(text, first)
    x1, y1, x2, y2 = rect(match.group(0))
    moved = {'south': [x1, height - y2, x2, height - y1], 'north': [x1, height - y2, x2, height - y1],
             'west': [width - x2, y1, width - x1, y2], 'east': [width - x2, y1, width - x1, y2]}[edge]
    bad = text[:match.start()] + with_rect(match.group(0), moved) + text[match.end():]
    open(f'{folder}/pin_edge.lef', 'w').write(header.format(f'{first} moved to the {OPPOSITE[edge]} edge') + bad)

    other = 'M4' if layer != 'M4' else 'M6'
    bad = text[:match.start()] + re.sub(r'LAYER\s+\S+\s*;', f'LAYER {other} ;', match.group(0), count=1) + text[match.end():]
    open(f'{folder}/pin_layer.lef', 'w').write(header.format(f'{first} put on {other}') + bad)

    one, two = pin_block(text, first), pin_block(text, second)
    first_rect, second_rect = rect(one.group(0)), rect(two.group(0))
    swapped = {one.start(): (one.end(), with_rect(one.group(0), second_rect)),
               two.start(): (two.end(), with_rect(two.group(0), first_rect))}
    bad, at = '', 0
    for start in sorted(swapped):
        end, block = swapped[start]
        bad += text[at:start] + block
        at = end
    bad += text[at:]
    open(f'{folder}/pin_order.lef', 'w').write(header.format(f'{first} and {second} swapped in place') + bad)


if __name__ == '__main__':
    main()
