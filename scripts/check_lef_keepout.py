#!/usr/bin/env python3
"""Keep-out of a block's abstract LEF."""

import argparse
import sys

# Statements that end with a semicolon and carry no geometry
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "FIXEDMASK", "SOURCE", "POWER"}
PIN_STATEMENTS = {
    "TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE", "MUSTJOIN",
    "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
    "ANTENNAMAXCUTCAR",
}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


def tokens(path):
    """Words of a LEF or DEF file with their line numbers, comments dropped."""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                yield word, number


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.line = 0

    def next(self):
        try:
            word, self.line = next(self.words)
        except StopIteration:
            raise LefError(f"{self.path} ends early, after line {self.line}") from None
        return word

    def statement(self, first):
        """The rest of a statement up to its semicolon."""
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"{self.path} line {self.line}: '{word}' is not a number") from None


def read_layers(path):
    """Layer names and types of a technology LEF, in their order."""
    layers = []
    current = None
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if current is None:
                if len(words) == 2 and words[0] == "LAYER":
                    current = [words[1], None]
            elif words[:1] == ["TYPE"] and len(words) > 1 and current[1] is None:
                current[1] = words[1]
            elif words == ["END", current[0]]:
                layers.append(tuple(current))
                current = None
    if current is not None or not layers or any(kind is None for _, kind in layers):
        raise LefError(f"{path}: no complete layers with a TYPE found")
    return layers


def read_def(path):
    """Design name, units, die box and placement blockages of a DEF."""
    design = units = die = None
    blockages = []
    in_blockages = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise LefError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:2] == ["-", "PLACEMENT"]:
                if "RECT" not in words:
                    raise LefError(f"{path}: unreadable blockage: {line.strip()}")
                numbers = [int(word) for word in words[words.index("RECT"):] if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise LefError(f"{path}: unreadable blockage: {line.strip()}")
                blockages.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif words[0] in ("SPECIALNETS", "NETS") or words[:2] == ["END", "DESIGN"]:
                break
    if design is None or units is None or die is None:
        raise LefError(f"{path}: no DESIGN, UNITS or DIEAREA")
    return design, units, die, blockages


def read_geometry(reader, shapes, owner, units, first):
    """LAYER, RECT and POLYGON statements up to END; shapes in DEF units."""
    layer = None
    word = first
    while word != "END":
        words = reader.statement(word)
        if word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{reader.path} line {reader.line}: {word} of {owner} before any LAYER")
            values = words[1:-1]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise LefError(f"{reader.path} line {reader.line}: unreadable {word}: {' '.join(words)}")
            numbers = [round(reader.number(value) * units) for value in values]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if word == "RECT":
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            shapes.append((owner, layer, points, word == "RECT"))
        elif word not in ("WIDTH", "CLASS"):
            raise LefError(f"{reader.path} line {reader.line}: cannot judge '{' '.join(words)}' of {owner}")
        word = reader.next()


def read_lef(path, units):
    """Macro name, size, origin and shapes of a block's LEF, in DEF units."""
    reader = Reader(path)
    macros = []
    while True:
        try:
            word, reader.line = next(reader.words)
        except StopIteration:
            break
        if word in HEADER_STATEMENTS:
            reader.statement(word)
        elif word == "UNITS":
            while reader.next() != "END":
                pass
            if reader.next() != "UNITS":
                raise LefError(f"{path} line {reader.line}: UNITS not closed")
        elif word == "MACRO":
            macros.append(read_macro(reader, reader.next(), units))
        elif word == "END" and reader.next() == "LIBRARY":
            break
        else:
            raise LefError(f"{path} line {reader.line}: unexpected '{word}'")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, where one block was expected")
    return macros[0]


def read_macro(reader, name, units):
    macro = {"name": name, "size": None, "origin": (0, 0), "shapes": [], "pins": 0}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"{reader.path} line {reader.line}: MACRO {name} not closed")
            break
        if word == "SIZE":
            words = reader.statement(word)
            if len(words) != 5 or words[2] != "BY":
                raise LefError(f"{reader.path} line {reader.line}: unreadable SIZE")
            macro["size"] = (round(reader.number(words[1]) * units), round(reader.number(words[3]) * units))
        elif word == "ORIGIN":
            words = reader.statement(word)
            if len(words) != 4:
                raise LefError(f"{reader.path} line {reader.line}: unreadable ORIGIN")
            macro["origin"] = (round(reader.number(words[1]) * units), round(reader.number(words[2]) * units))
        elif word == "PIN":
            read_pin(reader, reader.next(), macro, units)
        elif word == "OBS":
            read_geometry(reader, macro["shapes"], "obstruction", units, reader.next())
        elif word in MACRO_STATEMENTS:
            reader.statement(word)
        else:
            raise LefError(f"{reader.path} line {reader.line}: unexpected '{word}' in MACRO {name}")
    if macro["size"] is None:
        raise LefError(f"{reader.path}: MACRO {name} has no SIZE")
    return macro


def read_pin(reader, name, macro, units):
    macro["pins"] += 1
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"{reader.path} line {reader.line}: PIN {name} not closed")
            return
        if word == "PORT":
            read_geometry(reader, macro["shapes"], f"pin {name}", units, reader.next())
        elif word in PIN_STATEMENTS:
            reader.statement(word)
        else:
            raise LefError(f"{reader.path} line {reader.line}: unexpected '{word}' in PIN {name}")


def clipped_area(points, box):
    """Area of a polygon inside a box, by clipping it at the box's four sides."""
    x1, y1, x2, y2 = box
    sides = [
        (lambda p: p[0] >= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[0] <= x2, lambda p, q: (x2, p[1] + (q[1] - p[1]) * (x2 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[1] >= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1)),
        (lambda p: p[1] <= y2, lambda p, q: (p[0] + (q[0] - p[0]) * (y2 - p[1]) / (q[1] - p[1]), y2)),
    ]
    for inside, cross in sides:
        clipped = []
        for index, point in enumerate(points):
            before = points[index - 1]
            if inside(point):
                if not inside(before):
                    clipped.append(cross(before, point))
                clipped.append(point)
            elif inside(before):
                clipped.append(cross(before, point))
        points = clipped
        if not points:
            return 0.0
    twice = sum(p[0] * q[1] - q[0] * p[1] for p, q in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def open_area(boxes, region, hole):
    """Area of a region, less a hole, that no box covers."""
    xs = sorted({region[0], region[2], hole[0], hole[2]} | {b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({region[1], region[3], hole[1], hole[3]} | {b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            x, y = (xa + xb) / 2, (ya + yb) / 2
            if not (region[0] < x < region[2] and region[1] < y < region[3]):
                continue
            if hole[0] < x < hole[2] and hole[1] < y < hole[3]:
                continue
            if not any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes):
                area += (xb - xa) * (yb - ya)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("def_file", help="DEF of the stage that the abstract was written from")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the order of the layers")
    parser.add_argument("--keepout-size", type=float, required=True, help="side of the north-east keep-out, in um")
    parser.add_argument("--top-layer", required=True, help="highest layer kept open in the keep-out")
    args = parser.parse_args()

    print(f"Checking the keep-out of {args.lef} against {args.def_file}")
    try:
        layers = read_layers(args.tech_lef)
        design, units, die, blockages = read_def(args.def_file)
        macro = read_lef(args.lef, units)
    except (OSError, LefError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL lef-keepout: {error}")
        return 1

    # Find the keep-out: the placement blockage at the die's north-east corner
    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    size = round(args.keepout_size * units)
    keepout = (die[2] - size, die[3] - size, die[2], die[3])
    keepout_text = f"({um(keepout[0])}, {um(keepout[1])}) to ({um(keepout[2])}, {um(keepout[3])})"
    if keepout not in blockages:
        print(f"FAIL lef-keepout: {args.def_file} has no placement blockage at the keep-out {keepout_text}")
        return 1
    print(f"Keep-out {keepout_text} um, from the die and a placement blockage of {design}")

    # Tell the layers to keep open, and the routing layers among them to obstruct elsewhere
    names = [name for name, _ in layers]
    if args.top_layer not in names:
        print(f"FAIL lef-keepout: {args.top_layer} is not a layer of {args.tech_lef}")
        return 1
    open_layers = names[:names.index(args.top_layer) + 1]
    routing = [name for name, kind in layers if name in open_layers and kind == "ROUTING"]
    overlap = [name for name, kind in layers if kind == "OVERLAP"]
    print(f"Layers kept open: {', '.join(open_layers)}")

    # Compare the outline with the die
    failures = []
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["name"] != design:
        failures.append(f"the LEF holds {macro['name']}, the DEF {design}")
    if macro["size"] != (width, height):
        failures.append(f"SIZE {um(macro['size'][0])} x {um(macro['size'][1])} differs from the die, "
                        f"{um(width)} x {um(height)}")

    # Move the keep-out into the macro's coordinates
    shift_x, shift_y = die[0] + macro["origin"][0], die[1] + macro["origin"][1]
    box = (keepout[0] - shift_x, keepout[1] - shift_y, keepout[2] - shift_x, keepout[3] - shift_y)
    block = (-macro["origin"][0], -macro["origin"][1], width - macro["origin"][0], height - macro["origin"][1])

    # Find shapes that reach into the keep-out
    unknown = sorted({shape[1] for shape in macro["shapes"] if shape[1] not in names})
    if unknown:
        failures.append(f"layers not in the technology LEF: {', '.join(unknown)}")
    covered = {}
    for owner, layer, points, _ in macro["shapes"]:
        if layer in open_layers or layer in overlap:
            area = clipped_area(points, box)
            if area > 0:
                key = (owner, layer)
                covered[key] = covered.get(key, 0) + area
    for (owner, layer), area in sorted(covered.items()):
        failures.append(f"{owner} on {layer} covers {area / units**2:.3f} um2 of the keep-out")

    # Outline: only an OVERLAP layer can give the block a rectilinear outline
    if overlap:
        if not any(shape[1] in overlap for shape in macro["shapes"]):
            failures.append(f"no outline on {overlap[0]}, so the chip takes the whole SIZE box, keep-out included")
    else:
        print(f"NOTE lef-keepout: {args.tech_lef} has no OVERLAP layer, so the outline is the SIZE rectangle")

    # The open layers' metal must still be obstructed over the rest of the block
    for layer in routing:
        boxes = []
        for owner, shape_layer, points, rect in macro["shapes"]:
            if owner == "obstruction" and shape_layer == layer and rect:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
        gap = open_area(boxes, block, box)
        if gap > 0:
            failures.append(f"obstructions on {layer} leave {gap / units**2:.3f} um2 of the block open outside the keep-out")

    # Give the verdict
    for failure in failures:
        print(f"FAIL lef-keepout: {failure}")
    if failures:
        print(f"FAIL lef-keepout: {args.lef}: {len(failures)} fault{'' if len(failures) == 1 else 's'}")
        return 1
    print(f"PASS lef-keepout: {args.lef}: {macro['pins']} pins and {len(macro['shapes'])} shapes, nothing on "
          f"{args.top_layer} or below in the keep-out {keepout_text}, {', '.join(routing)} obstructed elsewhere")
    return 0


if __name__ == "__main__":
    sys.exit(main())
