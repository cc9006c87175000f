#!/usr/bin/env python3
"""Symi-DE: merge placement estimates into the routed SPEF for the ECO stage.

OpenROAD's read_spef replaces a corner's parasitics as a whole: a net that
the extracted SPEF does not hold (a buffer or a split made after the
extraction) is then timed with no wire at all, and an estimate made before
the read is dropped. The ECO stage therefore writes the placement estimate
of every net (estimate_parasitics -spef_file) and merges it here into one
file with the routed SPEF: each routed net keeps its extracted parasitics,
except the nets named in the replace file (one name per line, as the
database spells it), and each net that the routed SPEF lacks, or that is to
be replaced, takes its estimate, converted to the routed file's units.

Usage: spef_merge.py ROUTED ESTIMATE OUT [REPLACE]
Any line that it cannot read stops it with an error.
"""

import re
import sys

UNIT_SCALE = {
    "C": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
    "R": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6},
}


def fail(message):
    sys.exit(f"spef_merge: {message}")


def split_sections(text, path):
    """Header (everything before the first *D_NET) and the *D_NET sections."""
    start = text.find("\n*D_NET ")
    if start < 0:
        fail(f"{path}: no *D_NET section")
    header = text[: start + 1]
    sections = text[start + 1:].split("\n*D_NET ")
    sections = [sections[0][len("*D_NET "):]] + sections[1:]
    return header, ["*D_NET " + s.rstrip("\n") + "\n\n" for s in sections]


def units(header, path):
    found = {}
    for kind in ("C", "R"):
        match = re.search(rf"^\*{kind}_UNIT\s+(\S+)\s+(\S+)\s*$", header, re.M)
        if not match or match.group(2).upper() not in UNIT_SCALE[kind]:
            fail(f"{path}: no readable *{kind}_UNIT line")
        found[kind] = float(match.group(1)) * UNIT_SCALE[kind][match.group(2).upper()]
    return found


def name_map(header):
    names = {}
    block = re.search(r"^\*NAME_MAP\s*\n(.*?)(?:\n\s*\n|\Z)", header, re.S | re.M)
    if block:
        for line in block.group(1).splitlines():
            parts = line.split()
            if len(parts) != 2 or not parts[0].startswith("*"):
                fail(f"unreadable name map line: {line!r}")
            names[parts[0]] = parts[1]
    return names


def net_name(section, names):
    token = section.split(None, 2)[1]
    return names.get(token, token)


def convert(section, c_scale, r_scale, path):
    """An estimate section in the routed file's units. Estimates carry only
    *CONN, *CAP (ground) and *RES; anything else is refused."""
    out = []
    mode = None
    for line in section.splitlines():
        parts = line.split()
        if not parts:
            out.append(line)
            continue
        head = parts[0]
        if head == "*D_NET":
            if len(parts) != 3:
                fail(f"{path}: unreadable line {line!r}")
            out.append(f"*D_NET {parts[1]} {float(parts[2]) * c_scale:.6g}")
            mode = None
            continue
        if head in ("*CONN", "*CAP", "*RES", "*END"):
            mode = head
            out.append(line)
            continue
        if mode == "*CONN" and head in ("*I", "*P"):
            out.append(line)
        elif mode == "*CAP" and len(parts) == 3:
            out.append(f"{parts[0]} {parts[1]} {float(parts[2]) * c_scale:.6g}")
        elif mode == "*RES" and len(parts) == 4:
            out.append(f"{parts[0]} {parts[1]} {parts[2]} {float(parts[3]) * r_scale:.6g}")
        else:
            fail(f"{path}: unreadable line {line!r}")
    return "\n".join(out) + "\n"


def main(argv):
    if len(argv) not in (4, 5):
        fail("usage: spef_merge.py ROUTED ESTIMATE OUT [REPLACE]")
    routed_path, estimate_path, out_path = argv[1:4]
    replace = set()
    if len(argv) == 5:
        with open(argv[4]) as handle:
            replace = {line.strip() for line in handle if line.strip()}
    with open(routed_path) as handle:
        routed_header, routed = split_sections(handle.read(), routed_path)
    with open(estimate_path) as handle:
        estimate_header, estimate = split_sections(handle.read(), estimate_path)
    if "*NAME_MAP" in estimate_header:
        fail(f"{estimate_path}: a name map in the estimate is not read here")
    routed_units = units(routed_header, routed_path)
    estimate_units = units(estimate_header, estimate_path)
    c_scale = estimate_units["C"] / routed_units["C"]
    r_scale = estimate_units["R"] / routed_units["R"]
    names = name_map(routed_header)

    # Escaped names as in the database: the SPEF escapes brackets
    def plain(name):
        return name.replace("\\", "")

    # Names are compared without their escapes (the routed SPEF escapes
    # dots and brackets, the estimate and the database brackets only); two
    # nets of one file that would then meet stop the merge.
    replace = {plain(name) for name in replace}
    kept = []
    present = set()
    dropped = 0
    for section in routed:
        name = plain(net_name(section, names))
        if name in present:
            fail(f"{routed_path}: two nets read as {name}")
        present.add(name)
        if name in replace:
            dropped += 1
            continue
        kept.append(section)
    added = []
    estimated = set()
    for section in estimate:
        name = plain(net_name(section, {}))
        if name in estimated:
            fail(f"{estimate_path}: two nets read as {name}")
        estimated.add(name)
        if name not in present or name in replace:
            added.append(convert(section, c_scale, r_scale, estimate_path))
    missing = replace - estimated
    if missing:
        fail(f"{len(missing)} nets to replace have no estimate, first {sorted(missing)[0]}")
    with open(out_path, "w") as handle:
        handle.write(routed_header)
        handle.writelines(kept)
        handle.writelines(added)
    print(f"spef_merge: {len(kept)} routed nets kept, {dropped} replaced, "
          f"{len(added)} estimated nets added")


if __name__ == "__main__":
    main(sys.argv)
