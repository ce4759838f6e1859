#!/usr/bin/env python3
"""Every scan flop's SE pin on scan_en, through buffers and inverter pairs.

The functional equivalence holds the flops' scan inputs, which is sound only
while no scan flop selects SI in function.

Usage: enable_roots.py NETLIST
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "eco"))
from netlist import Netlist  # noqa: E402

netlist = Netlist(sys.argv[1])
roots = {}
for inst, (master, pins) in sorted(netlist.insts.items()):
    if not master.startswith("SDF"):
        continue
    net = pins.get("SE")
    inverted = False
    root = None
    for _ in range(64):
        driver = netlist.drivers.get(net) if net is not None else None
        if driver is None:
            root = "nothing"
            break
        if driver[0] is None:
            root = "port " + driver[1]
            break
        driver_master, driver_pins = netlist.insts[driver[0]]
        if driver_master.startswith(("BUF", "HB")):
            net = driver_pins["A"]
        elif driver_master.startswith("INV"):
            net = driver_pins["A"]
            inverted = not inverted
        else:
            root = "cell " + driver_master
            break
    else:
        root = "a chain of over 64 buffers"
    key = root + (", inverted" if inverted else "")
    roots.setdefault(key, []).append(inst)

for key, insts in sorted(roots.items()):
    print("%6d scan flops with SE from %s (such as %s)" % (len(insts), key, insts[0]))
good = roots.get("port scan_en", [])
if not good or len(roots) != 1:
    sys.exit("SCAN ENABLE FAIL: %d of %d scan flops take SE from anything but scan_en"
             % (sum(len(v) for v in roots.values()) - len(good), sum(len(v) for v in roots.values())))
print("SCAN ENABLE PASS: all %d scan flops take SE from scan_en" % len(good))
