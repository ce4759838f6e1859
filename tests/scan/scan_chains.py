#!/usr/bin/env python3
"""Scan chains of a layout netlist, for the shift bench.

  scan_chains.py chains NETLIST.v STITCH_REPORT > chains.f
      one plusarg line a chain: its length from the stitch report and its
      polarity, traced in the netlist from scan_out back to scan_in
  scan_chains.py break NETLIST.v STITCH_REPORT BROKEN.v
      a copy of the netlist with the scan inputs of two flops of chain 0
      swapped
  scan_chains.py open NETLIST.v STITCH_REPORT OPEN.v
      a copy in which every clock gate whose test enable is tied low takes
      scan_mode instead, to tell that fault apart from the chains' own

The scan flop has only QN, so every flop inverts, as does any inverter that
the repair put on the chain.
"""
import re
import sys

OUTPUTS = ('Y', 'QN', 'Q', 'L', 'H')


def identifier(token):
    return token[1:].strip() if token.startswith('\\') else token.strip()


def read_netlist(path):
    """Statements, and each net's driver as (statement index, master, pins)."""
    statements = open(path).read().split(';')
    drivers = {}
    pin_pattern = re.compile(r'\.(\w+)\((\\\S+\s|[^(){}\s]+)\s*\)')
    for index, statement in enumerate(statements):
        match = re.match(r'\s*(\w+)\s+(\\\S+\s|\w+)\s*\(', statement)
        if not match or '{' in statement:
            continue
        pins = {pin: identifier(net) for pin, net in pin_pattern.findall(statement[match.end():])}
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = (index, match.group(1), pins)
    return statements, drivers


def trace(drivers, chain):
    """Flops from scan_in to scan_out, and the number of inversions."""
    net = 'scan_out[%d]' % chain
    flops = []
    inversions = 0
    while net != 'scan_in[%d]' % chain:
        if net not in drivers:
            sys.exit('chain %d: net %s has no driver' % (chain, net))
        index, master, pins = drivers[net]
        if re.match(r'(BUF|HB)', master):
            net = pins['A']
        elif re.match(r'(INV|CKINV)', master):
            net = pins['A']
            inversions += 1
        elif master.startswith('SDF'):
            flops.append(index)
            net = pins['SI']
            inversions += 1
        else:
            sys.exit('chain %d: %s drives %s inside the chain' % (chain, master, net))
        if len(flops) > 100000:
            sys.exit('chain %d: loops' % chain)
    return flops[::-1], inversions


mode, netlist, report = sys.argv[1:4]
lengths = {}
for line in open(report):
    words = line.split()
    if words and words[0] == 'chain':
        lengths[int(words[1])] = int(words[3])
if sorted(lengths) != list(range(16)):
    sys.exit('%s: expected chains 0 to 15' % report)

statements, drivers = read_netlist(netlist)

if mode == 'chains':
    for chain in range(16):
        flops, inversions = trace(drivers, chain)
        print('+length%d=%d +invert%d=%d' % (chain, lengths[chain], chain, inversions % 2))
        print('chain %d: %d flops in the report, %d traced, %d inversions' % (
            chain, lengths[chain], len(flops), inversions), file=sys.stderr)
elif mode == 'break':
    flops, _ = trace(drivers, 0)
    first, second = flops[100], flops[200]
    si = re.compile(r'\.SI\((\\\S+\s|[^()\s]+)\s*\)')
    nets = [si.search(statements[index]).group(0) for index in (first, second)]
    statements[first] = si.sub(lambda _: nets[1], statements[first])
    statements[second] = si.sub(lambda _: nets[0], statements[second])
    open(sys.argv[4], 'w').write(';'.join(statements))
    print('chain 0: scan inputs of flops 100 and 200 swapped')
elif mode == 'open':
    tied = {net for net, (_, master, _) in drivers.items() if master.startswith('TIELO')}
    test_enable = re.compile(r'\.SE\((\S+?)\)')
    opened = 0
    for index, statement in enumerate(statements):
        match = test_enable.search(statement)
        if statement.lstrip().startswith('ICG') and match and match.group(1) in tied:
            statements[index] = test_enable.sub('.SE(scan_mode)', statement)
            opened += 1
    open(sys.argv[4], 'w').write(';'.join(statements))
    print('%d clock gates had their test enable tied low and now take scan_mode' % opened)
