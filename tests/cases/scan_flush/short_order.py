#!/usr/bin/env python3
"""Chain order file with one flop of chain 5 left out."""

import sys
from pathlib import Path

order, out = map(Path, sys.argv[1:3])

# Drop position 10 of chain 5 and close the gap
lines = []
dropped = ""
for line in order.read_text().splitlines():
    fields = line.split("\t")
    if len(fields) == 5 and fields[0] == "5" and fields[2].isdigit():
        position = int(fields[2])
        if position == 10:
            dropped = fields[3]
            continue
        if position > 10:
            fields[2] = str(position - 1)
    lines.append("\t".join(fields))
if not dropped:
    sys.exit(f"{order} has no position 10 in chain 5")
out.write_text("\n".join(lines) + "\n")
print(f"chain 5: left out {dropped}")
