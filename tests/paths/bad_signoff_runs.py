#!/usr/bin/env python3
"""Sign-off reports that the worst-path table must refuse, made from its own lists."""

import argparse
import json
import os
import sys

import path_table


def report(layout_hash, mode, worst, setup_shift_ps):
    figures, items = {}, []
    for delay, (check, corner) in path_table.CHECKS.items():
        _, slack, paths = worst[delay]
        if delay == "max":
            slack += setup_shift_ps
        figures[f"{check}_slack_{mode}_{corner}_ns"] = round(slack / 1000.0, 6)
        figures[f"{check}_slack_ns"] = round(slack / 1000.0, 6)
        items.append({"name": f"{check}/{mode}/{corner}", "status": "pass",
                      "text": f"{slack / 1000.0:.6f} ns (at least 0), {paths[0]['start']} to {paths[0]['end']}"})
    return {"name": "bad", "inputs": {"6_final.def": layout_hash}, "figures": figures,
            "checks": {"slack": {"status": "pass", "items": items}}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--setup-count", type=int, default=10)
    parser.add_argument("--hold-count", type=int, default=5)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--miss", type=float, default=2.0, help="ps by which sign-off's setup figure is moved")
    parser.add_argument("folder")
    args = parser.parse_args()

    worst = {"max": path_table.read_report(args.setup, "max", args.setup_count),
             "min": path_table.read_report(args.hold, "min", args.hold_count)}
    layout_hash = path_table.sha256(args.layout)
    os.makedirs(args.folder, exist_ok=True)

    # Sign-off's own figures, but from a run whose DEF differs in its hash
    with open(os.path.join(args.folder, "other_layout.json"), "w") as handle:
        json.dump(report("0" * 64, args.mode, worst, 0.0), handle, indent=1)

    # The same layout, with sign-off's worst setup lower than the table's
    with open(os.path.join(args.folder, "missed_setup.json"), "w") as handle:
        json.dump(report(layout_hash, args.mode, worst, -args.miss), handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
