#!/usr/bin/env python3
"""Pins of the block's abstract LEF against its pin order and netlist.

  check_lef_pins.py LEF PINS NETLIST TOP --obstructions 'M1 ...' --supply 'M8 M9'
"""
import argparse
import re
import sys


def read_lef(path, top):
    text = open(path).read()
    macro = re.search(r'^MACRO\s+' + re.escape(top) + r'\s*$(.*?)^END\s+' + re.escape(top) + r'\s*$', text, re.M | re.S)
    if not macro:
        sys.exit(f'FAIL {path} has no macro {top}')
    body = macro.group(1)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
    if not size:
        sys.exit(f'FAIL macro {top} in {path} has no SIZE')
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        name, block = match.groups()
        direction = re.search(r'DIRECTION\s+(\w+)', block)
        use = re.search(r'USE\s+(\w+)', block)
        pins[name] = {'direction': direction.group(1) if direction else None,
                      'use': use.group(1) if use else 'SIGNAL',
                      'shapes': shapes(block)}
    obstructions = []
    obs = re.search(r'^\s*OBS\s*$(.*?)^\s*END\s*$', body, re.M | re.S)
    if obs:
        obstructions = shapes(obs.group(1))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(block):
    found = []
    layer = None
    for line in block.splitlines():
        words = line.replace(';', ' ').split()
        if words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['RECT'] and layer:
            found.append((layer, tuple(float(value) for value in words[-4:])))
    return found


def read_pin_order(path):
    order = []
    for line in open(path):
        line = line.split('#')[0].strip()
        if line:
            edge, layer, port = line.split()
            order.append((edge, layer, port))
    return order


def read_ports(path, top):
    text = open(path).read()
    module = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not module:
        sys.exit(f'FAIL {path} has no module {top}')
    ports = {}
    for direction, high, low, name in re.findall(
            r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;', module.group(1), re.M):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    return ports


def edges_touched(rect, width, height):
    x1, y1, x2, y2 = rect
    touched = set()
    if x1 <= 0:
        touched.add('west')
    if x2 >= width:
        touched.add('east')
    if y1 <= 0:
        touched.add('south')
    if y2 >= height:
        touched.add('north')
    return touched


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('pins')
    parser.add_argument('netlist')
    parser.add_argument('top')
    parser.add_argument('--obstructions', required=True)
    parser.add_argument('--supply', required=True)
    args = parser.parse_args()

    (width, height), pins, obstructions = read_lef(args.lef, args.top)
    order = read_pin_order(args.pins)
    ports = read_ports(args.netlist, args.top)
    faults = []
    checked = 0

    # Ports, pin order and pins name the same signals
    signal_pins = {name: pin for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    ordered = {port for _, _, port in order}
    for name in sorted(set(ports) - set(signal_pins)):
        faults.append(f'port {name} of the netlist has no pin in the LEF')
    for name in sorted(set(signal_pins) - set(ports)):
        faults.append(f'pin {name} of the LEF is no port of the netlist')
    for name in sorted(set(ports) - ordered):
        faults.append(f'port {name} of the netlist is missing from the pin order')
    for name in sorted(ordered - set(ports)):
        faults.append(f'pin order names {name}, which the netlist lacks')

    # Edge, layer and direction of each pin
    positions = {}
    for edge, layer, port in order:
        pin = signal_pins.get(port)
        if not pin:
            continue
        checked += 1
        if not pin['shapes']:
            faults.append(f'pin {port} has no shape')
            continue
        layers = {shape_layer for shape_layer, _ in pin['shapes']}
        if layers != {layer}:
            faults.append(f'pin {port} is on {" ".join(sorted(layers))}, the pin order gives {layer}')
        touched = set.union(*(edges_touched(rect, width, height) for _, rect in pin['shapes']))
        if touched != {edge}:
            faults.append(f'pin {port} touches {" and ".join(sorted(touched)) or "no"} edge, the pin order gives {edge}')
        want = {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'INOUT'}.get(ports.get(port))
        if want and pin['direction'] != want:
            faults.append(f'pin {port} is {pin["direction"]}, the netlist port is {ports[port].upper()}')
        x1, y1, x2, y2 = pin['shapes'][0][1]
        along = (x1 + x2) / 2 if edge in ('south', 'north') else (y1 + y2) / 2
        positions.setdefault(edge, []).append((along, port))

    # Order along each edge: rising x on the south and north, rising y on
    # the west and east
    for edge, placed in positions.items():
        listed = [port for listed_edge, _, port in order if listed_edge == edge and port in signal_pins]
        found = [port for _, port in sorted(placed)]
        for index, (want, got) in enumerate(zip(listed, found)):
            if want != got:
                faults.append(f'{edge} edge: pin {index + 1} is {got}, the pin order gives {want}')
                break

    # Supply pins
    supply_layers = set(args.supply.split())
    supplies = {name: pin for name, pin in pins.items() if pin['use'] in ('POWER', 'GROUND')}
    for use in ('POWER', 'GROUND'):
        if not any(pin['use'] == use for pin in supplies.values()):
            faults.append(f'the LEF has no {use.lower()} pin')
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin['shapes']}
        if layers != supply_layers:
            faults.append(f'supply pin {name} is on {" ".join(sorted(layers)) or "no layer"}, not on {" ".join(sorted(supply_layers))}')

    # Obstructions
    obstruction_layers = set(args.obstructions.split())
    found_layers = {layer for layer, _ in obstructions}
    for layer in sorted(obstruction_layers - found_layers):
        faults.append(f'no obstruction on {layer}')
    for layer in sorted(found_layers - obstruction_layers):
        faults.append(f'obstruction on {layer}, which only the listed layers may have')
    covered = 0
    for name, pin in sorted(signal_pins.items()):
        for layer, rect in pin['shapes']:
            if any(layer == obstruction_layer and overlaps(rect, obstruction)
                   for obstruction_layer, obstruction in obstructions):
                covered += 1
                if covered <= 5:
                    faults.append(f'an obstruction on {layer} covers pin {name}')
    if covered > 5:
        faults.append(f'obstructions cover {covered} pin shapes in all')

    for fault in faults:
        print(f'FAIL {fault}')
    print(f'{args.lef}: {checked} signal pins and {len(supplies)} supply pins against {args.pins} and {args.netlist}')
    print(f'{0 if faults else 1} passed, {1 if faults else 0} failed')
    return 1 if faults or not checked else 0


if __name__ == '__main__':
    sys.exit(main())
