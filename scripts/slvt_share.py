#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF."""

import argparse
import re
import sys
from collections import Counter

# Cells with no logic: taps, fill and decaps
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def count_cells(path):
    counts = Counter()
    other = 0
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return counts, other, True
            if in_components and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unreadable component line: {line.strip()}")
                master = words[2]
                match = VT.search(master)
                if PHYSICAL.match(master):
                    continue
                if match:
                    counts[match.group(1)] += 1
                else:
                    other += 1
    return counts, other, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"Counting threshold voltages in {args.def_file}")
    try:
        counts, other, complete = count_cells(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt: {error}")
        return 1
    if not complete:
        print("FAIL slvt: no complete COMPONENTS section")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL slvt: no standard cells found")
        return 1

    for vt in ("L", "SL", "R"):
        print(f"  {vt + 'VT':5} {counts[vt]:7d} cells  {100.0 * counts[vt] / total:5.1f} %")
    print(f"  {other} macros and other cells not counted")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt: {share:.1f} % of {total} standard cells (limit {args.limit:g} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
