#!/usr/bin/env python3
"""Report sets with planted faults, made from a layout's own reports, which the
route check must fail, and one whose faults the layout's level lists.

  route_check_bad.py FOLDER REPORTS PENDING --drc REPORT... --level KEY
"""
import argparse
import re
import shutil
import subprocess
import sys
from fnmatch import fnmatchcase
from pathlib import Path

LEVELS = ["dibber_udc", "dibber_udc_eco1", "dibber_udc_eco2", "dibber_udc_eco3", "dibber_udc_1500",
          "dibber_udc_2lane"]
MARKER = "violation type: Short\n\tsrcs: net:planted_a net:planted_b\n" \
         "\tbbox = ( 10.0000, 10.0000 ) - ( 10.0200, 10.0200 ) on Layer M2\n"

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("reports")
parser.add_argument("pending")
parser.add_argument("--drc", nargs="+", required=True)
parser.add_argument("--level", required=True)
args = parser.parse_args()

check = Path(__file__).with_name("route_check.py")
folder = Path(args.folder)
timing_name = "6_final_timing.txt"
timing = Path(args.reports) / timing_name
sources = [Path(name) for name in args.drc] + [timing]
for source in sources:
    if not source.is_file():
        sys.exit(f"FAIL: {source} is missing")
names = [f"{number}_{source.name}" for number, source in enumerate(sources[:-1], 1)]


def excuses(key, level):
    return any(fnmatchcase(f"{level}:{check}", key) or key.startswith(f"{level}:{check}:")
               for check in ("routing", "slack"))


# Pending lists: the bad sets are read with the level's routing and slack
# rows taken out and those of the other levels put in, so that another
# level's row must not excuse a fault
rows = [line for line in Path(args.pending).read_text().splitlines()
        if not (line.strip() and not line.startswith("#") and excuses(line.split()[0], args.level))]
others = [level for level in LEVELS + [args.level + "_next"] if level != args.level]
shutil.rmtree(folder, ignore_errors=True)
folder.mkdir(parents=True)
other_pending = folder / "pending_other_levels"
other_pending.write_text("\n".join(rows + [f"{level}:{check}    planted row of another level"
                                           for level in others for check in ("routing", "slack")]) + "\n")
own_pending = folder / "pending_own_level"
own_pending.write_text("\n".join(rows + [f"{args.level}:{check}    planted row of this level"
                                         for check in ("routing", "slack")]) + "\n")


def report_set(case):
    """A copy of the reports, the DRC reports numbered in their order."""
    target = folder / case
    target.mkdir()
    for source, name in zip(sources, names + [timing_name]):
        shutil.copyfile(source, target / name)
    return target


def edit(path, change):
    path.write_text(change(path.read_text()))


def slack(text, corner, field, value):
    pattern = rf"^(corner {corner} .*{field} )\S+"
    if not re.search(pattern, text, re.M):
        sys.exit(f"FAIL: no {field} at {corner} in {timing}")
    return re.sub(pattern, rf"\g<1>{value}", text, count=1, flags=re.M)


cases = []
for name, source in zip(names, sources):
    count = len(re.findall(r"^violation type:", source.read_text(), re.M)) + 1
    target = report_set(f"marker_{name}")
    edit(target / name, lambda text: text + MARKER)
    cases.append((f"a marker in {source.name}", target, other_pending, 1,
                  rf"{count} router DRC markers in \S*{re.escape(name)} "))

target = report_set("setup_slow")
edit(target / timing_name, lambda text: slack(text, "slow", "setup_wns_ps", "-3.0"))
cases.append(("setup -3.0 ps at slow", target, other_pending, 1, r"setup -3\.0 ps at slow"))

target = report_set("hold_fast")
edit(target / timing_name, lambda text: slack(text, "fast", "hold_wns_ps", "-2.0"))
cases.append(("hold -2.0 ps at fast", target, other_pending, 1, r"hold -2\.0 ps at fast"))

target = report_set("missing_report")
(target / names[-1]).unlink()
cases.append((f"no {sources[-2].name}", target, other_pending, 1, rf"{re.escape(names[-1])} is missing"))

target = report_set("no_fast_corner")
edit(target / timing_name, lambda text: "".join(line for line in text.splitlines(True)
                                                 if not line.startswith("corner fast setup_wns_ps")))
cases.append(("no fast slack line", target, other_pending, 1, r"no slack line for the fast corner"))

target = report_set("unread_line")
edit(target / names[0], lambda text: text + "planted line that is no marker\n")
cases.append((f"an unread line in {sources[0].name}", target, other_pending, 1,
              r"is not a line of a router DRC report"))

target = report_set("listed_here")
edit(target / names[0], lambda text: text + MARKER)
edit(target / timing_name, lambda text: slack(text, "slow", "setup_wns_ps", "-3.0"))
cases.append(("a marker and setup -3.0 ps listed under this level", target, own_pending, 0,
              rf"PASS: {re.escape(args.level)} "))

misses = 0
for title, target, pending, status, pattern in cases:
    drc = [str(target / name) for name in names]
    run = subprocess.run([sys.executable, str(check), str(target), str(pending), "--drc", *drc,
                          "--level", args.level], capture_output=True, text=True)
    (target / "route_check.log").write_text(run.stdout + run.stderr)
    last = (run.stdout.strip().splitlines() or [run.stderr.strip()])[-1]
    if run.returncode == status and re.search(pattern, last):
        print(f"{'passes' if status == 0 else 'fails'} as it should on {title}: {last}")
    else:
        misses += 1
        print(f"MISS on {title}: exit {run.returncode}: {last}")

if misses:
    print(f"FAIL: {misses} of {len(cases)} planted cases judged wrongly")
    sys.exit(1)
print(f"PASS: the route check judges all {len(cases)} planted cases of {args.level} rightly")
