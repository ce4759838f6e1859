#!/usr/bin/env python3
"""Worst-path table of the routed layout, from the timer's lists at SS and FF."""

import argparse
import csv
import re
import sys
import textwrap
from datetime import datetime, timezone

# Path classes, first match wins. Names are the timer's full pin names: a
# port has no slash, and a pin is INSTANCE/PIN.
BANK = re.compile(r"u_corr_banks\.gen_bank\[(\d+)\]\.")
CLASS_RULES = [
    ("port", "the start or the end is a port",
     lambda start, end: "/" not in start or "/" not in end),
    ("SRAM read", "the start is a pin of an SRAM macro (the wrappers' u_macro)",
     lambda start, end: instance(start).endswith("u_macro")),
    ("clock-gate enable", "the end is the enable (ENA) of a clock gate",
     lambda start, end: pin(end) == "ENA"),
    ("kernel multiply", "the start is in a kernel lane (u_kernel_engine.gen_lane) and the end is a data pin",
     lambda start, end: ".u_kernel_engine.gen_lane[" in "." + start and pin(end) == "D"),
    ("bank forwarding loop", "start and end are in the same correction bank (u_corr_banks.gen_bank) "
     "and the end is a data pin",
     lambda start, end: same_bank(start, end) and pin(end) == "D"),
    ("other", "anything else, scan inputs (SI) and SRAM inputs among them",
     lambda start, end: True),
]

CHECKS = {"max": ("setup", "SS"), "min": ("hold", "FF")}
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$|scan_(en|mode)$")
SCAN_PINS = ("SI", "SE")
SIGNOFF_FIGURES = {"max": "setup_slack_ns", "min": "hold_slack_ns"}


def instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def pin(name):
    return name.rsplit("/", 1)[1] if "/" in name else ""


def same_bank(start, end):
    first, second = BANK.search(start), BANK.search(end)
    return bool(first and second and first.group(1) == second.group(1))


def classify(start, end):
    for label, _, rule in CLASS_RULES:
        if rule(start, end):
            return label
    raise AssertionError("the last rule takes every path")


class ReportError(Exception):
    pass


def read_report(path, delay, count):
    """Header, paths and end line of one corner's list, or ReportError."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"{path}: cannot read: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 2:
        raise ReportError(f"{path}: too short")

    header = lines[0].split("\t")
    if len(header) != 4 or header[0] != "corner" or header[2] != delay:
        raise ReportError(f"{path}:1: not a {delay} header: {lines[0]!r}")
    corner = header[1]
    worst = number(header[3], path, 1)
    if lines[-1] != "end":
        raise ReportError(f"{path}:{len(lines)}: the list stops before its end line")

    paths = []
    for number_, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != "path" or not fields[2] or not fields[3]:
            raise ReportError(f"{path}:{number_}: cannot parse {line!r}")
        paths.append({"slack": number(fields[1], path, number_), "start": fields[2], "end": fields[3],
                      "launch": fields[4], "capture": fields[5]})
    if len(paths) != count:
        raise ReportError(f"{path}: {len(paths)} paths, {count} asked for")
    if paths[0]["slack"] != worst:
        raise ReportError(f"{path}: the first path ({paths[0]['slack']}) is not the worst slack ({worst})")
    return corner, worst, paths


def scan_path(path):
    """Why a path carries no functional transfer, or None."""
    for end in ("start", "end"):
        if SCAN_PORT.match(path[end]):
            return f"its {end} {path[end]} is a scan port"
    if pin(path["end"]) in SCAN_PINS:
        return f"it ends at the scan pin {path['end']}"
    return None


def check_functional(path, paths):
    for number_, entry in enumerate(paths, start=2):
        reason = scan_path(entry)
        if reason:
            raise ReportError(f"{path}:{number_}: not a functional path: {reason}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}:{line}: {text!r} is not a number")


def read_signoff(path, design):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["name"] == design:
                figures[row["figure"]] = float(row["value"])
    missing = [name for name in SIGNOFF_FIGURES.values() if name not in figures]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} for {design}")
    return figures


def paragraph(text):
    return textwrap.wrap(text, width=78) + [""]


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def path_rows(paths):
    rows = []
    for rank, path in enumerate(paths, start=1):
        rows.append([str(rank), classify(path["start"], path["end"]), f"{path['slack']:+.1f}",
                     f"``{path['start']}``", f"``{path['end']}``"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="list of the worst setup paths (max)")
    parser.add_argument("--hold", required=True, help="list of the worst hold paths (min)")
    parser.add_argument("--functional-setup", required=True, help="list of the worst functional setup paths")
    parser.add_argument("--functional-hold", required=True, help="list of the worst functional hold paths")
    parser.add_argument("--setup-count", type=int, default=10)
    parser.add_argument("--hold-count", type=int, default=5)
    parser.add_argument("--signoff", required=True, help="figures of the last recorded sign-off run")
    parser.add_argument("--design", default="dibber_udc", help="the configuration's name in those figures")
    parser.add_argument("--run", required=True, help="the layout and run, in words")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        reports = {"max": read_report(args.setup, "max", args.setup_count),
                   "min": read_report(args.hold, "min", args.hold_count)}
        functional = {"max": read_report(args.functional_setup, "max", args.setup_count),
                      "min": read_report(args.functional_hold, "min", args.hold_count)}
        check_functional(args.functional_setup, functional["max"][2])
        check_functional(args.functional_hold, functional["min"][2])
        signoff = read_signoff(args.signoff, args.design)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"paths: {error}", file=sys.stderr)
        return 1

    for delay, (check, corner) in CHECKS.items():
        for lists in (reports, functional):
            if lists[delay][0] != corner:
                print(f"paths: a {check} list is at {lists[delay][0]}, not {corner}", file=sys.stderr)
                return 1

    text = ["Worst paths of the final layout", "===============================", ""]
    text += paragraph(
        f"Written by ``make paths`` on {datetime.now(timezone.utc):%Y-%m-%d %H:%M} UTC from {args.run}. "
        "The timer read the routed DEF, the flow's extracted SPEF of each corner, the functional mode's "
        "constraints with propagated clocks and on-chip variation, and the ASAP7 Liberty of the corner with "
        "the SRAMs' single view. Setup is timed at SS and hold at FF, each in a run of its own, with one "
        "path for each endpoint.")
    for delay, (check, corner) in CHECKS.items():
        _, worst, paths = reports[delay]
        title = f"{check.capitalize()} at {corner}, {len(paths)} worst endpoints"
        text += [title, "-" * len(title), "",
                 table(["#", "Class", "Slack (ps)", "Start", "End"], path_rows(paths)), ""]

    text += ["Functional paths", "----------------", ""]
    text += paragraph(
        "The lists above take every path that the functional mode times. The scan ports have input and "
        "output budgets in that mode, and a scan flop's SI pin keeps its setup and hold checks while "
        "scan_en is held at 0, so paths that only scan shift uses stand among them. The lists below leave "
        "out every endpoint at a scan flop's SI or SE pin or at a scan port, and every path from a scan "
        "port, which leaves the paths that a functional transfer takes.")
    for delay, (check, corner) in CHECKS.items():
        _, worst, paths = functional[delay]
        title = f"Functional {check} at {corner}, {len(paths)} worst endpoints"
        text += [title, "~" * len(title), "",
                 table(["#", "Class", "Slack (ps)", "Start", "End"], path_rows(paths)), ""]

    text += ["Against sign-off", "----------------", ""]
    rows = []
    for delay, (check, corner) in CHECKS.items():
        worst = reports[delay][1]
        recorded = signoff[SIGNOFF_FIGURES[delay]] * 1000.0
        rows.append([f"Worst {check} slack, {corner}", f"{worst:+.1f}", f"{recorded:+.1f}",
                     f"{worst - recorded:+.1f}"])
    text += [table(["Figure (ps)", "This table", "Sign-off", "Difference"], rows), ""]
    text += paragraph(
        "The sign-off column holds the figures of the last recorded sign-off run "
        f"({' and '.join(SIGNOFF_FIGURES.values())}). Sign-off extracts its own parasitics from the layout "
        "and takes hold as the worst over both modes and all corners, so the two can part by a few ps. "
        "A negative difference means that this table is the more pessimistic.")
    text += ["Classes", "-------", ""]
    text += paragraph("Each path takes the first class whose rule it meets, by its start and end names:")
    for label, description, _ in CLASS_RULES:
        text += textwrap.wrap(f"{label}: {description}", width=76, initial_indent="#. ", subsequent_indent="   ")
    text.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
