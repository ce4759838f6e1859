#!/usr/bin/env python3
"""Fail on a router DRC violation or a negative slack of the routed layout that
signoff/pending does not list."""
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

reports = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/asap7/dibber_udc/base")
pending_file = Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")

pending = []
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])


def listed(check):
    item = f"dibber_udc:{check}"
    return any(fnmatchcase(item, key) or key.startswith(item + ":") for key in pending)


problems = []

# Router DRC of the routing and of the routed ECO: each report lists every
# marker with its type, and is empty when clean
for name in ("5_route_drc.rpt", "5_4_eco_drc.rpt"):
    drc = reports / name
    if not drc.exists():
        sys.exit(f"FAIL: {drc} is missing")
    markers = len(re.findall(r"violation type", drc.read_text(), re.IGNORECASE))
    print(f"router DRC markers in {name}: {markers}")
    if markers and not listed("routing"):
        problems.append(f"{markers} router DRC markers in {name}")

# Slack at both corners, from the final report with the SPEF of each corner
timing = reports / "6_final_timing.txt"
if not timing.exists():
    sys.exit(f"FAIL: {timing} is missing")
found = {}
for line in timing.read_text().splitlines():
    match = re.match(r"corner (\w+) setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+)$", line)
    if match:
        found[match.group(1)] = (float(match.group(2)), float(match.group(4)))
for corner in ("slow", "fast"):
    if corner not in found:
        sys.exit(f"FAIL: no slack line for the {corner} corner in {timing}")
    setup, hold = found[corner]
    print(f"{corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
    if setup < 0 and not listed("slack"):
        problems.append(f"setup {setup} ps at {corner}")
    if hold < 0 and not listed("slack"):
        problems.append(f"hold {hold} ps at {corner}")

if problems:
    print("FAIL: " + "; ".join(problems) + " (not in signoff/pending)")
    sys.exit(1)
print("PASS: routed clean with no negative slack")
