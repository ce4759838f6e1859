#!/usr/bin/env python3
"""Writes the start cells that an ECO removes into the except list of the
[frozen] table of a sign-off configuration.

Usage: frozen_except.py EDITS_REPORT CONFIG.toml
"""

import re
import sys

report_path, config_path = sys.argv[1:3]
names = sorted(line.split()[1] for line in open(report_path) if line.startswith("  removed "))
lines = []
current = "   "
for index, name in enumerate(names):
    item = ' "%s"%s' % (name, "," if index < len(names) - 1 else "")
    if len(current) + len(item) > 100:
        lines.append(current)
        current = "   "
    current += item
lines.append(current)
block = "except = [\n" + "\n".join(lines) + "\n]\n"

config = open(config_path).read()
updated, count = re.subn(r"(?ms)^except = \[\n.*?^\]\n", lambda match: block, config, count=1)
if count != 1:
    sys.exit("frozen_except: %s has no except list to replace" % config_path)
open(config_path, "w").write(updated)
print("frozen_except: %d removed start cells in %s" % (len(names), config_path))
