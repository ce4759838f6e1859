#!/usr/bin/env python3
"""Port timing of the block's Liberty model against its flat routed layout.

  model_timing.py sdc WRITTEN.sdc FLAT.sdc MODEL.sdc
  model_timing.py wrapper NETLIST.v TOP WRAPPER.v
  model_timing.py compare FLAT.tsv MODEL.tsv OPTIMISM_PS PESSIMISM_PS
  model_timing.py differ FIRST.tsv SECOND.tsv TOLERANCE_PS
"""
import re
import sys


def commands(path):
    """The SDC's commands, continuation lines joined, comments left out."""
    joined = []
    text = ''
    for line in open(path):
        line = line.rstrip('\n')
        if not text and (not line.strip() or line.lstrip().startswith('#')):
            continue
        if line.endswith('\\'):
            text += line[:-1] + ' '
            continue
        joined.append(re.sub(r'\s+', ' ', text + line).strip())
        text = ''
    return joined


def write_sdc(written, flat_path, model_path):
    # Both sides get the clocks, loads, derates, case analysis and exceptions
    # of the mode, and every port a zero delay against its own clock. A line
    # that names a cell, pin or net inside the block stays on the flat side.
    # The model's delay arcs are nominal and take the mode's derates at the
    # top like any cell, while its checks already hold them.
    flat, model = [], []
    port_clock = {}
    for command in commands(written):
        name = command.split()[0]
        if name in ('current_design', 'set_driving_cell'):
            continue
        if name in ('set_input_delay', 'set_output_delay'):
            clock = re.search(r'-clock \[get_clocks \{([^}]+)\}\]', command)
            ports = re.search(r'\[get_ports \{([^}]+)\}\]$', command)
            if not clock or not ports:
                sys.exit(f'FAIL cannot read the port and clock of: {command}')
            for port in ports.group(1).split():
                port_clock[(name, port)] = clock.group(1)
            continue
        flat.append(command)
        if not re.search(r'get_pins|get_cells|get_lib_cells|get_nets', command):
            model.append(command)
    if not port_clock:
        sys.exit(f'FAIL {written} gives no port a delay')
    delays = [f'{name} 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]'
              for (name, port), clock in sorted(port_clock.items())]
    for path, lines in ((flat_path, flat), (model_path, model)):
        with open(path, 'w') as out:
            out.write('\n'.join(lines + delays) + '\n')


def write_wrapper(netlist, top, path):
    # Ports of the block's module, from its header declarations
    text = open(netlist).read()
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        sys.exit(f'FAIL {netlist} has no module {top}')
    declarations = re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;', match.group(1), re.M)
    if not declarations:
        sys.exit(f'FAIL module {top} in {netlist} declares no port')
    with open(path, 'w') as out:
        out.write(f'module {top}_model_top ({", ".join(name for _, _, name in declarations)});\n')
        for direction, width, name in declarations:
            out.write(f'  {direction} {width + " " if width else ""}{name};\n')
        connections = ',\n    '.join(f'.{name}({name})' for _, _, name in declarations)
        out.write(f'  {top} u_block (\n    {connections});\nendmodule\n')


def read_table(path):
    table = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4:
            table[tuple(fields[:3])] = fields[3]
    return table


def compare(flat_path, model_path, optimism, pessimism):
    # The model may show less slack than the layout has, where one port
    # reaches registers of different clock arrival, but never more.
    flat, model = read_table(flat_path), read_table(model_path)
    if not flat:
        sys.exit(f'FAIL {flat_path} holds no port timing')
    compared = failed = 0
    for key in sorted(set(flat) | set(model)):
        direction, port, side = key
        want, got = flat.get(key, 'missing'), model.get(key, 'missing')
        what = f'{"setup" if side == "max" else "hold"} slack {"from" if direction == "in" else "to"} {port}'
        if want == 'exception':
            print(f'skip {what}: its worst path in the layout is under a path exception')
            continue
        if want == 'none' and got == 'none':
            continue
        compared += 1
        if 'none' in (want, got) or 'missing' in (want, got) or got == 'exception':
            print(f'FAIL {what}: layout {want}, model {got}')
            failed += 1
            continue
        gap = float(got) - float(want)
        text = f'{what}: layout {float(want):.2f} ps, model {float(got):.2f} ps ({gap:+.2f})'
        if gap > optimism or gap < -pessimism:
            print(f'FAIL {text}')
            failed += 1
        elif gap < -optimism:
            print(f'note {text}, pessimistic')
    print(f'{model_path}: {compared} port slacks against {flat_path}, at most {optimism} ps over '
          f'and {pessimism} ps under the layout\'s')
    print(f'{compared - failed} passed, {failed} failed')
    return 1 if failed or not compared else 0


def differ(first_path, second_path, tolerance):
    # Two timers on the same flat layout, which must agree both ways
    first, second = read_table(first_path), read_table(second_path)
    if not first or not second:
        sys.exit(f'FAIL {first_path if not first else second_path} holds no port timing')
    compared = failed = 0
    for key in sorted(set(first) | set(second)):
        direction, port, side = key
        one, other = first.get(key, 'missing'), second.get(key, 'missing')
        what = f'{"setup" if side == "max" else "hold"} slack {"from" if direction == "in" else "to"} {port}'
        compared += 1
        try:
            gap = float(other) - float(one)
        except ValueError:
            if one != other:
                print(f'FAIL {what}: {one} against {other}')
                failed += 1
            continue
        if abs(gap) > tolerance:
            print(f'FAIL {what}: {float(one):.2f} ps against {float(other):.2f} ps ({gap:+.2f})')
            failed += 1
    print(f'{second_path}: {compared} port slacks against {first_path}, at most {tolerance} ps apart')
    print(f'{compared - failed} passed, {failed} failed')
    return 1 if failed or not compared else 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == 'sdc':
        write_sdc(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'wrapper':
        write_wrapper(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == 'compare':
        sys.exit(compare(sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5])))
    elif len(sys.argv) == 5 and sys.argv[1] == 'differ':
        sys.exit(differ(sys.argv[2], sys.argv[3], float(sys.argv[4])))
    else:
        sys.exit(__doc__)


if __name__ == '__main__':
    main()
