#!/usr/bin/env python3
"""Planted GDS changes"""

import argparse
import os
import sys

import klayout.db as db

# Instance names that the stream-out keeps as a property of each instance
NAME_PROPERTY = 1


class PlantError(Exception):
    pass


def to_dbu(layout, value):
    return int(round(float(value) / layout.dbu))


def move(layout, top, fields):
    if len(fields) != 3:
        raise PlantError("move takes an instance name and a shift in x and y (um)")
    name, shift_x, shift_y = fields
    found = [instance for instance in top.each_inst() if instance.property(NAME_PROPERTY) == name]
    if len(found) != 1:
        raise PlantError(f"{len(found)} instances named {name} in {top.name}")
    instance = found[0]
    before = instance.trans
    instance.transform(db.Trans(to_dbu(layout, shift_x), to_dbu(layout, shift_y)))
    print(f"gds_plant: moved {name} ({instance.cell.name}) from {before} to {instance.trans}")


def add(layout, top, fields):
    if len(fields) != 5:
        raise PlantError("add takes a layer/datatype and two corners (um)")
    layer, datatype = (int(number) for number in fields[0].split("/"))
    corners = [to_dbu(layout, value) for value in fields[1:]]
    box = db.Box(*corners)
    if box.empty() or box.area() == 0:
        raise PlantError(f"box {fields[1:]} has no area")
    top.shapes(layout.layer(layer, datatype)).insert(box)
    print(f"gds_plant: added box {box} on {layer}/{datatype}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_in")
    parser.add_argument("changes", help="one change a line: move NAME DX DY, or add L/D X1 Y1 X2 Y2 (um)")
    parser.add_argument("gds_out")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    for path in (args.gds_in, args.changes):
        if not os.path.isfile(path):
            print(f"gds_plant: {path} not found")
            return 1

    print(f"gds_plant: reading {args.gds_in}")
    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_plant: top cell {args.top} not found")
        return 1

    # Apply each change of the description
    actions = {"move": move, "add": add}
    count = 0
    with open(args.changes) as changes:
        for number, line in enumerate(changes, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if fields[0] not in actions:
                    raise PlantError(f"unknown change {fields[0]}")
                actions[fields[0]](layout, top, fields[1:])
            except (PlantError, ValueError) as error:
                print(f"gds_plant: {args.changes}:{number}: {error}")
                return 1
            count += 1
    if count == 0:
        print(f"gds_plant: {args.changes} holds no change")
        return 1

    layout.write(args.gds_out)
    print(f"gds_plant: wrote {args.gds_out} with {count} changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
