#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer, for a metal-only respin."""
import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(platform):
    """{(layer, datatype): name} from the kit's KLayout layer properties and technology."""
    names = {}
    properties = ElementTree.parse(f"{platform}/KLayout/asap7.lyp").getroot()
    for entry in properties.iter("properties"):
        source = entry.findtext("source") or ""
        found = re.match(r"\s*(\d+)/(\d+)", source)
        if not found:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if label:
            names[(int(found.group(1)), int(found.group(2)))] = label

    # The DEF reader's own map names a few layers that the properties file leaves out.
    technology = open(f"{platform}/KLayout/asap7.lyt").read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology, re.S)
    if lefdef:
        for label, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.group(1)):
            names.setdefault((int(layer), int(datatype)), label)
    if not names:
        raise RuntimeError(f"no layer names in {platform}/KLayout")
    return names


def may_change(name):
    """True for V1 and every metal and via above it, in any datatype."""
    found = re.match(r"(M|V)(\d+)\b", name or "")
    if not found:
        return False
    level = int(found.group(2))
    return level >= 2 if found.group(1) == "M" else level >= 1


def flat_texts(layout, layer):
    """Multiset of (string, x, y) of every text on one layer, flattened."""
    texts = collections.Counter()
    shapes = layout.top_cell().begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def read_gds(path, top):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        raise RuntimeError(f"no cell {top} in {path}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise RuntimeError(f"{path} has the top cells {', '.join(tops)}, not {top} alone")
    return layout


def layer_index(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        index = layout.layer(*key)
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", "--a0", dest="reference", required=True,
                        help="GDS of the layout that the respin must keep below V1 (A0, or the grade)")
    parser.add_argument("--respin", "--b0", dest="respin", required=True, help="GDS of the respin")
    parser.add_argument("--names", default="A0,B0", help="names of the two layouts in the report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for its layer names")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    first, _, second = arguments.names.partition(",")
    start = time.time()
    try:
        names = layer_names(arguments.platform)
        reference = read_gds(arguments.reference, arguments.top)
        respin = read_gds(arguments.respin, arguments.top)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"ERROR {error}")
        return 1
    if reference.dbu != respin.dbu:
        print(f"ERROR database units differ: {reference.dbu} um in {first}, {respin.dbu} um in {second}")
        return 1

    keys = set()
    for layout in (reference, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Deep mode keeps the hierarchy, so each cell is compared once and not every placement.
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    rows = []
    for key in sorted(keys):
        reference_region = db.Region(reference.top_cell().begin_shapes_rec(layer_index(reference, key)), store)
        respin_region = db.Region(respin.top_cell().begin_shapes_rec(layer_index(respin, key)), store)
        xor_count = (reference_region ^ respin_region).count()

        reference_texts = flat_texts(reference, layer_index(reference, key))
        respin_texts = flat_texts(respin, layer_index(respin, key))
        text_changes = sum(((reference_texts - respin_texts) + (respin_texts - reference_texts)).values())

        rows.append((key, names.get(key, "not in the kit's layer map"),
                     reference_region.count() + sum(reference_texts.values()),
                     respin_region.count() + sum(respin_texts.values()),
                     xor_count + text_changes))

    print(f"layers of {arguments.top}: {first} {arguments.reference}, {second} {arguments.respin}")
    width = max(12, len(first) + 9, len(second) + 9)
    print(f"{'layer':<9}{'name':<28}{first + ' shapes':>{width}}{second + ' shapes':>{width}}{'XOR shapes':>12}")
    for (layer, datatype), name, reference_count, respin_count, xor_count in rows:
        print(f"{f'{layer}/{datatype}':<9}{name:<28}{reference_count:>{width}}{respin_count:>{width}}{xor_count:>12}")

    # A new via's M1 enclosure lies inside the pin that it lands on, so it adds
    # shapes to M1 without changing the mask. Only the XOR decides.
    fixed = [row for row in rows if not may_change(row[1])]
    fixed_changed = [row for row in fixed if row[4]]
    upper_changed = [row for row in rows if may_change(row[1]) and row[4]]
    for (layer, datatype), name, reference_count, respin_count, xor_count in rows:
        if not xor_count and reference_count != respin_count:
            print(f"note {layer}/{datatype} {name}: {respin_count - reference_count:+d} shapes, "
                  f"with the same geometry")
    for (layer, datatype), name, _, _, xor_count in upper_changed:
        print(f"differs {layer}/{datatype} {name}: {xor_count} XOR shapes, V1 or above")
    for (layer, datatype), name, _, _, xor_count in fixed_changed:
        print(f"FAIL {layer}/{datatype} {name}: {xor_count} XOR shapes, below V1")
    print(f"compared {len(rows)} layers in {time.time() - start:.0f} s")

    if fixed_changed:
        print(f"FAIL layer comparison: {len(fixed_changed)} of {len(fixed)} layers below V1 differ")
        return 1
    print(f"PASS layer comparison: all {len(fixed)} layers below V1 identical, "
          f"{len(upper_changed)} of {len(rows) - len(fixed)} layers from V1 up differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
