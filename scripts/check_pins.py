#!/usr/bin/env python3
"""Check a layout's signal pins against the edges and order of a pin list.

The compact derivative keeps the 850 MHz block's pin edges and its order
along each edge, in a smaller outline. This check reads the layout's DEF and
the list of place_pin commands written from the block's floorplan
(scripts/pin_list.py), and passes only if:

- both hold the same signal pins;
- each pin lies on the same edge as in the list, on its edge's layer;
- the pins along each edge come in the list's order;
- neighbours on an edge stand at least --min-pitch um apart, centre to
  centre, on the layer's tracks (--track, --track-offset);
- no pin lies in the north-east keep-out (--keepout um square) or in front
  of a macro on the south edge, nor with --north-macros in front of one on
  the north edge (the macros' spans, from their LEF sizes).

usage: check_pins.py LAYOUT.def PIN_LIST.tcl --min-pitch UM --keepout UM --lef MACRO.lef ...
"""
import argparse
import re
import sys

from pin_list import read_pins

EDGE_LAYERS = {"W": "M4", "E": "M4", "N": "M5", "S": "M5"}


def edge_of(x, y, die):
    x1, y1, x2, y2 = die
    if y >= y2 - 0.5:
        return "N"
    if y <= y1 + 0.5:
        return "S"
    if x <= x1 + 0.5:
        return "W"
    if x >= x2 - 0.5:
        return "E"
    return None


def read_list(path):
    text = open(path).read()
    die = re.search(r"^# die (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not die:
        raise SystemExit(f"FAIL pins: {path} gives no die area")
    die = [float(v) for v in die.groups()]
    pins = []
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                         r"-pin_size \{(\S+) (\S+)\}$")
    for line in text.splitlines():
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise SystemExit(f"FAIL pins: {path}: unparsed line '{line[:60]}'")
        name, layer, x, y, w, h = match.groups()
        pins.append((name, layer, float(x), float(y), float(w), float(h)))
    return die, pins


def by_edge(die, pins, source, faults):
    edges = {"W": [], "E": [], "N": [], "S": []}
    where = {}
    for name, layer, x, y, _, _ in pins:
        edge = edge_of(x, y, die)
        if edge is None:
            faults.append(f"{source}: pin {name} at ({x:.3f}, {y:.3f}) lies on no edge")
            continue
        place = x if edge in "NS" else y
        edges[edge].append((place, name, layer))
        where[name] = (edge, place, layer)
    for edge in edges:
        edges[edge].sort()
    return edges, where


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout_def")
    parser.add_argument("pin_list")
    parser.add_argument("--min-pitch", type=float, required=True)
    parser.add_argument("--track", type=float, default=0.048)
    parser.add_argument("--track-offset", type=float, default=0.012)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, for its width")
    parser.add_argument("--north-macros", action="store_true", help="check the north pins against the north macros too")
    arguments = parser.parse_args()
    for path in arguments.lef:
        read_lef_widths(path)

    faults = []
    list_die, listed = read_list(arguments.pin_list)
    die, placed = read_pins(arguments.layout_def)
    listed_edges, listed_where = by_edge(list_die, listed, "list", faults)
    placed_edges, placed_where = by_edge(die, placed, "layout", faults)

    missing = sorted(set(listed_where) - set(placed_where))
    extra = sorted(set(placed_where) - set(listed_where))
    if missing:
        faults.append(f"{len(missing)} listed pins are not in the layout: {' '.join(missing[:6])}")
    if extra:
        faults.append(f"{len(extra)} layout pins are not in the list: {' '.join(extra[:6])}")

    moved = [name for name in sorted(set(listed_where) & set(placed_where))
             if listed_where[name][0] != placed_where[name][0]]
    for name in moved[:6]:
        faults.append(f"pin {name} is on the {placed_where[name][0]} edge, the list has it on the "
                      f"{listed_where[name][0]}")

    keepout_x = die[2] - arguments.keepout
    keepout_y = die[3] - arguments.keepout
    spans = macro_spans(arguments.layout_def)
    north_spans = macro_spans(arguments.layout_def, die) if arguments.north_macros else []
    summary = []
    for edge in ("W", "E", "N", "S"):
        order = [name for _, name, _ in placed_edges[edge]]
        wanted = [name for _, name, _ in listed_edges[edge] if name in placed_where
                  and placed_where[name][0] == edge]
        common = [name for name in order if name in set(wanted)]
        if common != wanted:
            first = next(i for i, (a, b) in enumerate(zip(common + [None] * len(wanted), wanted)) if a != b)
            faults.append(f"{edge} edge: order differs from the list at position {first}: "
                          f"{common[first] if first < len(common) else 'none'} where the list has {wanted[first]}")
        pitches = []
        for (place_a, name_a, layer_a), (place_b, name_b, _) in zip(placed_edges[edge], placed_edges[edge][1:]):
            pitch = place_b - place_a
            pitches.append(pitch)
            if pitch < arguments.min_pitch - 1e-6:
                faults.append(f"{edge} edge: {name_a} and {name_b} stand {pitch:.3f} um apart, "
                              f"under {arguments.min_pitch} um")
        for place, name, layer in placed_edges[edge]:
            if layer != EDGE_LAYERS[edge]:
                faults.append(f"pin {name} on the {edge} edge is on {layer}, not {EDGE_LAYERS[edge]}")
            steps = (place - arguments.track_offset) / arguments.track
            if abs(steps - round(steps)) > 1e-3:
                faults.append(f"pin {name} at {place:.4f} um is off the {layer} tracks")
            if (edge == "N" and place > keepout_x) or (edge == "E" and place > keepout_y):
                faults.append(f"pin {name} lies in the keep-out")
            if edge == "N":
                for x1, x2 in north_spans:
                    if x1 < place < x2:
                        faults.append(f"pin {name} at x = {place:.3f} um lies in front of a north macro ({x1:.3f} to {x2:.3f})")
            if edge == "S":
                for x1, x2 in spans:
                    if x1 < place < x2:
                        faults.append(f"pin {name} at x = {place:.3f} um lies in front of a macro ({x1:.3f} to {x2:.3f})")
        if placed_edges[edge]:
            summary.append(f"{edge} {len(placed_edges[edge])} pins {placed_edges[edge][0][0]:.3f}-"
                           f"{placed_edges[edge][-1][0]:.3f} um, least pitch {min(pitches or [0]):.3f}")
    for line in summary:
        print(f"pins: {line}")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL pins: {fault}")
        if len(faults) > 20:
            print(f"FAIL pins: and {len(faults) - 20} more faults")
        sys.exit(1)
    print(f"PASS pins: {arguments.layout_def} has the {len(placed)} signal pins of {arguments.pin_list} on their "
          f"edges and in their order, at least {arguments.min_pitch} um apart on the tracks")


def macro_spans(path, north_die=None):
    """x spans of the macros that touch the die's south margin, or its north
    margin when the die is given"""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    spans = []
    # Macros are the FIXED or FIRM components whose master is a fakeram
    for match in re.finditer(r"^\s*- \S+ (fakeram\S*) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        master, x, y, _ = match.groups()
        lef_width = MACRO_WIDTHS.get(master)
        if lef_width is None:
            raise SystemExit(f"FAIL pins: no width known for macro {master}")
        if north_die is None:
            if int(y) / units > 5:
                continue
        elif int(y) / units + MACRO_HEIGHTS[master] < north_die[3] - 5:
            continue
        spans.append((int(x) / units, int(x) / units + lef_width))
    if not spans:
        edge = "north" if north_die else "south"
        raise SystemExit(f"FAIL pins: no macro found on the {edge} edge of {path}")
    return spans


MACRO_WIDTHS = {}
MACRO_HEIGHTS = {}


def read_lef_widths(path):
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", match.group(2), re.M)
        if size:
            MACRO_WIDTHS[match.group(1)] = float(size.group(1))
            MACRO_HEIGHTS[match.group(1)] = float(size.group(2))


if __name__ == "__main__":
    main()
