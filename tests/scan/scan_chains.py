#!/usr/bin/env python3
"""Scan chains and SRAM enables of a layout netlist, for the shift bench.

The scan flop has only QN, so every flop inverts, as does any inverter that
the repair put on the chain.
"""
import argparse
import os
import re
import sys

OUTPUTS = ('Y', 'QN', 'Q', 'L', 'H')

# Chip, read and write enables of the platform's macros, by pin name in their
# LEF (fakeram: ce_in and we_in, fakeregfile: ren_in and wen_in)
ENABLE_PINS = ('ce_in', 'we_in', 'ren_in', 'wen_in')

INSTANCE = re.compile(r'\s*(\w+)\s+(\\\S+\s|\w+)\s*\(')


def identifier(token):
    return token[1:].strip() if token.startswith('\\') else token.strip()


def read_netlist(path):
    """Statements, and each net's driver as (statement index, master, pins)."""
    statements = open(path).read().split(';')
    drivers = {}
    pin_pattern = re.compile(r'\.(\w+)\((\\\S+\s|[^(){}\s]+)\s*\)')
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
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


def read_lengths(report, statements):
    lengths = {}
    for line in open(report):
        words = line.split()
        if words and words[0] == 'chain':
            lengths[int(words[1])] = int(words[3])
    ports = [re.search(r'input\s*\[(\d+):(\d+)\]\s*scan_in\s*$', statement) for statement in statements]
    width = [abs(int(port.group(1)) - int(port.group(2))) + 1 for port in ports if port]
    if not width:
        sys.exit('netlist has no scan_in bus')
    if sorted(lengths) != list(range(width[0])):
        sys.exit('%s: expected chains 0 to %d, one a scan input' % (report, width[0] - 1))
    return lengths


def macros(statements, platform):
    """Instances of the platform's block macros, with the enable pins of each."""
    found = []
    blocks = {}
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match:
            continue
        master = match.group(1)
        if master not in blocks:
            lef = os.path.join(platform, 'lef', master + '.lef')
            text = open(lef).read() if os.path.exists(lef) else ''
            is_block = re.search(r'^\s*CLASS\s+BLOCK\b', text, re.M) is not None
            pins = set(re.findall(r'^\s*PIN\s+(\w+)', text, re.M))
            blocks[master] = [pin for pin in ENABLE_PINS if pin in pins] if is_block else None
        if blocks[master] is not None:
            found.append((master, identifier(match.group(2)), blocks[master]))
    return found


def write_probes(path, netlist, found):
    """Module that brings every enable pin of the macros to the bench."""
    pins = [(index, name, pin) for index, (_, name, enables) in enumerate(found) for pin in enables]
    lines = ['// SRAM macro enables of %s, written by tests/scan/scan_chains.py' % netlist,
             'module scan_enables;',
             '',
             '  localparam int PINS = %d;' % len(pins),
             '',
             '  wire [PINS-1:0] level;',
             '  int macro [PINS];',
             '  string name [PINS];',
             '']
    for number, (index, name, pin) in enumerate(pins):
        lines.append('  assign level[%d] = scan_tb.dut.\\%s .%s;' % (number, name, pin))
    lines += ['', '  initial begin']
    for number, (index, name, pin) in enumerate(pins):
        lines.append('    macro[%d] = %d; name[%d] = "%s %s";' % (number, index, number, name, pin))
    lines += ['  end', '', 'endmodule', '']
    open(path, 'w').write('\n'.join(lines))


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument('mode', choices=('chains', 'short', 'break', 'open', 'tie'),
                    help='chains: bench arguments and enable probes; short: the same with the '
                         'last macro left out of the probes; break: copy with two scan inputs '
                         'of chain 0 swapped; open: copy whose clock gates with a tied-low test '
                         'enable take scan_mode; tie: copy with one macro enable on a chain 0 '
                         'flop output')
parser.add_argument('netlist')
parser.add_argument('report', help='stitch report, one line a chain')
parser.add_argument('output', help='probe module (chains, short) or netlist copy')
parser.add_argument('--platform', help='platform folder with the macros\' LEF')
arguments = parser.parse_args()

statements, drivers = read_netlist(arguments.netlist)
lengths = read_lengths(arguments.report, statements)

if arguments.mode in ('chains', 'short'):
    found = macros(statements, arguments.platform)
    for master, name, enables in found:
        print('macro %s %s: %s' % (master, name, ' '.join(enables) or 'no enable pin known'),
              file=sys.stderr)
    probed = [macro for macro in found if macro[2]]
    if arguments.mode == 'short':
        probed = probed[:-1]
    write_probes(arguments.output, arguments.netlist, probed)
    print('-G CHAINS=%d +sram_macros=%d' % (len(lengths), len(found)))
    for chain in range(len(lengths)):
        flops, inversions = trace(drivers, chain)
        print('+length%d=%d +invert%d=%d' % (chain, lengths[chain], chain, inversions % 2))
        print('chain %d: %d flops in the report, %d traced, %d inversions' % (
            chain, lengths[chain], len(flops), inversions), file=sys.stderr)
elif arguments.mode == 'break':
    flops, _ = trace(drivers, 0)
    first, second = flops[len(flops) // 8], flops[len(flops) // 4]
    si = re.compile(r'\.SI\((\\\S+\s|[^()\s]+)\s*\)')
    nets = [si.search(statements[index]).group(0) for index in (first, second)]
    statements[first] = si.sub(lambda _: nets[1], statements[first])
    statements[second] = si.sub(lambda _: nets[0], statements[second])
    open(arguments.output, 'w').write(';'.join(statements))
    print('chain 0: scan inputs of flops %d and %d swapped' % (len(flops) // 8, len(flops) // 4))
elif arguments.mode == 'open':
    tied = {net for net, (_, master, _) in drivers.items() if master.startswith('TIELO')}
    test_enable = re.compile(r'\.SE\((\S+?)\)')
    opened = 0
    for index, statement in enumerate(statements):
        match = test_enable.search(statement)
        if statement.lstrip().startswith('ICG') and match and match.group(1) in tied:
            statements[index] = test_enable.sub('.SE(scan_mode)', statement)
            opened += 1
    open(arguments.output, 'w').write(';'.join(statements))
    print('%d clock gates had their test enable tied low and now take scan_mode' % opened)
elif arguments.mode == 'tie':
    master, name, enables = [macro for macro in macros(statements, arguments.platform) if macro[2]][0]
    flops, _ = trace(drivers, 0)
    flop = flops[len(flops) // 2]
    output = re.search(r'\.QN\((\\\S+\s|[^()\s]+)\s*\)', statements[flop]).group(1)
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and identifier(match.group(2)) == name:
            statements[index] = re.sub(r'\.%s\((\\\S+\s|[^()\s]+)\s*\)' % enables[0],
                                       lambda _: '.%s(%s)' % (enables[0], output), statement)
    open(arguments.output, 'w').write(';'.join(statements))
    print('%s %s: %s now taken from QN of chain 0 flop %d (%s)'
          % (master, name, enables[0], len(flops) // 2, identifier(output)))
