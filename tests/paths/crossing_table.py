#!/usr/bin/env python3
"""One layout's rows in the table of crossings between clk_core and clk_reg."""

import argparse
import hashlib
import os
import subprocess
import sys
import textwrap
from datetime import datetime, timezone

DIRECTIONS = [("clk_core", "clk_reg"), ("clk_reg", "clk_core")]
LISTS = {"setup": ("SS", "max"), "hold": ("FF", "min")}
TITLE = "Crossings between the clocks"
LAYOUTS = ["Layout", "DEF sha256", "Commit", "Constraints", "SDC sha256", "Gates cut", "Written (UTC)"]
MARGINS = ["Layout", "From", "To", "Endpoints", "Setup SS (ps)", "Hold FF (ps)",
           "Worst setup endpoint", "Worst hold endpoint"]
BOUNDS = ["Layout", "Later by at most (ps)", "Set by", "Earlier by at most (ps)", "Set by"]


class TableError(Exception):
    pass


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{path}:{line}: {text!r} is not a number")


def read_list(path, corner, delay):
    """Gates cut and, for each direction, its endpoint count and worst path."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise TableError(f"{path}: cannot read: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise TableError(f"{path}: empty")

    header = lines[0].split("\t")
    if len(header) != 5 or header[0] != "corner" or header[3] != "gates_cut" or not header[4].isdigit():
        raise TableError(f"{path}:1: cannot parse the header {lines[0]!r}")
    if (header[1], header[2]) != (corner, delay):
        raise TableError(f"{path}:1: a list at {header[1]} ({header[2]}), not at {corner} ({delay})")
    if lines[-1] != "end":
        raise TableError(f"{path}:{len(lines)}: the list stops before its end line")

    directions = {}
    current = None
    for line_number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if fields[0] == "crossing" and len(fields) == 5:
            current = (fields[1], fields[2])
            if current not in DIRECTIONS or current in directions:
                raise TableError(f"{path}:{line_number}: unexpected crossing {fields[1]} to {fields[2]}")
            if not fields[3].isdigit():
                raise TableError(f"{path}:{line_number}: cannot parse {line!r}")
            directions[current] = {"count": int(fields[3]), "paths": []}
        elif fields[0] == "path" and len(fields) == 6:
            if current is None:
                raise TableError(f"{path}:{line_number}: a path before any crossing line")
            slack = number(fields[1], path, line_number)
            if not fields[2] or not fields[3]:
                raise TableError(f"{path}:{line_number}: a path without its start or end")
            if (fields[4], fields[5]) != current:
                raise TableError(f"{path}:{line_number}: a path from {fields[4]} to {fields[5]} "
                                 f"under the crossing from {current[0]} to {current[1]}")
            directions[current]["paths"].append({"slack": slack, "start": fields[2], "end": fields[3]})
        else:
            raise TableError(f"{path}:{line_number}: cannot parse {line!r}")

    figures = {}
    for direction in DIRECTIONS:
        if direction not in directions:
            raise TableError(f"{path}: no crossing from {direction[0]} to {direction[1]}")
        entry = directions[direction]
        paths = entry["paths"]
        if not paths:
            raise TableError(f"{path}: no path from {direction[0]} to {direction[1]}")
        if len(paths) != entry["count"]:
            raise TableError(f"{path}: {len(paths)} paths from {direction[0]} to {direction[1]}, "
                             f"{entry['count']} announced")
        worst = min(paths, key=lambda item: item["slack"])
        if paths[0]["slack"] != worst["slack"]:
            raise TableError(f"{path}: the first path from {direction[0]} to {direction[1]} is not the worst")
        figures[direction] = {"count": entry["count"], "worst": worst,
                              "endpoints": {item["end"] for item in paths}}
    return int(header[4]), figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(sources):
    """The checkout's commit, with a + when a source differs from it."""
    head = subprocess.run(["git", "rev-parse", "--short=8", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise TableError(f"cannot read the commit: {head.stderr.strip()}")
    tracked = [source for source in sources if not os.path.isabs(source)]
    status = subprocess.run(["git", "status", "--porcelain", "--"] + tracked, capture_output=True, text=True)
    if status.returncode != 0:
        raise TableError(f"cannot read the sources' state: {status.stderr.strip()}")
    return head.stdout.strip() + ("+" if status.stdout.strip() else "")


def shown(path):
    """A path as the repository names it; a build folder elsewhere counts from build/."""
    if os.path.isabs(path) and "/build/" in path:
        return path[path.index("/build/") + 1:]
    return path


def split_table(lines, start, path):
    """Header and rows of the simple table that begins at lines[start]."""
    rule = lines[start]
    if not rule.startswith("=") or set(rule) - {"=", " "}:
        raise TableError(f"{path}:{start + 1}: not a table rule: {rule!r}")
    spans = []
    position = 0
    for width in (len(part) for part in rule.split(" ")):
        spans.append((position, position + width))
        position += width + 1
    if start + 2 >= len(lines) or lines[start + 2] != rule:
        raise TableError(f"{path}:{start + 1}: the table's header has no closing rule")
    rows = []
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line == rule:
            if index == start + 2:
                continue
            return rows[0], rows[1:]
        if len(line) > len(rule) or any(line[end:end + 1].strip() for _, end in spans[:-1]):
            raise TableError(f"{path}:{index + 1}: cannot parse the row {line!r}")
        rows.append([line[begin:end].strip() for begin, end in spans])
    raise TableError(f"{path}: a table without its closing rule")


def read_table(path):
    """Rows of the layouts and margins tables of an earlier table file."""
    if not os.path.exists(path):
        return [], []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0] != TITLE:
        raise TableError(f"{path}:1: not a crossing table")
    tables = {}
    for heading, header in (("Layouts", LAYOUTS), ("Margins", MARGINS)):
        try:
            index = lines.index(heading)
        except ValueError:
            raise TableError(f"{path}: no section {heading}")
        names, rows = split_table(lines, index + 3, path)
        if names != header:
            raise TableError(f"{path}:{index + 5}: the {heading} table's header is not {header}")
        for row in rows:
            if not row[0]:
                raise TableError(f"{path}: a row of {heading} without its layout: {row}")
        tables[heading] = rows
    for row in tables["Margins"]:
        for cell in row[4:6]:
            try:
                float(cell)
            except ValueError:
                raise TableError(f"{path}: a margin of layout {row[0]} is not a number: {cell!r}")
    return tables["Layouts"], tables["Margins"]


def signed(value):
    return f"{round(value, 1) + 0.0:+.1f}"


def plain(value):
    return f"{round(value, 1) + 0.0:.1f}"


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.wrap(text, width=78) + [""]


def bounds(margins):
    """For each layout, how much later and earlier clk_reg may arrive, and the figure that sets each."""
    figures = {}
    for row in margins:
        figures.setdefault(row[0], {})[(row[1], row[2])] = (float(row[4]), float(row[5]))
    rows = []
    for layout, by_direction in figures.items():
        if set(by_direction) != set(DIRECTIONS):
            raise TableError(f"layout {layout} lacks a direction in the margins table")
        core_reg, reg_core = by_direction[DIRECTIONS[0]], by_direction[DIRECTIONS[1]]
        later = min((core_reg[1], "hold, clk_core to clk_reg"), (reg_core[0], "setup, clk_reg to clk_core"))
        earlier = min((reg_core[1], "hold, clk_reg to clk_core"), (core_reg[0], "setup, clk_core to clk_reg"))
        rows.append([layout, plain(later[0]), later[1], plain(earlier[0]), earlier[1]])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the layout's name in the table, such as 1.3")
    parser.add_argument("--layout", required=True, help="the DEF that the lists timed")
    parser.add_argument("--digest", default="", help="start of the released DEF's sha256, or empty")
    parser.add_argument("--constraints", required=True, help="the SDC that the lists read")
    parser.add_argument("--sources", nargs="*", default=[], help="files whose commit the rows name")
    parser.add_argument("--setup", required=True, help="list of the crossings at SS (max)")
    parser.add_argument("--hold", required=True, help="list of the crossings at FF (min)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.name.strip():
            raise TableError("no layout name (CROSSINGS_NAME)")
        setup_cut, setup = read_list(args.setup, *LISTS["setup"])
        hold_cut, hold = read_list(args.hold, *LISTS["hold"])
        if setup_cut != hold_cut:
            raise TableError(f"the SS list cut {setup_cut} gate enables and the FF list {hold_cut}")
        for direction in DIRECTIONS:
            if setup[direction]["endpoints"] != hold[direction]["endpoints"]:
                raise TableError(f"the SS and FF lists end the crossings from {direction[0]} to "
                                 f"{direction[1]} at different endpoints")
        digest = sha256(args.layout)
        if not digest.startswith(args.digest):
            raise TableError(f"{args.layout}: sha256 {digest[:8]}..., not the released {args.digest}...")
        layouts, margins = read_table(args.out)
        written = [args.name, digest[:8], commit(args.sources), shown(args.constraints),
                   sha256(args.constraints)[:8], str(setup_cut), f"{datetime.now(timezone.utc):%Y-%m-%d %H:%M}"]
        rows = []
        for direction in DIRECTIONS:
            rows.append([args.name, direction[0], direction[1], str(hold[direction]["count"]),
                         signed(setup[direction]["worst"]["slack"]), signed(hold[direction]["worst"]["slack"]),
                         f"``{setup[direction]['worst']['end']}``", f"``{hold[direction]['worst']['end']}``"])
    except (TableError, OSError) as error:
        print(f"crossings: {error}", file=sys.stderr)
        return 1

    # A layout keeps its place when its rows are written again
    names = [row[0] for row in layouts]
    if args.name in names:
        layouts[names.index(args.name)] = written
    else:
        layouts.append(written)
        names.append(args.name)
    margins = [row for row in margins if row[0] != args.name] + rows
    margins.sort(key=lambda row: names.index(row[0]) if row[0] in names else len(names))
    try:
        bound_rows = bounds(margins)
    except TableError as error:
        print(f"crossings: {error}", file=sys.stderr)
        return 1

    text = [TITLE, "=" * len(TITLE), ""]
    text += paragraph(
        "Each layout's rows are written by ``make crossings`` with CROSSINGS_NAME naming it, which rewrites "
        "that layout's rows and keeps the others. The timer read the routed DEF, parasitics extracted from it "
        "as sign-off extracts them, the constraints of the func mode with propagated clocks and on-chip "
        "variation, and the ASAP7 Liberty of the corner, setup at SS and hold at FF. The two clocks are "
        "aligned at the block's pins, so each crossing is a single-cycle path of one ``clk_core`` period.")
    text += paragraph(
        "Every path from a register of one clock to a register of the other is counted, with one path for "
        "each endpoint. Scan flops' SI and SE pins are left out, as in the worst-path tables, and so are "
        "ports, which the chip times against one clock pin through the hand-off views. The timer passes no "
        "clock edge through a clock gate whose enable is tied high, so such gates have their enable cut for "
        "these runs, and their count is given below. The commit is that of the scripts and constraints, "
        "with a + where they differed from it.")
    text += ["Layouts", "-------", "", table(LAYOUTS, layouts), ""]
    text += ["Margins", "-------", "", table(MARGINS, margins), ""]
    text += ["Bound on clk_reg's arrival", "--------------------------", ""]
    text += paragraph(
        "A later ``clk_reg`` takes from the hold margin of the crossings into ``clk_reg`` and from the setup "
        "margin of those out of it, and an earlier one the other two. The bound is the smaller of the two "
        "margins in each case, in ps of ``clk_reg`` arrival at its pin against ``clk_core`` at its own, "
        "beyond the clocks' uncertainties, which the margins already count.")
    text += [table(BOUNDS, bound_rows), ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
