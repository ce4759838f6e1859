#!/usr/bin/env python3
"""Endpoint classes of an endpoint list (tests/grade/endpoints.tcl) as a table.

Each endpoint goes to the first class whose rule matches its start and end.
The table gives, per class, the endpoints below 0 and below the bound, the
worst slack, and the cells of the worst path (buffers and inverters apart).
A second list of the same layout at another period may be given, whose worst
slack per class is shown beside.
"""

import argparse
import re
import sys

# Class rules in order: name, test on (start, end, end cell, end pin)
CLASSES = [
    ("m_axis_tready", lambda s, e, c, p: s == "m_axis_tready"),
    ("scan_in", lambda s, e, c, p: s.startswith("scan_in")),
    ("scan_out", lambda s, e, c, p: e.startswith("scan_out")),
    ("pixel in", lambda s, e, c, p: s.startswith("s_axis_")),
    ("pixel out", lambda s, e, c, p: e.startswith("m_axis_") or e == "s_axis_tready"),
    ("AXI4-Lite and irq", lambda s, e, c, p: s.startswith("s_axil_") or e.startswith("s_axil_") or e == "irq"),
    ("clock-gate enables", lambda s, e, c, p: c.startswith("ICG") and p == "ENA"),
    ("gate enable levels", lambda s, e, c, p: re.search(r"\.(stage|unit)_(hold|busy)_q", e) is not None),
    ("SRAM access", lambda s, e, c, p: c.startswith("fake") or ".u_macro/" in s),
    ("kernel multiply", lambda s, e, c, p: ".u_kernel_engine.gen_lane" in e),
    ("kernel products into banks", lambda s, e, c, p: ".u_corr_banks." in e and ".u_kernel_engine." in s),
    ("correction banks", lambda s, e, c, p: ".u_corr_banks." in e),
    ("kernel engine control", lambda s, e, c, p: ".u_kernel_engine." in e or ".u_highlight_store." in e),
    ("shading", lambda s, e, c, p: ".u_shading." in e),
    ("luma window and detector", lambda s, e, c, p: ".u_luma_window." in e or ".u_detector." in e),
    ("subtract and blend", lambda s, e, c, p: ".u_correct." in e),
    ("row delay", lambda s, e, c, p: ".u_row_delay." in e),
    ("stream ports", lambda s, e, c, p: ".u_axis_in." in e or ".u_axis_out." in e),
    ("register slave", lambda s, e, c, p: e.startswith("u_regs.")),
    ("core control", lambda s, e, c, p: e.startswith("u_core_ctrl.") or e.startswith("u_pixel_path.")
        or e.startswith("u_correction.")),
]


def read_list(path):
    """Paths of one endpoint list; any line out of form stops the run."""
    paths = []
    header = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner" and len(fields) == 4 and header is None:
                header = (fields[1], fields[2], float(fields[3]))
            elif fields[0] == "path" and len(fields) == 10 and header and not ended:
                try:
                    slack = float(fields[1])
                    cells, buffers = int(fields[8]), int(fields[9])
                except ValueError:
                    sys.exit(f"{path}:{number}: line out of form: {line.rstrip()}")
                paths.append((slack, fields[2], fields[3], fields[6], fields[7], cells, buffers))
            elif fields == ["end"] and header and not ended:
                ended = True
            else:
                sys.exit(f"{path}:{number}: line out of form: {line.rstrip()}")
    if not ended:
        sys.exit(f"{path}: list cut short (no end line)")
    return header, paths


def classify(path):
    _, start, end, cell, pin, _, _ = path
    for name, rule in CLASSES:
        if rule(start, end, cell, pin):
            return name
    sys.exit(f"no class for {start} -> {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--bound", type=float, default=50.0)
    parser.add_argument("--other", help="list of the same layout at another period")
    parser.add_argument("--other-label", default="other")
    parser.add_argument("--worst", type=int, default=0, help="also list this many worst endpoints per class")
    parser.add_argument("--column", action="append", default=[], metavar="LABEL=LIST",
                        help="worst slack per class of another list, as a column")
    parser.add_argument("--loss", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="two column labels: their difference per class is the loss taken "
                             "from this list's worst to give the expected figure")
    args = parser.parse_args()

    header, paths = read_list(args.endpoints)
    classes = {}
    for path in paths:
        if path[0] < args.bound:
            classes.setdefault(classify(path), []).append(path)
    other = {}
    if args.other:
        _, other_paths = read_list(args.other)
        for path in other_paths:
            name = classify(path)
            other[name] = min(other.get(name, path[0]), path[0])

    columns = []
    for column in args.column:
        label, _, path = column.partition("=")
        worst = {}
        for found in read_list(path)[1]:
            name = classify(found)
            worst[name] = min(worst.get(name, found[0]), found[0])
        columns.append((label, worst))
    labels = [label for label, _ in columns]
    if args.loss and not all(label in labels for label in args.loss):
        sys.exit(f"--loss names a column that is not given: {args.loss}")

    rows = [("Class", "Below 0", f"Below +{args.bound:g}", "Worst (ps)",
             f"Worst at {args.other_label}" if args.other else "", "Cells (buffers)")]
    for name, _ in CLASSES:
        found = classes.get(name, [])
        if not found:
            rows.append((name, "0", "0", f"above +{args.bound:g}",
                         f"{other[name]:+.1f}" if name in other else "-", "-"))
            continue
        worst = min(found)
        rows.append((name, str(sum(1 for path in found if path[0] < 0)), str(len(found)),
                     f"{worst[0]:+.1f}", f"{other[name]:+.1f}" if name in other else "-",
                     f"{worst[5]} ({worst[6]})"))
    if not args.other:
        rows = [row[:4] + row[5:] for row in rows]
    for index, row in enumerate(rows):
        name = row[0]
        extra = []
        for label, worst in columns:
            extra.append(label if index == 0 else (f"{worst[name]:+.1f}" if name in worst else "-"))
        if args.loss:
            before, after = (dict(columns)[label] for label in args.loss)
            if index == 0:
                extra += ["Loss", "Expected"]
            elif name in before and name in after and row[3][0] in "+-":
                loss = before[name] - after[name]
                extra += [f"{loss:+.1f}", f"{float(row[3]) - loss:+.1f}"]
            else:
                extra += ["-", "-"]
        rows[index] = row + tuple(extra)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print(f"\nCorner {header[0]}, {header[1]} delay, worst {header[2]:+.1f} ps, "
          f"{len(paths)} endpoints below +{args.bound:g} ps.")
    for name, _ in CLASSES:
        for path in sorted(classes.get(name, []))[:args.worst]:
            print(f"{name}\t{path[0]:+.1f}\t{path[1]}\t{path[2]}\t{path[5]} ({path[6]})")


if __name__ == "__main__":
    main()
