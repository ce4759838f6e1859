#!/usr/bin/env python3
"""A DEF with one planted fault for each of several floorplan check items, and
the judgement of the check's log on it.

  bad_floorplan.py make GOOD.def BAD.def EXPECTED
  bad_floorplan.py expect LOG EXPECTED
"""
import re
import sys

COMPONENT = re.compile(r"^(\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")
ROW = re.compile(r"^(ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO )(\d+)( BY 1 STEP (\d+) 0 ;)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
MACROS = ("fakeram", "fakeregfile")


def unescape(name):
    return name.replace("\\", "")


def sections(lines):
    current = None
    spans = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|NETS|GROUPS|REGIONS) \d+ ;", line)
        if match:
            current = match.group(1)
            spans[current] = [index, None]
        elif current and line.startswith("END " + current):
            spans[current][1] = index
            current = None
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in spans or spans[name][1] is None:
            sys.exit(f"the DEF has no whole {name} section")
    return spans


def nets_of(lines, span):
    """Each net's connections, and the line of each (instance, pin)."""
    nets = {}
    where = {}
    name = None
    open_list = False
    for index in range(span[0] + 1, span[1]):
        line = lines[index]
        start = re.match(r"^\s+- (\S+)", line)
        if start:
            name = start.group(1)
            nets[name] = []
            open_list = True
            text = line[start.end():]
        elif open_list:
            text = line
        else:
            continue
        cut = re.search(r"(^|\s)\+ ", text)
        if cut:
            text = text[:cut.start()]
            open_list = False
        if text.rstrip().endswith(";"):
            open_list = False
        for owner, pin in CONNECTION.findall(text):
            nets[name].append((owner, pin))
            where[(owner, pin)] = (index, name)
    return nets, where


def last_flop(nets, where, port):
    """The flop whose QN reaches the port through the output buffers."""
    net = port
    for _ in range(16):
        drivers = [(owner, pin) for owner, pin in nets.get(net, []) if pin in ("Y", "QN")]
        if len(drivers) != 1:
            sys.exit(f"net {net} toward {port} has {len(drivers)} drivers")
        owner, pin = drivers[0]
        if pin == "QN":
            return owner
        if (owner, "A") not in where:
            sys.exit(f"{owner} drives {net} and has no input A")
        net = where[(owner, "A")][1]
    sys.exit(f"no flop within 16 cells of {port}")


def make(good, bad, expected):
    with open(good) as handle:
        lines = handle.read().split("\n")
    spans = sections(lines)
    components = {}
    for index in range(spans["COMPONENTS"][0] + 1, spans["COMPONENTS"][1]):
        match = COMPONENT.match(lines[index])
        if match:
            components[match.group(2)] = (index, match)
    expect = []

    # Outline: one of the rows that reach the east edge of the core a site longer
    rows = {}
    for index, line in enumerate(lines[:spans["COMPONENTS"][0]]):
        match = ROW.match(line)
        if match:
            rows[index] = match
    if not rows:
        sys.exit("the DEF has no rows")
    ends = {index: int(row.group(2)) + int(row.group(3)) * int(row.group(5)) for index, row in rows.items()}
    east = [index for index, end in ends.items() if end == max(ends.values())]
    index = east[len(east) // 2]
    row = rows[index]
    lines[index] = f"{row.group(1)}{int(row.group(3)) + 1}{row.group(4)}"
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:100]), re.M)
    if not units:
        sys.exit("the DEF has no UNITS")
    west = min(int(row.group(2)) for row in rows.values())
    width = (ends[index] + int(row.group(5)) - west) / int(units.group(1))
    expect.append(("outline", re.escape(f"core {width:.3f} x")))

    # Macros: the first one turned R180
    macros = [name for name, (_, match) in components.items() if match.group(3).startswith(MACROS)]
    if len(macros) < 2:
        sys.exit("the DEF has fewer than two macros")
    index, match = components[macros[0]]
    lines[index] = f"{match.group(1)}{match.group(4)} {match.group(5)}{match.group(6)}S{match.group(8)}"
    expect.append(("macros", re.escape(unescape(macros[0])) + " is R180"))

    # Keep-outs: a buffer put 5 um inside the last macro
    _, macro = components[macros[-1]]
    buffers = [name for name, (_, match) in components.items()
               if re.match(r"BUFx\d", match.group(3)) and not name.startswith(("u_regs.", "u_pixel_path.u_axis_out."))]
    if not buffers:
        sys.exit("the DEF has no buffer to move")
    index, match = components[buffers[0]]
    lines[index] = f"{match.group(1)}{int(macro.group(4)) + 5000} {int(macro.group(5)) + 5000}{match.group(6)}" \
        f"{match.group(7)}{match.group(8)}"
    expect.append(("keepouts", re.escape(unescape(buffers[0])) + r" \("))

    # Register slave: one of its flops in the south band, 20 um east of the centre
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", "\n".join(lines[:100]), re.M)
    if not die:
        sys.exit("the DEF has no DIEAREA")
    slave = [name for name, (_, match) in components.items()
             if name.startswith("u_regs.") and match.group(3).startswith(("SDF", "DFF"))]
    if not slave:
        sys.exit("the DEF has no register-slave flop")
    index, match = components[slave[0]]
    east = (int(die.group(1)) + int(die.group(3))) // 2 + 20000
    lines[index] = f"{match.group(1)}{east} {int(die.group(2)) + 10800}{match.group(6)}{match.group(7)}{match.group(8)}"
    expect.append(("register_slave", r"registers outside the north-west quarter, furthest " + re.escape(unescape(slave[0]))))

    # Pins: the first south pin on M5 moved to M4
    pin = None
    name = None
    for index in range(spans["PINS"][0] + 1, spans["PINS"][1]):
        start = re.match(r"^\s+- (\S+) \+ NET ", lines[index])
        if start:
            name = start.group(1) if "USE SIGNAL" in lines[index] else None
        elif name and re.match(r"^\s+\+ LAYER M5 ", lines[index]):
            lines[index] = lines[index].replace("LAYER M5", "LAYER M4", 1)
            pin = name
            break
    if pin is None:
        sys.exit("the DEF has no signal pin on M5")
    expect.append(("pins", re.escape(unescape(pin)) + " on M4, not M5"))

    # Scan: the last flop of chain 3 cut off its scan input
    nets, where = nets_of(lines, spans["NETS"])
    flop = last_flop(nets, where, r"scan_out\[3\]" if r"scan_out\[3\]" in nets else "scan_out[3]")
    if (flop, "SI") not in where:
        sys.exit(f"{flop} has no scan input")
    index, _ = where[(flop, "SI")]
    lines[index] = re.sub(r" ?\( " + re.escape(flop) + r" SI \)", "", lines[index], count=1)
    expect.append(("scan", r"chain 3 does not reach scan_out\[3\].*" + re.escape(unescape(flop)) + " in no chain"))

    # Output stage: a fenced cell 60 um east of its fence
    if "GROUPS" in spans:
        members = []
        group = None
        for index in range(spans["GROUPS"][0] + 1, spans["GROUPS"][1]):
            start = re.match(r"^\s+- (\S+)(.*)$", lines[index])
            text = lines[index]
            if start:
                group = start.group(1)
                text = start.group(2)
            if group == "output_stage":
                members.extend(token for token in text.replace(";", " ").split() if token != "+")
        cells = [name for name in members if name in components and "." in name
                 and not components[name][1].group(3).startswith("ICG")]
        if members and not cells:
            sys.exit("the output stage fence holds no cell of the design's hierarchy")
        if cells:
            index, match = components[cells[0]]
            lines[index] = f"{match.group(1)}{int(match.group(4)) + 60000} {match.group(5)}{match.group(6)}" \
                f"{match.group(7)}{match.group(8)}"
            expect.append(("output_stage", re.escape(unescape(cells[0])) + " outside the fence"))

    with open(bad, "w") as handle:
        handle.write("\n".join(lines))
    with open(expected, "w") as handle:
        for item, pattern in expect:
            handle.write(f"{item}\t{pattern}\n")
    print(f"{bad}: {len(expect)} faults planted")
    for item, pattern in expect:
        print(f"  {item}: {pattern}")


def expect(log, expected):
    with open(log) as handle:
        text = handle.read()
    results = dict(re.findall(r"^((?:pass|FAIL) \w+): (.*)$", text, re.M))
    summary = re.search(r"^floorplan check: (\d+) passed, (\d+) failed$", text, re.M)
    misses = []
    if not summary:
        misses.append("the check did not finish")
    with open(expected) as handle:
        for line in handle:
            item, pattern = line.rstrip("\n").split("\t")
            message = results.get(f"FAIL {item}")
            if message is None:
                state = "passed" if f"pass {item}" in results else "did not run"
                misses.append(f"{item} {state} on its planted fault")
            elif not re.search(pattern, unescape(message)):
                misses.append(f"{item} failed without naming its planted fault: {message}")
            else:
                print(f"FAIL {item} as planted: {message}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(1)
    print("the check fails on every planted fault")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "make":
        make(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "expect":
        expect(*sys.argv[2:])
    else:
        sys.exit(__doc__)
