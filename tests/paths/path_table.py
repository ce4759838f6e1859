#!/usr/bin/env python3
"""Worst-path table of the routed layout, from the timer's lists at SS and FF."""

import argparse
import csv
import hashlib
import json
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
RUN_FIGURE = re.compile(r"(setup|hold)_slack_(.+)_([A-Z]{2})_ns$")
# A slack item of a sign-off run, such as "0.003856 ns (at least 0), A to B"
# with "; N of M endpoints miss ..." after a failed one
RUN_ITEM = re.compile(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least [^)]*\), (\S+) to (\S+?)(?:;.*)?")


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


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff_run(path, layout, mode):
    """Figures and worst paths of a sign-off run on this layout, by check, mode and corner."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{path}: cannot read: {error.strerror} "
                          "(an empty PATHS_SIGNOFF_RUN leaves the sign-off run out)")
    except ValueError as error:
        raise ReportError(f"{path}: not a sign-off report: {error}")
    if not isinstance(report, dict) or not all(isinstance(report.get(key), dict) for key in ("inputs", "figures")):
        raise ReportError(f"{path}: not a sign-off report: no inputs or figures")

    # The run must have timed this very DEF, not the same name on another day.
    if sha256(layout) not in report["inputs"].values():
        raise ReportError(f"{path}: the sign-off run read another layout than {layout}")

    figures = {}
    for name, value in report["figures"].items():
        match = RUN_FIGURE.match(name)
        if match:
            figures[match.groups()] = float(value) * 1000.0
    overall = {check: report["figures"].get(name) for check, name in
               (("setup", SIGNOFF_FIGURES["max"]), ("hold", SIGNOFF_FIGURES["min"]))}

    items = {item.get("name"): item.get("text", "")
             for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    worst = {}
    for delay, (check, corner) in CHECKS.items():
        if (check, mode, corner) not in figures:
            raise ReportError(f"{path}: no {check}_slack_{mode}_{corner}_ns (was the slack check run?)")
        paths = []
        for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
            if name not in items:
                continue
            match = RUN_ITEM.fullmatch(items[name])
            if not match:
                raise ReportError(f"{path}: cannot parse the slack item {name}: {items[name]!r}")
            # The item prints fewer digits than the figure
            decimals = len(match.group(1).partition(".")[2].partition("e")[0])
            paths.append((float(match.group(1)) * 1000.0, match.group(2), match.group(3), 500.0 * 10 ** -decimals))
        if not paths:
            raise ReportError(f"{path}: no slack item {check}/{mode}/{corner}")
        slack, start, end, printed = min(paths)
        if abs(slack - figures[(check, mode, corner)]) > printed:
            raise ReportError(f"{path}: the worst {check} item at {mode} {corner} ({slack:+.3f} ps) "
                              f"is not the figure ({figures[(check, mode, corner)]:+.3f} ps)")
        worst[delay] = {"slack": figures[(check, mode, corner)], "start": start, "end": end}
    return {"name": report.get("name", "?"), "figures": figures, "overall": overall, "worst": worst}


def met_at(run, check, value):
    """Modes and corners of a run at which a check's figure is the given worst."""
    places = [f"{mode} {corner}" for (name, mode, corner), slack in sorted(run["figures"].items())
              if name == check and abs(slack - value) <= 0.001]
    return ", ".join(places) or "none"


def signed(value):
    """A figure in ps with its sign, without a negative zero."""
    return f"{round(value, 1) + 0.0:+.1f}"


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
    parser.add_argument("--signoff-run", default="",
                        help="report of a sign-off run on the same layout, or empty to leave it out")
    parser.add_argument("--layout", help="the DEF that the lists timed, which the sign-off run must have read")
    parser.add_argument("--mode", default="func", help="the sign-off mode of the lists' constraints")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest difference in ps from the sign-off run's figures")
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
        run = None
        if args.signoff_run:
            if not args.layout:
                raise ReportError("a sign-off run needs --layout, the DEF that the lists timed")
            run = read_signoff_run(args.signoff_run, args.layout, args.mode)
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
        "The timer read the routed DEF, parasitics extracted from it as sign-off extracts them (the kit's "
        "rules with the platform's via resistances, one set for every corner), the constraints of the "
        f"{args.mode} mode with propagated clocks and on-chip variation, and the ASAP7 Liberty of the corner "
        "with the SRAMs' single view. Setup is timed at SS and hold at FF, each in a run of its own, with "
        "one path for each endpoint.")
    for delay, (check, corner) in CHECKS.items():
        _, worst, paths = reports[delay]
        title = f"{check.capitalize()} at {corner}, {args.mode} mode, {len(paths)} worst endpoints"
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
        title = f"Functional {check} at {corner}, {args.mode} mode, {len(paths)} worst endpoints"
        text += [title, "~" * len(title), "",
                 table(["#", "Class", "Slack (ps)", "Start", "End"], path_rows(paths)), ""]

    text += ["Against sign-off", "----------------", ""]
    missed = []
    if run:
        text += paragraph(
            f"The sign-off run ({args.signoff_run}, configuration {run['name']}) read the same DEF. Its "
            "figures below are those of the table's own mode and corner, and each of the table's figures must "
            f"come within {args.tolerance:g} ps of them.")
        rows = []
        for delay, (check, corner) in CHECKS.items():
            _, worst, paths = reports[delay]
            theirs = run["worst"][delay]
            difference = worst - theirs["slack"]
            within = abs(difference) <= args.tolerance + 1e-9
            same = (paths[0]["start"], paths[0]["end"]) == (theirs["start"], theirs["end"])
            rows.append([f"Worst {check} slack", args.mode, corner, signed(worst), signed(theirs["slack"]),
                         signed(difference), "yes" if within else "no", "yes" if same else "no"])
            if not within:
                missed.append(f"the worst {check} slack at {args.mode} {corner} ({worst:+.1f} ps) misses "
                              f"sign-off's ({theirs['slack']:+.1f} ps) by {abs(difference):.1f} ps")
        text += [table(["Figure (ps)", "Mode", "Corner", "This table", "Sign-off", "Difference",
                        f"Within {args.tolerance:g} ps", "Same path"], rows), ""]
        for delay, (check, corner) in CHECKS.items():
            theirs = run["worst"][delay]
            if (reports[delay][2][0]["start"], reports[delay][2][0]["end"]) != (theirs["start"], theirs["end"]):
                text += paragraph(f"Sign-off's worst {check} path at {args.mode} {corner} runs from "
                                  f"``{theirs['start']}`` to ``{theirs['end']}``.")
        if missed:
            text += paragraph("Not met: " + "; ".join(missed) + ".")
    else:
        text += paragraph(
            "No sign-off run was given (PATHS_SIGNOFF_RUN was empty), so the table is not held against "
            "sign-off's figures for its own mode and corner. Only the recorded figures below are shown.")

    rows = []
    for delay, (check, corner) in CHECKS.items():
        worst = reports[delay][1]
        recorded = signoff[SIGNOFF_FIGURES[delay]] * 1000.0
        where = met_at(run, check, recorded) if run else "not known"
        rows.append([f"Worst {check} slack (``{SIGNOFF_FIGURES[delay]}``)", signed(recorded), where,
                     f"{signed(worst)}, {args.mode} {corner}", signed(worst - recorded)])
    text += [table(["Recorded figure (ps)", "Recorded", "Met at", "This table", "Difference"], rows), ""]
    text += paragraph(
        f"The recorded figures are the last recorded sign-off run's for {args.design}. Each is the worst over "
        "both modes (func, shift) and all three corners, where the table times one mode and one corner for "
        "each check, so a table figure above the recorded one can be true of its own mode and corner. "
        + ("The met-at column gives the modes and corners at which the sign-off run above reaches the recorded "
           "figure. " if run else "")
        + "A negative difference means that this table is the more pessimistic.")
    if run:
        for delay, (check, corner) in CHECKS.items():
            ours, recorded = run["overall"][check], signoff[SIGNOFF_FIGURES[delay]]
            if ours is None or abs(float(ours) - recorded) > 5e-7:
                text += paragraph(f"The sign-off run's {SIGNOFF_FIGURES[delay]} is not the recorded one, "
                                  "so the record is of another run than the one read above.")
    text += ["Classes", "-------", ""]
    text += paragraph("Each path takes the first class whose rule it meets, by its start and end names:")
    for label, description, _ in CLASS_RULES:
        text += textwrap.wrap(f"{label}: {description}", width=76, initial_indent="#. ", subsequent_indent="   ")
    text.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))
    if missed:
        for line in missed:
            print(f"paths: {line}, more than {args.tolerance:g} ps", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
