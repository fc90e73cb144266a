#!/usr/bin/env python3
"""Copies a Liberty file without its internal power groups and leakage: liberty_timing_only.py IN OUT"""

import re
import sys

source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

kept = []
position = 0
for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    for index in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    kept.append(text[position:match.start()])
    position = index + 1
kept.append(text[position:])
text = "".join(kept)
text = re.sub(r"^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+\s*;", r"\g<1>0;", text, flags=re.M)

with open(target, "w") as handle:
    handle.write(f"/* Written by flow/liberty_timing_only.py from {source}: timing only, no internal or leakage power */\n")
    handle.write(text)
