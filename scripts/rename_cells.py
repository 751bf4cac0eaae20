#!/usr/bin/env python3
"""Copy a netlist with cell instances renamed from a map of old and new names."""

import argparse
import re
import sys


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("map", help="lines of OLD NEW; # starts a comment")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pairs = []
    for number, line in enumerate(open(args.map), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"rename_cells: {args.map} line {number} is not OLD NEW")
        pairs.append(words)
    if not pairs:
        sys.exit(f"rename_cells: {args.map} names no cell")

    # Rename each instance where it is declared, as CELL NAME (
    for old, new in pairs:
        if re.search(r"^\s*\S+\s+" + re.escape(escaped(new).rstrip()) + r"\s", text, re.M):
            sys.exit(f"rename_cells: {new} is already a cell of {args.netlist}")
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(escaped(old).rstrip()) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + escaped(new) + m.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"rename_cells: {old} is declared {count} times in {args.netlist}")
        print(f"rename_cells: {old} -> {new}", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
