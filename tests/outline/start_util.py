#!/usr/bin/env python3
"""Starting utilization of a frozen netlist in a routed layout's outline: the
netlist's cells and macros over the core, the core's aspect and the die."""
import argparse
import glob
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    name = match.group(1)
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def netlist_masters(path):
    """Instance count by master in a flat Verilog netlist"""
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(', line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def def_outline(path):
    die = core = None
    units = None
    rows = []
    with open(path) as layout:
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = numbers
            elif line.startswith('ROW '):
                fields = line.split()
                x, y = float(fields[3]), float(fields[4])
                count, step = float(fields[7]), float(fields[11])
                rows.append((x, y, x + count * step))
            elif line.startswith('COMPONENTS'):
                break
    if units is None or die is None or not rows:
        raise ValueError('%s: no units, die area or rows' % path)
    die = [value / units for value in die]
    row_height = 0.27
    x0 = min(row[0] for row in rows) / units
    x1 = max(row[2] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    y1 = max(row[1] for row in rows) / units + row_height
    core = (x1 - x0, y1 - y0)
    return (die[2] - die[0], die[3] - die[1]), core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='the frozen synthesized netlist')
    parser.add_argument('layout', help='a DEF of the layout, for its die and rows')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--utilization', type=float, default=62.0)
    parser.add_argument('--aspect', type=float, default=1.6)
    parser.add_argument('--die-max', type=float, required=True, help='die area limit in um2')
    arguments = parser.parse_args()

    sizes = lef_sizes(glob.glob(arguments.platform + '/lef/*.lef'))
    counts = netlist_masters(arguments.netlist)
    cell_area = macro_area = 0.0
    unknown = []
    for master, count in counts.items():
        if master not in sizes:
            unknown.append(master)
            continue
        area = sizes[master][0] * sizes[master][1] * count
        if master.startswith('fake'):
            macro_area += area
        else:
            cell_area += area
    if unknown:
        print('FAIL netlist: no LEF size for %s' % ', '.join(sorted(unknown)[:5]))
        print('START UTILIZATION FAIL')
        return 1

    (die_width, die_height), (core_width, core_height) = def_outline(arguments.layout)
    core_area = core_width * core_height
    die_area = die_width * die_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    aspect = core_width / core_height
    # The core snaps to 0.432 um of width and 0.27 um rows, which moves the
    # share by at most a quarter of a percent at this size
    checks = [
        ('utilization', abs(utilization - arguments.utilization) <= 0.25,
         '%.2f%% (cells %.1f um2, macros %.1f um2, core %.3f x %.3f um), %.1f%% wanted'
         % (utilization, cell_area, macro_area, core_width, core_height, arguments.utilization)),
        ('aspect', abs(aspect - arguments.aspect) <= 0.01, '%.3f, %.2f wanted' % (aspect, arguments.aspect)),
        ('die', die_area <= arguments.die_max,
         '%.3f x %.3f um, %.1f um2, at most %.0f' % (die_width, die_height, die_area, arguments.die_max)),
    ]
    failed = 0
    for name, passed, detail in checks:
        print('%s %s: %s' % ('pass' if passed else 'FAIL', name, detail))
        failed += not passed
    print('START UTILIZATION %s' % ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print('FAIL %s' % error)
        print('START UTILIZATION FAIL')
        sys.exit(1)
