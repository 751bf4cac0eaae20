#!/usr/bin/env python3
"""M8 and M9 gaps at short edges, over a whole GDS.

usage: metal_gaps.py GDS [--top CELL] [--report FILE]
       metal_gaps.py --case CASE.txt --write OUT.gds

The kit's spacing rules for M8 and M9 depend on the lengths of the two
facing edges: 40 nm where both edges are 80 nm or longer (S.1), 43 nm where
one is shorter than 80 nm (S.2) and 46 nm where both are (S.3). The sign-off
deck reports the 40 nm rule only where the facing run is 80 nm or longer,
and none of the short-edge gaps: its S.2 selects no shape, and its S.3
markers are not counted. This check measures every gap of either layer,
whatever its run, over the whole layout, and fails on each one under the
bar of its edge lengths.

Each layer is flattened and merged first, so a gap is one between shapes
of any cells or nets, and a notch within one shape counts too. The facing
parts of a gap are found with KLayout's projection metric; the lengths that
choose the bar are those of the whole edges that hold them.

A GDS that cannot be read, that has no such top cell, or that holds no
shape on M8 or M9 fails the check.

With --case, the script writes a GDS with the boxes of a case file, for the
check's bad cases: lines 'box LAYER X1 Y1 X2 Y2' in um, and '#' comments.
"""

import argparse
import collections
import sys

import klayout.db as db

# GDS layers of M8 and M9 in the platform's layer map
LAYERS = {"M8": (80, 0), "M9": (90, 0)}
LONG_EDGE_UM = 0.080
# Bar in um by the number of facing edges that are 80 nm or longer
BARS_UM = {2: ("S.1", 0.040), 1: ("S.2", 0.043), 0: ("S.3", 0.046)}
LISTED = 20


def fail(message):
    print(f"FAIL metal-gaps: {message}")
    sys.exit(1)


def index_edges(region):
    """Whole edges of the merged layer by line, for finding an edge's length."""
    lines = collections.defaultdict(list)
    for edge in region.edges().each():
        if edge.p1.x == edge.p2.x:
            lines[("x", edge.p1.x)].append(sorted((edge.p1.y, edge.p2.y)))
        elif edge.p1.y == edge.p2.y:
            lines[("y", edge.p1.y)].append(sorted((edge.p1.x, edge.p2.x)))
        else:
            lines[("any", 0)].append(edge)
    return lines


def whole_length(lines, part):
    """Length in database units of the whole edge that holds the facing part"""
    if part.p1.x == part.p2.x:
        key, low, high = ("x", part.p1.x), *sorted((part.p1.y, part.p2.y))
    elif part.p1.y == part.p2.y:
        key, low, high = ("y", part.p1.y), *sorted((part.p1.x, part.p2.x))
    else:
        return None
    for start, end in lines.get(key, ()):
        if start <= low and high <= end:
            return end - start
    return None


def measure(layout, top, name, layer):
    dbu = layout.dbu
    region = db.Region(top.begin_shapes_rec(layout.layer(*layer)))
    if region.is_empty():
        fail(f"{name} ({layer[0]}/{layer[1]}) holds no shape in {top.name}")
    region.merge()
    lines = index_edges(region)
    if lines.get(("any", 0)):
        fail(f"{name} has {len(lines[('any', 0)])} edges that are neither horizontal nor vertical")
    widest = round(max(bar for _, bar in BARS_UM.values()) / dbu)
    gaps = []
    for pair in region.space_check(widest, False, db.Metrics.Projection).each():
        lengths = [whole_length(lines, pair.first), whole_length(lines, pair.second)]
        if None in lengths:
            fail(f"{name}: no whole edge holds a side of the gap at {pair.to_dtype(dbu)}")
        longs = sum(length * dbu >= LONG_EDGE_UM - 1e-9 for length in lengths)
        rule, bar = BARS_UM[longs]
        gap = pair.distance() * dbu
        if gap < bar - 1e-9:
            box = pair.bbox().to_dtype(dbu)
            gaps.append((f"{name}.{rule}", gap, bar, [length * dbu for length in lengths], box))
    return gaps


def check(path, top_name, report_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own RuntimeError
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"top cell {top_name} not found in {path}")
    gaps = []
    for name, layer in LAYERS.items():
        gaps.extend(measure(layout, top, name, layer))
    counts = collections.Counter(gap[0] for gap in gaps)
    lines = [
        f"{rule} gap {gap * 1000:.0f} nm < {bar * 1000:.0f} nm, edges {lengths[0] * 1000:.0f} and {lengths[1] * 1000:.0f} nm, "
        f"at ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f}) um"
        for rule, gap, bar, lengths, box in sorted(gaps, key=lambda g: (g[0], g[4].left, g[4].bottom))
    ]
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(f"# M8 and M9 gaps under the kit's bars in {path}, top cell {top.name}\n")
            handle.write("".join(line + "\n" for line in lines))
    if gaps:
        for line in lines[:LISTED]:
            print(line)
        if len(lines) > LISTED:
            print(f"... and {len(lines) - LISTED} more")
        summary = ", ".join(f"{count} {rule}" for rule, count in sorted(counts.items()))
        fail(f"{path}: {len(gaps)} gap{'' if len(gaps) == 1 else 's'} under the kit's bars ({summary})")
    print(
        f"PASS metal-gaps: {path}: no M8 or M9 gap under 40 nm, under 43 nm beside an edge "
        f"shorter than 80 nm, or under 46 nm between two such edges"
    )


def write_case(case_path, out_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal_gaps_case")
    names = {name: layout.layer(*layer) for name, layer in LAYERS.items()}
    boxes = 0
    with open(case_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] != "box" or len(words) != 6 or words[1] not in names:
                fail(f"{case_path}:{number}: cannot read '{line.strip()}'")
            x1, y1, x2, y2 = (float(word) for word in words[2:])
            top.shapes(names[words[1]]).insert(db.DBox(x1, y1, x2, y2))
            boxes += 1
    if boxes == 0:
        fail(f"{case_path} holds no box")
    layout.write(out_path)
    print(f"metal-gaps: wrote {out_path}, {boxes} boxes from {case_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--case")
    parser.add_argument("--write")
    args = parser.parse_args()
    if args.case:
        if not args.write:
            fail("--case needs --write")
        write_case(args.case, args.write)
    elif args.gds:
        check(args.gds, args.top, args.report)
    else:
        fail("no GDS given")


if __name__ == "__main__":
    main()
