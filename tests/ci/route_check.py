#!/usr/bin/env python3
"""Fail on a router DRC violation or a negative slack of a routed layout that
signoff/pending does not list under the layout's own level."""
import argparse
import math
import re
import sys
from collections import Counter
from fnmatch import fnmatchcase
from pathlib import Path

RELEASE_REPORTS = "build/flow/reports/asap7/dibber_udc/base"

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="?", default=RELEASE_REPORTS,
                    help="folder of the layout's final timing report")
parser.add_argument("pending", nargs="?", default="signoff/pending")
parser.add_argument("--drc", nargs="+", metavar="REPORT",
                    help="router DRC reports of every routing stage of the layout "
                         "(default: the folder's 5_route_drc.rpt and 5_4_eco_drc.rpt)")
parser.add_argument("--level", default="dibber_udc",
                    help="the layout's name in signoff/pending, such as dibber_udc_1500")
args = parser.parse_args()

reports = Path(args.reports)
pending_file = Path(args.pending)
drc_reports = [Path(name) for name in args.drc] if args.drc else \
    [reports / "5_route_drc.rpt", reports / "5_4_eco_drc.rpt"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if not pending_file.is_file():
    fail(f"{pending_file} is missing")
pending = []
for line in pending_file.read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        pending.append(line.split()[0])


def listed(check):
    item = f"{args.level}:{check}"
    return any(fnmatchcase(item, key) or key.startswith(item + ":") for key in pending)


problems = []
excused = []


def judge(check, problem):
    (excused if listed(check) else problems).append(problem)


# Router DRC of each routing stage: every marker starts with its type, and
# its sources and box follow indented; an empty report is a clean route
for drc in drc_reports:
    if not drc.is_file():
        fail(f"{drc} is missing")
    kinds = Counter()
    for number, line in enumerate(drc.read_text().splitlines(), 1):
        match = re.match(r"violation type: (.+)$", line)
        if match:
            kinds[match.group(1).strip()] += 1
        elif line.strip() and not (line[0].isspace() and kinds):
            fail(f"{drc}:{number} is not a line of a router DRC report: {line.strip()[:80]}")
    markers = sum(kinds.values())
    detail = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())
    print(f"router DRC markers in {drc.name}: {markers}" + (f" ({detail})" if detail else ""))
    if markers:
        judge("routing", f"{markers} router DRC markers in {drc} ({detail})")

# Slack at both corners, from the final report with the SPEF of each corner
timing = reports / "6_final_timing.txt"
if not timing.is_file():
    fail(f"{timing} is missing")
found = {}
for number, line in enumerate(timing.read_text().splitlines(), 1):
    match = re.match(r"corner (\w+) setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+)$", line)
    if match:
        try:
            slacks = (float(match.group(2)), float(match.group(4)))
        except ValueError:
            slacks = (math.nan, math.nan)
        if not all(math.isfinite(slack) for slack in slacks):
            fail(f"{timing}:{number} has a slack that is not a number: {line}")
        found[match.group(1)] = slacks
    elif not re.match(r"corner \w+ clock \w+ registers ", line):
        fail(f"{timing}:{number} is not a line of the final timing report: {line[:80]}")
for corner in ("slow", "fast"):
    if corner not in found:
        fail(f"no slack line for the {corner} corner in {timing}")
    setup, hold = found[corner]
    print(f"{corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
    if setup < 0:
        judge("slack", f"setup {setup} ps at {corner}")
    if hold < 0:
        judge("slack", f"hold {hold} ps at {corner}")

if problems:
    print("FAIL: " + "; ".join(problems) + f" (not in {pending_file} under {args.level})")
    sys.exit(1)
if excused:
    print(f"PASS: {args.level} has only faults that {pending_file} lists: " + "; ".join(excused))
else:
    print(f"PASS: {args.level} routed clean with no negative slack")
