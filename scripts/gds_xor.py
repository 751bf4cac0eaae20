#!/usr/bin/env python3
"""Layer XOR of two GDS files"""

import argparse
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layer groups, matched against the names in the kit's layer map
GROUPS = [
    ("below", r"(well|fin|P_SUB|Gate|GATE|Dummy|GCut|Active|Nselect|Pselect|LIG|LISD|V0|SDT|SLVT|LVT|SRAMVT)\b"),
    ("marker", r"(BOUNDARY|TEXT|COMP|SRAMDRC|DIEAREA|Die Area|PLACEMENT_BLK)\b"),
    ("upper", r"(M[1-9]|V[1-9])\b"),
]
HEADINGS = {
    "below": "Layers below M1 (judged)",
    "marker": "Outline and placement markers (judged with the layers below M1)",
    "upper": "Layers M1 and above (information, not judged)",
}

# The DEF reader puts placement blockages on the layer that the technology
# names, and the kit's map gives that layer no number. The reader then picks
# 31/0, as a DEF with one placement blockage showed, so the number is added here.
READER_LAYERS = {"reader-options/lefdef/placement-blockage-layer": (31, 0)}


class CheckError(Exception):
    pass


def read_layer_map(tech_path):
    names = {}

    def add(layer, datatype, name):
        names.setdefault((int(layer), int(datatype)), set()).add(name)

    # Read the display names of the layer properties file
    root = ElementTree.parse(tech_path).getroot()
    properties_name = root.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_name)
    if not os.path.isfile(properties_path):
        raise CheckError(f"layer properties file {properties_path} not found")
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            add(source.group(1), source.group(2), name)

    # Add the LEF/DEF reader's layer map and its unnumbered layers
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'",
                                            root.findtext("reader-options/lefdef/layer-map") or ""):
        add(layer, datatype, name)
    for setting, (layer, datatype) in READER_LAYERS.items():
        name = root.findtext(setting)
        if not name:
            raise CheckError(f"{tech_path} has no {setting}")
        add(layer, datatype, name)

    return names, properties_path


def place(names):
    groups = set()
    for name in names:
        groups.update(group for group, pattern in GROUPS if re.match(pattern, name))
    return groups.pop() if len(groups) == 1 else None


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def flat_texts(layout, cell, index):
    texts = db.Texts(layout.begin_shapes(cell, index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


SHARED = None


def xor_layer(key):
    layouts, present, names, dbu = SHARED
    started = time.time()
    store = db.DeepShapeStore()
    store.threads = 1
    regions = {}
    texts = {}
    for side, (layout, cell) in layouts.items():
        index = present[key].get(side)
        if index is None:
            regions[side] = db.Region()
            texts[side] = Counter()
        else:
            regions[side] = db.Region(layout.begin_shapes(cell, index), store)
            texts[side] = flat_texts(layout, cell, index)
    difference = regions["A"] ^ regions["B"]

    # Merge the difference flat, because a deep result holds one piece per cell
    if not difference.is_empty():
        difference.flatten()
        difference.merge()
    text_difference = sum(((texts["A"] - texts["B"]) + (texts["B"] - texts["A"])).values())
    result = (regions["A"].count(), regions["B"].count(), sum(texts["A"].values()),
              sum(texts["B"].values()), difference.count(), difference.area() * dbu * dbu, text_difference)
    name = ", ".join(sorted(names.get(key, {"not in the map"})))
    message = (f"gds_xor: {layer_text(key)} {name}: {difference.count()} shapes and {text_difference} texts differ"
               f" ({time.time() - started:.1f} s)")
    return key, result, message


def compare(args, report):
    started = time.time()

    # Check the inputs
    for path in (args.gds_a, args.gds_b, args.tech):
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    names, properties_path = read_layer_map(args.tech)
    if not names:
        raise CheckError(f"no layers in the layer map of {args.tech}")
    groups = {key: place(entry) for key, entry in names.items()}
    if not any(group == "below" for group in groups.values()):
        raise CheckError("the layer map places no layer below M1")

    # Read both files
    layouts = {}
    for side, path in (("A", args.gds_a), ("B", args.gds_b)):
        print(f"gds_xor: reading {side} {path}", flush=True)
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(args.top)
        if cell is None:
            raise CheckError(f"top cell {args.top} not found in {path}")
        layouts[side] = (layout, cell)
    if layouts["A"][0].dbu != layouts["B"][0].dbu:
        raise CheckError(f"database units differ: {layouts['A'][0].dbu} and {layouts['B'][0].dbu}")
    dbu = layouts["A"][0].dbu

    report.append(f"Layer XOR of {args.top}")
    report.append(f"A: {args.gds_a}")
    report.append(f"B: {args.gds_b}")
    report.append(f"Layer map: {args.tech}, {properties_path}")
    report.append(f"Database unit {dbu} um, {args.threads} processes, XOR in deep mode with the differences merged flat")
    report.append("Shapes are counted before merging, XOR pieces after it, and texts by string and position")

    # Name the empty cells, whose contents the files do not hold
    for side, (layout, cell) in layouts.items():
        empty = sorted(layout.cell(index).name for index in cell.called_cells() if layout.cell(index).is_empty())
        if empty:
            report.append(f"Empty cells in {side}, not compared inside: {' '.join(empty)}")
    report.append("")

    # Find the layers in either file
    present = {}
    for side, (layout, cell) in layouts.items():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if layout.begin_shapes(cell, index).at_end():
                continue
            present.setdefault((info.layer, info.datatype), {})[side] = index
    unplaced = sorted(key for key in present if groups.get(key) is None)
    if not any(groups.get(key) == "below" for key in present):
        raise CheckError("neither file has a shape on a layer below M1")

    # XOR every layer of the map or of either file, the layers spread over
    # forked processes that share both layouts
    global SHARED
    SHARED = (layouts, present, names, dbu)
    keys = sorted(key for key in set(names) | set(present) if key in present)
    results = {key: None for key in set(names) | set(present)}
    with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
        for key, result, message in pool.imap(xor_layer, keys):
            results[key] = result
            print(message, flush=True)

    # Tabulate by group
    differing = {group: [] for group, _ in GROUPS}
    for group, _ in GROUPS:
        report.append(HEADINGS[group])
        report.append(f"  {'layer':8} {'name':28} {'shapes A':>9} {'shapes B':>9} {'texts A':>8} {'texts B':>8}"
                      f" {'xor':>6} {'xor um2':>9} {'texts':>6}  result")
        absent = []
        for key in sorted(key for key in names if groups[key] == group):
            name = ", ".join(sorted(names[key]))
            if results[key] is None:
                if group == "upper":
                    absent.append(layer_text(key))
                    continue
                report.append(f"  {layer_text(key):8} {name:28} {0:>9} {0:>9} {0:>8} {0:>8} {0:>6} {0:>9.4f} {0:>6}  absent")
                continue
            count_a, count_b, texts_a, texts_b, count, area, text_count = results[key]
            result = "same"
            if count or text_count:
                result = "differs"
                differing[group].append(f"{layer_text(key)} {sorted(names[key])[0]}")
            report.append(f"  {layer_text(key):8} {name:28} {count_a:>9} {count_b:>9} {texts_a:>8} {texts_b:>8}"
                          f" {count:>6} {area:>9.4f} {text_count:>6}  {result}")
        if absent:
            report.append(f"  Absent from both files: {' '.join(absent)}")
        report.append("")

    # List layers without a group
    if unplaced:
        report.append("Layers that the map does not place above or below M1")
        for key in unplaced:
            name = ", ".join(sorted(names.get(key, {"not in the map"})))
            sides = " and ".join(sorted(present[key]))
            report.append(f"  {layer_text(key):8} {name:28} in {sides}")
        report.append("")

    usage = max(resource.getrusage(who).ru_maxrss for who in (resource.RUSAGE_SELF, resource.RUSAGE_CHILDREN)) / 1024
    report.append(f"Run time {time.time() - started:.1f} s, peak memory of a process {usage:.0f} MB")

    # Judge the layers below M1 and the markers
    problems = []
    if unplaced:
        problems.append(f"layers not placed above or below M1: {' '.join(layer_text(key) for key in unplaced)}")
    if differing["below"]:
        problems.append(f"layers below M1 differ: {', '.join(differing['below'])}")
    if differing["marker"]:
        problems.append(f"markers differ: {', '.join(differing['marker'])}")
    if differing["upper"]:
        problems.append(f"M1 and above differ on {', '.join(differing['upper'])} (information)")
    else:
        problems.append("M1 and above identical")
    if unplaced or differing["below"] or differing["marker"]:
        return "FAIL xor: " + "; ".join(problems)
    below = sum(1 for key in present if groups[key] == "below")
    markers = sum(1 for key in present if groups[key] == "marker")
    return f"PASS xor: {below} layers below M1 and {markers} markers identical; {problems[-1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("top")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    report = []
    try:
        verdict = compare(args, report)
    except CheckError as error:
        verdict = f"FAIL xor: {error}"
    except Exception as error:
        verdict = f"FAIL xor: {type(error).__name__}: {error}"
    report.append(verdict)

    with open(args.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print(verdict)
    return 0 if verdict.startswith("PASS xor:") else 1


if __name__ == "__main__":
    sys.exit(main())
