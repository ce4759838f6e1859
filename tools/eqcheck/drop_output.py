#!/usr/bin/env python3
"""Turn an output port of a flat netlist's top module into a plain wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{port} is not a port of {source}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                      rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no output declaration of {port} in {source}")
open(target, "w").write(text)
