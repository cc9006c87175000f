#!/usr/bin/env python3
"""Stage input stamp.

Hashes the content of a stage's inputs and rewrites the stamp file only when
the hash changes, so that make reruns a stage on a change of content and
never on a change of date alone.
"""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=Path, help="stamp file to write")
    parser.add_argument("inputs", nargs="*", type=Path, help="files the stage reads")
    parser.add_argument("--design", type=Path, help="design JSON whose RTL files the stage reads")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE setting the stage reads")
    args = parser.parse_args()

    files = list(args.inputs)
    if args.design:
        design = json.loads(args.design.read_text())
        files.append(args.design)
        files += [Path(name) for name in design["files"]]
        for folder in design.get("inc") or []:
            files += sorted(path for path in Path(folder).rglob("*") if path.is_file())

    lines = []
    for path in files:
        if not path.is_file():
            sys.exit(f"stamp: {path} does not exist")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
    lines += sorted(args.var)
    text = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == text:
        print(f"stamp: {args.stamp.name} unchanged")
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stamp: {args.stamp.name} renewed")


if __name__ == "__main__":
    main()
