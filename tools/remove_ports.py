#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# module header
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) + len(ports) != len(names):
    sys.exit(f"{source}: not every port of {' '.join(ports)} is in the module header")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# declarations become wires, so that their drivers stay
for port in ports:
    pattern = rf"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?{re.escape(port)}\s*;"
    text, count = re.subn(pattern, rf"\1wire \g<2>{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
