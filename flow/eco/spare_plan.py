#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import math
import os
import re
import statistics
import sys

SPEC_DISTANCE = 25.0
LEGALIZATION_SLACK = 1.0
PACKING_OVERHEAD = 1.3
SEARCH_RADIUS = 4.0
GREEDY_MOVE = 1.5
GREEDY_GRID = 2.0
RETARGETS = 16
EDGE_TRIES = 400
OFFSETS = 3
CLOCKS = ("clk_core", "clk_reg")
FENCED_CLOCK = "clk_reg"

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
THROUGH_A = re.compile(r"^(BUF|INV|CKINV|HB)")
THROUGH_CLK = re.compile(r"^ICG")
FILLER_NAME = re.compile(r"^(FILLER|ECO1_FILLER)_")

# The logic mix is the ECO stage's own, read from its spares script so that
# the plan costs what the stage builds
def read_logic_mix():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spares.tcl")
    block = re.search(r"set spare_logic \{(.*?)\n\}", open(path).read(), re.S)
    if not block:
        sys.exit("spare_plan: %s has no spare_logic list" % path)
    words = block.group(1).split()
    if not words or len(words) % 3:
        sys.exit("spare_plan: the spare_logic list of %s is not kind, master, count" % path)
    return [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]


LOGIC = read_logic_mix()
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
GATE_MASTER = "ICGx1_ASAP7_75t_R"
TIE_MASTERS = ("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R")
SPARSE_FLOPS = 2
DENSE_FLOPS = 4

# Pins that keep toggling in an idle cluster, left free in the leakage state
FREE_PINS = {GATE_MASTER: {"CLK"}, FLOP_MASTER: {"SI"}}


def fail(message):
    sys.exit(f"spare_plan: {message}")


# Each cluster has one flop more than its spares, which holds the gate's
# enable low from the first edge.
def cluster_cells(flops, clock_cell):
    cells = [(FLOP_MASTER, flops + 1), (GATE_MASTER, 1), (clock_cell, 1)]
    cells += [(master, count) for _, master, count in LOGIC]
    cells += [(master, 1) for master in TIE_MASTERS]
    return cells


# LEF

def read_lef(directory):
    macros = {}
    files = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not files:
        fail(f"no LEF files in {directory}")
    for path in files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# Liberty leakage at the idle state

def read_leakage(directory, masters):
    wanted = set(masters)
    found = {}
    for path in sorted(glob.glob(os.path.join(directory, "*_TT_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        unit = None
        with opener(path, "rt") as liberty:
            text = liberty.read()
        match = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if match:
            unit = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0}[match.group(1)]
        for cell in re.finditer(r"\n\s*cell\s*\((\w+)\)", text):
            name = cell.group(1)
            if name not in wanted or name in found:
                continue
            if unit is None:
                fail(f"no leakage unit in {path}")
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            inputs = set(re.findall(r"pin\s*\((\w+)\)\s*\{[^{}]*?direction\s*:\s*input", body))
            states = {}
            for group in re.finditer(r"leakage_power\s*\(\)\s*\{(.*?)\}", body, re.S):
                value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                key = when.group(1) if when else ""
                states[key] = states.get(key, 0.0) + float(value.group(1))
            if not states:
                fail(f"{name} has no leakage_power in {path}")
            fixed = inputs - FREE_PINS.get(name, set())
            idle = [value for when, value in states.items() if idle_state(when, fixed)]
            chosen = idle or list(states.values())
            found[name] = sum(chosen) / len(chosen) * unit
    missing = wanted - set(found)
    if missing:
        fail(f"no TT Liberty cell for {', '.join(sorted(missing))} in {directory}")
    return found


def idle_state(when, low_pins):
    if not when:
        return True
    for product in when.split("+"):
        literals = re.findall(r"(!?)(\w+)", product)
        if all(not (pin in low_pins and not negated) for negated, pin in literals):
            return True
    return False


# DEF

class Design:
    pass


def read_def(path, macros):
    design = Design()
    design.rows = []
    design.components = {}
    design.region = []
    design.blockages = []
    design.nets = {}
    design.pins_of = {}
    section = None
    current = None
    collecting = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1:
                section = None
                current = None
                continue
            if section is None:
                if head == "UNITS":
                    design.dbu = int(words[3])
                elif head == "DIEAREA":
                    design.die = tuple(int(words[i]) for i in (2, 3, 6, 7))
                elif head == "ROW":
                    design.rows.append({
                        "x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
                        "step": int(words[11])})
                elif head in ("COMPONENTS", "REGIONS", "BLOCKAGES", "NETS", "GROUPS"):
                    section = head
                continue
            if section == "COMPONENTS":
                if head == "-":
                    placed = line.index("+ PLACED" if "+ PLACED" in line else "+ FIXED")
                    status_words = line[placed:].split()
                    design.components[words[1]] = (
                        words[2], int(status_words[3]), int(status_words[4]), status_words[1])
            elif section == "REGIONS":
                numbers = [int(n) for n in re.findall(r"-?\d+", line.split(None, 2)[2] if head == "-" else line)]
                for i in range(0, len(numbers) - 3, 4):
                    design.region.append(tuple(numbers[i:i + 4]))
            elif section == "BLOCKAGES":
                if "PLACEMENT" in words:
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design.blockages.append(tuple(numbers[-4:]))
            elif section == "NETS":
                if head == "-":
                    current = words[1]
                    design.nets[current] = []
                    collecting = True
                    words = words[2:]
                elif head in ("+", "NEW") or not collecting:
                    continue
                read_connections(design, current, words)
                if any(word in ("+", ";") for word in words):
                    collecting = False
    if not design.rows or not design.components or not design.nets:
        fail(f"{path} lacks rows, components or nets")
    return design


def read_connections(design, net, words):
    connections = design.nets[net]
    i = 0
    while i < len(words):
        if words[i] in ("+", ";"):
            return
        if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
            inst, pin = words[i + 1], words[i + 2]
            connections.append((inst, pin))
            if inst != "PIN":
                design.pins_of.setdefault(inst, {})[pin] = net
            i += 4
        else:
            i += 1


# Clock tracing

def driver(design, macros, net):
    for inst, pin in design.nets.get(net, ()):
        if inst == "PIN":
            return "PIN", pin
        master = design.components[inst][0]
        if macros[master]["pins"].get(pin) == "OUTPUT":
            return inst, pin
    return None, None


def clock_of(design, macros, inst):
    net = design.pins_of.get(inst, {}).get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source, pin = driver(design, macros, net)
        if source == "PIN":
            return pin
        if source is None:
            return None
        master = design.components[source][0]
        if THROUGH_A.match(master):
            net = design.pins_of[source].get("A")
        elif THROUGH_CLK.match(master):
            net = design.pins_of[source].get("CLK")
        else:
            return None
    return None


# Scan chains, from each scan_in port through buffers and flops to scan_out

def trace_chains(design, macros):
    loads = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if macros[design.components[inst][0]]["pins"].get(pin) == "INPUT":
                loads.setdefault(net, []).append((inst, pin))
    ports = {pin: net for net, connections in design.nets.items()
             for inst, pin in connections if inst == "PIN"}

    def next_link(net):
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in design.nets[current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            for inst, pin in loads.get(current, ()):
                master = design.components[inst][0]
                if pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and THROUGH_A.match(master):
                    frontier.append(design.pins_of[inst]["Y"])
        return found

    chains = {}
    for index in range(16):
        port = f"scan_in[{index}]"
        if port not in ports:
            fail(f"no port {port}")
        chain = []
        net = ports[port]
        while True:
            links = next_link(net)
            if len(links) != 1:
                fail(f"chain {index} forks or stops after {len(chain)} flops")
            inst, pin = links[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {pin}")
                break
            chain.append(inst)
            net = design.pins_of[inst].get("QN")
            if net is None or len(chain) > 100000:
                fail(f"chain {index} breaks at {inst}")
        chains[index] = chain
    return chains


# Free sites

class Sites:
    def __init__(self, design, macros):
        self.dbu = design.dbu
        self.step = design.rows[0]["step"]
        self.x0 = min(row["x"] for row in design.rows)
        right = max(row["x"] + row["count"] * row["step"] for row in design.rows)
        self.count = (right - self.x0) // self.step
        lines = sorted({row["y"] for row in design.rows})
        self.height = lines[1] - lines[0]
        self.rows = [{"y": y} for y in lines]
        self.row_of_y = {y: i for i, y in enumerate(lines)}
        self.row_sites = 0
        for row in design.rows:
            if (row["x"] - self.x0) % self.step or row["step"] != self.step:
                fail(f"row at {row['x']} {row['y']} is off the site grid")
            self.row_sites += row["count"]
        self.free = [bytearray(self.count) for _ in self.rows]
        self.fence = design.region
        self.filler_sites = 0
        for name, (master, x, y, _) in design.components.items():
            if not FILLER_NAME.match(name):
                continue
            row = self.row_of_y.get(y)
            if row is None:
                fail(f"filler {name} is off the rows")
            first = (x - self.x0) // self.step
            width = round(macros[master]["size"][0] * self.dbu) // self.step
            self.free[row][first:first + width] = b"\x01" * width
            self.filler_sites += width
        self.keepouts = list(design.blockages)
        for name, (master, x, y, _) in design.components.items():
            if macros[master]["class"] == "BLOCK":
                width, height = macros[master]["size"]
                self.keepouts.append((x, y, x + round(width * self.dbu), y + round(height * self.dbu)))
        self.blocked_sites = 0
        for left, bottom, right, top in self.keepouts:
            for row, data in enumerate(self.rows):
                if data["y"] + self.height <= bottom or data["y"] >= top:
                    continue
                first = max(0, (left - self.x0) // self.step)
                last = min(self.count, -(-(right - self.x0) // self.step))
                for site in range(first, last):
                    if self.free[row][site]:
                        self.free[row][site] = 0
                        self.blocked_sites += 1
        self.base = [bytes(row) for row in self.free]
        self.zone_cache = {}
        self.zone = [bytearray(self.count) for _ in self.rows]
        for row, data in enumerate(self.rows):
            for left, bottom, right, top in self.fence:
                if data["y"] < bottom or data["y"] + self.height > top:
                    continue
                first = max(0, -(-(left - self.x0) // self.step))
                last = min(self.count, (right - self.x0) // self.step)
                for site in range(first, last):
                    self.zone[row][site] = 1

    def zone_sites(self, fenced):
        if fenced in self.zone_cache:
            return self.zone_cache[fenced]
        want = 1 if fenced else 0
        found = self.zone_cache[fenced] = []
        for row, free in enumerate(self.base):
            zone = self.zone[row]
            for site in range(self.count):
                if free[site] and zone[site] == want:
                    found.append(self.um(row, site))
        return found

    def reset(self):
        self.free = [bytearray(row) for row in self.base]

    def um(self, row, site):
        return ((self.x0 + site * self.step) / self.dbu, self.rows[row]["y"] / self.dbu)

    def nearest(self, x_um, y_um):
        row = min(max(round((y_um * self.dbu - self.rows[0]["y"]) / self.height), 0), len(self.rows) - 1)
        site = min(max(round((x_um * self.dbu - self.x0) / self.step), 0), self.count - 1)
        return row, site

    def in_zone(self, row, site, fenced):
        return self.zone[row][site] == (1 if fenced else 0)

    def segments(self, row, site, radius, fenced):
        """Free runs of the zone within an L1 radius (um) of a site, as
        (distance, row, first, last) with last exclusive."""
        step_um = self.step / self.dbu
        height_um = self.height / self.dbu
        reach = int(radius / height_um)
        found = []
        want = 1 if fenced else 0
        for other in range(max(0, row - reach), min(len(self.rows), row + reach + 1)):
            dy = abs(other - row) * height_um
            span = int((radius - dy) / step_um)
            first = max(0, site - span)
            last = min(self.count, site + span + 1)
            free = self.free[other]
            zone = self.zone[other]
            start = None
            for index in range(first, last + 1):
                usable = index < last and free[index] and zone[index] == want
                if usable and start is None:
                    start = index
                elif not usable and start is not None:
                    gap = 0 if start <= site < index else min(abs(start - site), abs(index - 1 - site))
                    found.append((dy + gap * step_um, other, start, index))
                    start = None
        found.sort()
        return found


def pack(sites, row, site, radius, fenced, widths):
    """First fit, widest cell first, into the nearest free runs; returns the
    sites taken and the cluster's L1 spread, or None if it does not fit."""
    runs = [[distance, other, first, last] for distance, other, first, last
            in sites.segments(row, site, radius, fenced)]
    taken = []
    spread = 0.0
    step_um = sites.step / sites.dbu
    height_um = sites.height / sites.dbu
    for width in sorted(widths, reverse=True):
        for run in runs:
            _, other, first, last = run
            if last - first < width:
                continue
            # take the end of the run nearer the centre
            if abs(first - site) <= abs(last - width - site):
                start = first
                run[2] = first + width
            else:
                start = last - width
                run[3] = last - width
            taken.append((other, start, width))
            far = max(abs(start - site), abs(start + width - 1 - site)) * step_um
            spread = max(spread, abs(other - row) * height_um + far)
            break
        else:
            return None
    if spread > radius + 1e-9:
        return None
    return taken, spread


def place_cluster(sites, x_um, y_um, radius, fenced, widths, search):
    row, site = sites.nearest(x_um, y_um)
    step_um = sites.step / sites.dbu
    height_um = sites.height / sites.dbu
    reach_rows = int(search / height_um)
    candidates = []
    for other in range(max(0, row - reach_rows), min(len(sites.rows), row + reach_rows + 1)):
        dy = abs(other - row) * height_um
        span = int((search - dy) / step_um)
        for index in range(max(0, site - span), min(sites.count, site + span + 1)):
            if sites.free[other][index] and sites.in_zone(other, index, fenced):
                candidates.append((dy + abs(index - site) * step_um, other, index))
    candidates.sort()
    for _, other, index in candidates:
        result = pack(sites, other, index, radius, fenced, widths)
        if result is not None:
            taken, spread = result
            for taken_row, start, width in taken:
                sites.free[taken_row][start:start + width] = bytes(width)
            centre = sites.um(other, index)
            return centre, spread
    return None


def in_fence(design, point):
    x, y = point[0] * design.dbu, point[1] * design.dbu
    return any(left <= x < right and bottom <= y < top for left, bottom, right, top in design.region)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def place_at_edge(sites, uncovered, reach, pack_radius, fenced, widths):
    """A register near the edge of its zone takes a cluster on the zone's
    nearest free site that packs one, if that site is within reach."""
    zone_sites = sites.zone_sites(fenced)
    for register in uncovered:
        nearest = sorted((abs(x - register[0]) + abs(y - register[1]), x, y) for x, y in zone_sites
                         if abs(x - register[0]) <= reach and abs(y - register[1]) <= reach)
        for d, x, y in nearest[:EDGE_TRIES]:
            if d > reach:
                break
            placed = place_cluster(sites, x, y, pack_radius, fenced, widths, 0.0)
            if placed is not None:
                return placed
    return None


def plan_clusters(sites, clock, registers, widths, core, pitch, reach, pack_radius, offset, fenced=None):
    sites.reset()
    if fenced is None:
        fenced = clock == FENCED_CLOCK
    clusters = []
    failed_moves = []
    buckets = {}
    for r in registers:
        buckets.setdefault((int(r[0] // pitch), int(r[1] // pitch)), []).append(r)

    def near(point, radius):
        bx, by = int(point[0] // pitch), int(point[1] // pitch)
        found = []
        for nx in (bx - 1, bx, bx + 1):
            for ny in (by - 1, by, by + 1):
                for r in buckets.get((nx, ny), ()):
                    d = abs(r[0] - point[0]) + abs(r[1] - point[1])
                    if d <= radius:
                        found.append((d, r[0], r[1]))
        return sorted(found)

    columns = int((core[2] - core[0]) / pitch) + 2
    lines = int((core[3] - core[1]) / pitch) + 2
    for j in range(-1, lines):
        for i in range(-1, columns):
            if (i + j) % 2:
                continue
            point = (core[0] + offset[0] + i * pitch, core[1] + offset[1] + j * pitch)
            served = near(point, pitch)
            if not served:
                continue

            # A point over a macro or off the zone moves towards its nearest
            # registers, which stand on rows of the zone.
            placed = place_cluster(sites, point[0], point[1], pack_radius, fenced, widths, SEARCH_RADIUS)
            for _, x, y in served[:RETARGETS]:
                if placed is not None:
                    break
                placed = place_cluster(sites, x, y, pack_radius, fenced, widths, SEARCH_RADIUS)
            if placed is None:
                failed_moves.append(point)
                continue
            centre, spread = placed
            clusters.append({"clock": clock, "centre": centre, "spread": spread, "origin": "lattice"})

    # Greedy clusters for registers still uncovered
    # Candidates are points of the clock's zone on a grid, scored by the
    # registers they would cover after a short move to a packing spot.
    centres = [c["centre"] for c in clusters]
    uncovered = [r for r in registers if not any(distance(r, c) <= reach for c in centres)]
    while uncovered:
        steps = int(reach / GREEDY_GRID)
        points = set()
        for x, y, _ in uncovered:
            gx, gy = round(x / GREEDY_GRID), round(y / GREEDY_GRID)
            for dx in range(-steps, steps + 1):
                for dy in range(-(steps - abs(dx)), steps - abs(dx) + 1):
                    points.add(((gx + dx) * GREEDY_GRID, (gy + dy) * GREEDY_GRID))
        grid = {}
        for r in uncovered:
            grid.setdefault((int(r[0] // reach), int(r[1] // reach)), []).append(r)
        scored = []
        for point in points:
            if not (core[0] <= point[0] < core[2] and core[1] <= point[1] < core[3]):
                continue
            row, site = sites.nearest(*point)
            if not sites.in_zone(row, site, fenced):
                continue
            bx, by = int(point[0] // reach), int(point[1] // reach)
            covered = 0
            for nx in (bx - 1, bx, bx + 1):
                for ny in (by - 1, by, by + 1):
                    for r in grid.get((nx, ny), ()):
                        if abs(r[0] - point[0]) + abs(r[1] - point[1]) <= reach - GREEDY_MOVE:
                            covered += 1
            if covered:
                scored.append((-covered, point))
        scored.sort()
        placed = None
        for _, point in scored:
            placed = place_cluster(sites, point[0], point[1], pack_radius, fenced, widths, GREEDY_MOVE)
            if placed is not None:
                break
        if placed is None:
            placed = place_at_edge(sites, uncovered, reach, pack_radius, fenced, widths)
        if placed is None:
            break
        centre, spread = placed
        clusters.append({"clock": clock, "centre": centre, "spread": spread, "origin": "added"})
        uncovered = [r for r in uncovered if distance(r, centre) > reach]

    # Redundant clusters, latest first
    for cluster in list(reversed(clusters)):
        others = [c["centre"] for c in clusters if c is not cluster]
        alone = [r for r in registers if distance(r, cluster["centre"]) <= reach
                 and not any(distance(r, c) <= reach for c in others)]
        if not alone:
            clusters.remove(cluster)
    return clusters, failed_moves, uncovered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_dir")
    parser.add_argument("sites_out")
    parser.add_argument("report_out")
    parser.add_argument("--liberty-dir")
    parser.add_argument("--clock-cell", default="BUFx4_ASAP7_75t_SL")
    parser.add_argument("--power-report")
    parser.add_argument("--utilization", type=float)
    arguments = parser.parse_args()
    liberty_dir = arguments.liberty_dir or os.path.join(arguments.lef_dir, "..", "lib", "NLDM")

    macros = read_lef(arguments.lef_dir)
    design = read_def(arguments.def_file, macros)
    for name, (master, *_) in design.components.items():
        if master not in macros:
            fail(f"{name} is a {master}, which no LEF in {arguments.lef_dir} defines")
    dbu = design.dbu

    # Registers and their clocks
    registers = {clock: [] for clock in CLOCKS}
    untraced = []
    for name, (master, x, y, _) in sorted(design.components.items()):
        if not FLOP.match(master) or name.startswith("spare_"):
            continue
        clock = clock_of(design, macros, name)
        if clock not in registers:
            untraced.append(f"{name} ({clock})")
            continue
        width, height = macros[master]["size"]
        registers[clock].append((x / dbu + width / 2, y / dbu + height / 2, name))
    if untraced:
        fail(f"{len(untraced)} registers trace to no known clock port, first {untraced[0]}")

    sites = Sites(design, macros)
    mix_dense = cluster_cells(DENSE_FLOPS, arguments.clock_cell)
    mix_sparse = cluster_cells(SPARSE_FLOPS, arguments.clock_cell)
    masters = sorted({master for master, _ in mix_dense})
    for master in masters:
        if master not in macros:
            fail(f"{master} is in no LEF of {arguments.lef_dir}")
    widths = []
    for master, count in mix_dense:
        widths += [round(macros[master]["size"][0] * dbu) // sites.step] * count
    cluster_sites = sum(widths)
    step_um = sites.step / dbu
    height_um = sites.height / dbu

    # Spread of a cluster from the local share of free sites
    core_sites = sites.row_sites
    free_sites = sum(sum(data) for data in sites.free)
    fence_sites = sum(sum(zone) for zone in sites.zone)
    free_share = free_sites / core_sites
    needed_length = PACKING_OVERHEAD * cluster_sites * step_um
    pack_radius = math.ceil(2 * math.sqrt(needed_length * height_um / (2 * free_share))) / 2
    margin = pack_radius + LEGALIZATION_SLACK
    pitch = SPEC_DISTANCE - margin

    core = (sites.x0 / dbu, sites.rows[0]["y"] / dbu,
            (sites.x0 + sites.count * sites.step) / dbu, (sites.rows[-1]["y"] + sites.height) / dbu)
    reach = SPEC_DISTANCE - margin

    # Lattice offset of each clock, fewest clusters first
    # The two clocks take disjoint sites, in and out of the fence, so each
    # is planned alone.
    clusters = []
    failed_moves = []
    offsets = {}
    for clock in CLOCKS:
        trials = []
        for a in range(OFFSETS):
            for b in range(OFFSETS):
                offset = (a * pitch / OFFSETS, b * pitch / OFFSETS)
                planned, _, left = plan_clusters(sites, clock, registers[clock], widths, core, pitch, reach,
                                                 pack_radius, offset)
                trials.append((len(left), len(planned), a, b))
        _, _, a, b = min(trials)
        offsets[clock] = (a * pitch / OFFSETS, b * pitch / OFFSETS)
        planned, failed, _ = plan_clusters(sites, clock, registers[clock], widths, core, pitch, reach,
                                           pack_radius, offsets[clock])
        clusters += planned
        failed_moves += [(clock, point) for point in failed]

    # Fenced-clock registers that lie outside the fence and that no cluster
    # inside it reaches (the reset synchronizer and some of the first ECO's
    # flops) get clusters of that clock outside the fence, among the other
    # clock's clusters.
    own = [c["centre"] for c in clusters if c["clock"] == FENCED_CLOCK]
    beyond = [r for r in registers[FENCED_CLOCK] if not in_fence(design, r)
              and (not own or min(distance(r, c) for c in own) > reach)]
    if beyond:
        planned, failed, _ = plan_clusters(sites, FENCED_CLOCK, beyond, widths, core, pitch, reach,
                                           pack_radius, offsets[FENCED_CLOCK], fenced=False)
        for cluster in planned:
            cluster["origin"] = "outside the fence"
        clusters += planned
        failed_moves += [(FENCED_CLOCK, point) for point in failed]

    # Served registers, dense clusters above the median
    for cluster in clusters:
        cluster["served"] = 0
    worst = {}
    for clock in CLOCKS:
        own = [c for c in clusters if c["clock"] == clock]
        worst[clock] = (0.0, None)
        for register in registers[clock]:
            nearest = min(own, key=lambda c: (distance(register, c["centre"]), c["centre"])) if own else None
            if nearest is None:
                worst[clock] = (math.inf, register[2])
                continue
            nearest["served"] += 1
            d = distance(register, nearest["centre"])
            if d > worst[clock][0]:
                worst[clock] = (d, register[2])
    median = statistics.median(c["served"] for c in clusters) if clusters else 0
    for cluster in clusters:
        cluster["flops"] = DENSE_FLOPS if cluster["served"] > median else SPARSE_FLOPS

    # Stable numbering, clk_core first, then south to north, west to east
    order = {clock: i for i, clock in enumerate(CLOCKS)}
    clusters.sort(key=lambda c: (order[c["clock"]], round(c["centre"][1], 3), round(c["centre"][0], 3)))
    for index, cluster in enumerate(clusters):
        cluster["name"] = f"spare_c{index:03d}"

    os.makedirs(os.path.dirname(os.path.abspath(arguments.sites_out)), exist_ok=True)
    with open(arguments.sites_out, "w") as out:
        out.write("# cluster clock x_um y_um flops\n")
        for cluster in clusters:
            out.write(f"{cluster['name']} {cluster['clock']} {cluster['centre'][0]:.3f} "
                      f"{cluster['centre'][1]:.3f} {cluster['flops']}\n")

    # Registers that no site of their clock's zone can serve
    unreachable = []
    for clock in CLOCKS:
        own = [c["centre"] for c in clusters if c["clock"] == clock]
        left = [r for r in registers[clock] if not own or min(distance(r, c) for c in own) > reach]
        if not left:
            continue
        fenced = clock == FENCED_CLOCK
        zone_sites = sites.zone_sites(fenced)
        for register in left:
            nearest = min(abs(x - register[0]) + abs(y - register[1]) for x, y in zone_sites)
            outside = in_fence(design, register) != fenced
            unreachable.append((clock, register, nearest, outside))

    plan = {
        "liberty_dir": liberty_dir, "masters": masters, "mix_sparse": mix_sparse, "mix_dense": mix_dense,
        "core_sites": core_sites, "free_sites": free_sites, "free_share": free_share,
        "step_um": step_um, "height_um": height_um, "widths": widths, "cluster_sites": cluster_sites,
        "needed_length": needed_length, "pack_radius": pack_radius, "margin": margin, "pitch": pitch,
        "reach": reach, "median": median, "failed_moves": failed_moves, "offsets": offsets,
        "unreachable": unreachable}
    write_report(arguments, design, macros, sites, registers, clusters, worst, plan)


def write_report(arguments, design, macros, sites, registers, clusters, worst, plan):
    dbu = design.dbu
    lines = []
    say = lines.append
    chains = trace_chains(design, macros)
    chain_of = {}
    chain_clock = {}
    for index, chain in chains.items():
        for position, inst in enumerate(chain):
            chain_of[inst] = (index, position, len(chain))
        clocks = {clock_of(design, macros, inst) for inst in chain}
        if len(clocks) != 1:
            fail(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        chain_clock[index] = clocks.pop()

    area = {master: macros[master]["size"][0] * macros[master]["size"][1]
            for master in macros if macros[master]["size"]}
    leakage = read_leakage(plan["liberty_dir"], plan["masters"])
    mixes = {SPARSE_FLOPS: plan["mix_sparse"], DENSE_FLOPS: plan["mix_dense"]}

    with open(arguments.def_file, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    say(f"Spare cluster plan for {arguments.def_file}")
    say(f"  DEF sha256 {digest}")
    say("  distances are |dx| + |dy| from a register's cell centre to a cluster centre")
    say("")
    say("Registers and clocks")
    for clock in CLOCKS:
        inside = sum(1 for register in registers[clock] if in_fence(design, register))
        say(f"  {clock:9s} {len(registers[clock]):6d} registers, {inside} inside the fence")
    say(f"  fence     {' '.join(f'({l / dbu:.3f} {b / dbu:.3f})-({r / dbu:.3f} {t / dbu:.3f})' for l, b, r, t in design.region)}")
    say(f"  macros and placement blockages kept out: {len(sites.keepouts)}")
    say(f"  free sites (filler cells) {sites.filler_sites} of {plan['core_sites']} "
        f"({100.0 * sites.filler_sites / plan['core_sites']:.1f}%), {sites.blocked_sites} of them "
        f"under a macro or blockage, {plan['free_sites']} usable ({100.0 * plan['free_share']:.1f}%)")
    say("")

    say("Spacing")
    step_um = plan["step_um"]
    height_um = plan["height_um"]
    say(f"  dense cluster: {len(plan['widths'])} cells, {plan['cluster_sites']} sites, "
        f"{plan['cluster_sites'] * step_um:.3f} um of row")
    say(f"  row length needed at {PACKING_OVERHEAD:.1f} x for packing: {plan['needed_length']:.3f} um")
    say(f"  diamond of radius R holds 2 R^2 / {height_um:.2f} um of row, {100.0 * plan['free_share']:.1f}% of it free,")
    say(f"    so R = sqrt({plan['needed_length']:.3f} x {height_um:.2f} / (2 x {plan['free_share']:.3f})) "
        f"= {math.sqrt(plan['needed_length'] * height_um / (2 * plan['free_share'])):.2f} um, rounded up to "
        f"{plan['pack_radius']:.1f} um (cluster spread)")
    say(f"  margin = spread {plan['pack_radius']:.1f} um + legalization {LEGALIZATION_SLACK:.1f} um "
        f"= {plan['margin']:.1f} um")
    say(f"  checkerboard pitch p = {SPEC_DISTANCE:.0f} um - {plan['margin']:.1f} um = {plan['pitch']:.1f} um; "
        f"the diamonds |dx| + |dy| <= p about the points (i p, j p), i + j even, tile the core")
    say(f"  a cluster centre covers a register within {plan['reach']:.1f} um, so every spare flop "
        f"within the spread lies within {SPEC_DISTANCE:.0f} um")
    for clock in CLOCKS:
        say(f"  lattice offset for {clock}: {plan['offsets'][clock][0]:.2f} {plan['offsets'][clock][1]:.2f} um, "
            f"the fewest clusters of {OFFSETS * OFFSETS} offsets")
    say(f"  each lattice point moves to the nearest free site within {SEARCH_RADIUS:.1f} um that packs "
        f"a whole dense cluster within {plan['pack_radius']:.1f} um")
    say("")

    say("Clusters")
    for clock in CLOCKS:
        own = [c for c in clusters if c["clock"] == clock]
        dense = sum(1 for c in own if c["flops"] == DENSE_FLOPS)
        lattice = sum(1 for c in own if c["origin"] == "lattice")
        outside = sum(1 for c in own if c["origin"] == "outside the fence")
        say(f"  {clock:9s} {len(own):3d} clusters ({lattice} from the lattice, {len(own) - lattice - outside} added "
            f"for uncovered registers, {outside} outside the fence), {dense} dense")
    say(f"  median registers served {plan['median']}, clusters serving more get {DENSE_FLOPS} flops")
    for clock, point in plan["failed_moves"]:
        say(f"  lattice point {point[0]:.3f} {point[1]:.3f} ({clock}) found no free spot and was dropped")
    say("")
    say("Coverage, register to nearest cluster centre of its clock, |dx| + |dy|")
    uncovered_total = 0
    for clock in CLOCKS:
        distance_um, name = worst[clock]
        own = [c["centre"] for c in clusters if c["clock"] == clock]
        uncovered = sum(1 for r in registers[clock] if not own or min(distance(r, c) for c in own) > plan["reach"])
        uncovered_total += uncovered
        say(f"  {clock:9s} worst {distance_um:.2f} um ({name}), bound {plan['reach']:.1f} um, "
            f"{uncovered} registers beyond it")
    for clock, register, nearest, outside in plan["unreachable"]:
        where = "outside its clock's zone" if outside else "inside its clock's zone"
        say(f"  unmet: {register[2]} ({clock}) at {register[0]:.3f} {register[1]:.3f}, {where}, "
            f"nearest free site of the zone {nearest:.2f} um away")
    worst_spread = max((c["spread"] for c in clusters), default=0.0)
    say(f"  worst packed spread of a cluster {worst_spread:.2f} um")
    say("")

    # Cells by kind
    counts = {}
    for cluster in clusters:
        for master, count in mixes[cluster["flops"]]:
            counts[master] = counts.get(master, 0) + count
    say("Cells added")
    say(f"  {'master':24s} {'cells':>6s} {'area um2':>10s} {'leakage uW':>11s} {'pW each':>9s}")
    total_cells = total_area = total_leakage = 0.0
    for master in sorted(counts):
        cell_area = area[master] * counts[master]
        cell_leakage = leakage[master] * counts[master]
        total_cells += counts[master]
        total_area += cell_area
        total_leakage += cell_leakage
        say(f"  {master:24s} {counts[master]:6d} {cell_area:10.3f} {cell_leakage:11.4f} "
            f"{leakage[master] * 1e6:9.1f}")
    say(f"  {'total':24s} {int(total_cells):6d} {total_area:10.3f} {total_leakage:11.4f}")
    say("  leakage at TT with every tied input low and the gate's clock and the flops' scan input free")
    say("")

    # Utilization
    core_area = (sites.count * sites.step / dbu) * (len(sites.rows) * sites.height / dbu)
    used = macro_area = 0.0
    for name, (master, *_) in design.components.items():
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        used += area[master]
        if macros[master]["class"] == "BLOCK":
            macro_area += area[master]
    cell_share_before = 100.0 * (used - macro_area) / (core_area - macro_area)
    cell_share_after = 100.0 * (used - macro_area + total_area) / (core_area - macro_area)
    say("Cost")
    say(f"  cell area added {total_area:.3f} um2")
    say(f"  utilization, cells, taps and macros over the core of {core_area:.0f} um2: "
        f"{100.0 * used / core_area:.2f}% before, {100.0 * (used + total_area) / core_area:.2f}% after")
    say(f"  standard cells and taps over the core less the macros ({core_area - macro_area:.0f} um2): "
        f"{cell_share_before:.2f}% before, {cell_share_after:.2f}% after")
    if arguments.utilization is not None:
        if abs(100.0 * used / core_area - arguments.utilization) > 0.05:
            fail(f"utilization {100.0 * used / core_area:.2f}% differs from the stated {arguments.utilization}%")
        say(f"  the before figure matches the stated {arguments.utilization:.1f}%")

    if arguments.power_report:
        design_leakage = read_power_leakage(arguments.power_report)
        say(f"  leakage added {total_leakage:.3f} uW at TT, against {design_leakage:.1f} uW of standard-cell "
            f"leakage in {arguments.power_report} ({100.0 * total_leakage / design_leakage:.2f}%)")
    else:
        say(f"  leakage added {total_leakage:.3f} uW at TT; no power report was given, so no design figure")

    for clock in CLOCKS:
        own = [c for c in clusters if c["clock"] == clock]
        flops = sum(c["flops"] + 1 for c in own)
        say(f"  clock pins added on {clock}: {len(own)} spare gates on the tree and {flops} flops behind "
            f"them, {sum(c['flops'] for c in own)} spares and {len(own)} hold flops, beside "
            f"{len(registers[clock])} registers")
    # Chains, each cluster after the nearest mid-chain flop of its clock
    growth = {index: 0 for index in chains}
    detour = 0.0
    candidates = {clock: [] for clock in CLOCKS}
    for index, chain in chains.items():
        for position, inst in enumerate(chain[:-1]):
            _, x, y, _ = design.components[inst]
            candidates[chain_clock[index]].append((x / dbu, y / dbu, inst, index))
    for cluster in clusters:
        anchor = min(candidates[cluster["clock"]],
                     key=lambda c: (distance(c, cluster["centre"]), c[2]))
        growth[anchor[3]] += cluster["flops"] + 1
        detour += 2 * distance(anchor, cluster["centre"])
    say("  scan chains, flops before and after:")
    for index in sorted(chains):
        say(f"    chain {index:2d} {chain_clock[index]:9s} {len(chains[index]):5d} -> "
            f"{len(chains[index]) + growth[index]:5d}")
    longest_before = max(len(chain) for chain in chains.values())
    longest_after = max(len(chains[i]) + growth[i] for i in chains)
    say(f"  longest chain {longest_before} -> {longest_after} flops, so the shift grows by "
        f"{longest_after - longest_before} cycles")

    low_pins = 0
    for _, master, count in LOGIC:
        low_pins += count * sum(1 for direction in macros[master]["pins"].values() if direction == "INPUT")
    say("  routing, per cluster: the low and high tie nets, the gate's output to the clock cell and the "
        "clock cell's net to the flops, the hold flop's enable to the gate, one scan link a spare flop, "
        "and taps on a clock net, the scan mode net, a scan enable net and the chain link it breaks")
    say(f"    nets added {sum(5 + c['flops'] for c in clusters)}; the low tie drives {low_pins} logic inputs and "
        f"the spares' D pins ({low_pins + SPARSE_FLOPS} or {low_pins + DENSE_FLOPS} loads), the high tie "
        f"the hold flop's D; scan detour about {detour:.0f} um of wire in all")
    say("")
    say("Sites file")
    say(f"  {arguments.sites_out}, {len(clusters)} clusters")

    with open(arguments.report_out, "w") as out:
        out.write("\n".join(lines) + "\n")
    # A register outside its clock's zone may be out of reach of any spare
    # that the zone allows, so it is left to the report; an uncovered
    # register inside its zone is a planning fault.
    for clock, register, nearest, outside in plan["unreachable"]:
        print(f"spare_plan: unmet, {register[2]} ({clock}) is {nearest:.2f} um from the nearest "
              f"free site of its zone", file=sys.stderr)
    planning_faults = [u for u in plan["unreachable"] if not u[3]]
    if planning_faults:
        fail(f"{len(planning_faults)} registers are beyond {plan['reach']:.1f} um of a cluster of their clock")


def read_power_leakage(path):
    total = 0.0
    groups = set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] in ("Sequential", "Combinational", "Clock") and len(words) >= 5:
                total += float(words[3]) * 1e6
                groups.add(words[0])
    if len(groups) != 3:
        fail(f"{path} lacks the Sequential, Combinational or Clock row")
    return total


if __name__ == "__main__":
    main()
