#!/usr/bin/env python3
"""Symi-DE: nets that an ECO's routing made much longer.

Compares each net's wire capacitance in two extracted SPEF files of the
same block, the routing stage's (before the ECO) and the ECO's (after its
touched nets were routed again), and lists the nets whose capacitance grew
by more than RATIO times and by more than GROWN fF. The detour stage
(flow/detour.tcl) routes them again.

On run eco-8, two nets took four times their wire once the ECO's
incremental global route had put them round the crowded send-queue window
on M6 and M7 (u_sq_table.index_bus[1]: 11.1 to 47.7 fF; net11619: 14.8 to
46.8 fF), and every one of the 30 worst setup paths ran through them.

Nets that the ECO made are in the second file only and are not judged.

Usage: detour.py BEFORE.spef AFTER.spef OUT.txt [RATIO] [GROWN]
Writes one net name a line (as the SPEF spells it, escapes removed) and
prints each with its capacitance before and after. Fails on a file without
a name map or without nets, and on a *D_NET line it cannot read.
"""

import sys

CAP_SCALE = {"PF": 1000.0, "FF": 1.0}


def load(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in CAP_SCALE:
                    sys.exit(f"detour: {path}:{number}: unreadable unit line: {line.strip()}")
                scale = float(fields[1]) * CAP_SCALE[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and len(line) > 1 and line[1].isdigit():
                    fields = line.split(None, 1)
                    if len(fields) != 2:
                        sys.exit(f"detour: {path}:{number}: unreadable name map line: {line.strip()}")
                    names[fields[0]] = fields[1].strip()
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"detour: {path}:{number}: unreadable net line: {line.strip()}")
                if scale is None:
                    sys.exit(f"detour: {path}: a net before the *C_UNIT line")
                try:
                    cap = float(fields[2]) * scale
                except ValueError:
                    sys.exit(f"detour: {path}:{number}: unreadable capacitance: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                caps[name] = cap
    if not names:
        sys.exit(f"detour: {path}: no name map")
    if not caps:
        sys.exit(f"detour: {path}: no nets")
    return caps


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__)
    before = load(sys.argv[1])
    after = load(sys.argv[2])
    ratio = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
    grown = float(sys.argv[5]) if len(sys.argv) > 5 else 3.0
    common = [name for name in before if name in after]
    picked = sorted(
        (name for name in common
         if after[name] > ratio * before[name] and after[name] - before[name] > grown),
        key=lambda name: before[name] - after[name])
    with open(sys.argv[3], "w") as out:
        for name in picked:
            out.write(name + "\n")
    print(f"detour: {len(common)} nets in both files, {len(after) - len(common)} only in the second; "
          f"{len(picked)} grew over {ratio:g} times and {grown:g} fF")
    for name in picked:
        print(f"detour: {name} {before[name]:.2f} fF -> {after[name]:.2f} fF")


if __name__ == "__main__":
    main()
