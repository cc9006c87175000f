#!/usr/bin/env python3
"""Stitched netlist in which one flop of chain 3 is bypassed."""

import re
import sys
from pathlib import Path

netlist, order, out = map(Path, sys.argv[1:4])

# Read the members of chain 3 in shift order
members = []
for line in order.read_text().splitlines():
    fields = line.split("\t")
    if len(fields) == 5 and fields[0] == "3":
        members.append((int(fields[2]), fields[3].replace("\\", "")))
members = [name for _, name in sorted(members)]
if len(members) < 4:
    sys.exit(f"chain 3 has {len(members)} flops, too few to break")
middle = len(members) // 2
skipped, target, source = members[middle - 1], members[middle], members[middle - 2]


def instance_span(text, name):
    found = re.search(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"{name} is not in {netlist}")
    return found.start(), text.index(");", found.end()) + 2


# Feed the target's SI from the flop two places ahead, so that one flop drops out
text = netlist.read_text()
start, end = instance_span(text, source)
source_net = re.search(r"\.QN\(([^()]*)\)", text[start:end]).group(1)
start, end = instance_span(text, target)
block = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({source_net})", text[start:end], count=1)
out.write_text(text[:start] + block + text[end:])
print(f"chain 3: {target} now takes SI from {source}, past {skipped}")
