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
    parser.add_argument("--a0", required=True, help="GDS of stepping A0")
    parser.add_argument("--b0", required=True, help="GDS of stepping B0")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for its layer names")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(arguments.platform)
        a0 = read_gds(arguments.a0, arguments.top)
        b0 = read_gds(arguments.b0, arguments.top)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"ERROR {error}")
        return 1
    if a0.dbu != b0.dbu:
        print(f"ERROR database units differ: {a0.dbu} um in A0, {b0.dbu} um in B0")
        return 1

    keys = set()
    for layout in (a0, b0):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Deep mode keeps the hierarchy, so each cell is compared once and not every placement.
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    rows = []
    for key in sorted(keys):
        a0_region = db.Region(a0.top_cell().begin_shapes_rec(layer_index(a0, key)), store)
        b0_region = db.Region(b0.top_cell().begin_shapes_rec(layer_index(b0, key)), store)
        xor_count = (a0_region ^ b0_region).count()

        a0_texts = flat_texts(a0, layer_index(a0, key))
        b0_texts = flat_texts(b0, layer_index(b0, key))
        text_changes = sum(((a0_texts - b0_texts) + (b0_texts - a0_texts)).values())

        rows.append((key, names.get(key, "not in the kit's layer map"),
                     a0_region.count() + sum(a0_texts.values()),
                     b0_region.count() + sum(b0_texts.values()),
                     xor_count + text_changes))

    print(f"layers of {arguments.top}: A0 {arguments.a0}, B0 {arguments.b0}")
    print(f"{'layer':<9}{'name':<28}{'A0 shapes':>12}{'B0 shapes':>12}{'XOR shapes':>12}")
    for (layer, datatype), name, a0_count, b0_count, xor_count in rows:
        print(f"{f'{layer}/{datatype}':<9}{name:<28}{a0_count:>12}{b0_count:>12}{xor_count:>12}")

    # A new via's M1 enclosure lies inside the pin that it lands on, so it adds
    # shapes to M1 without changing the mask. Only the XOR decides.
    fixed = [row for row in rows if not may_change(row[1])]
    fixed_changed = [row for row in fixed if row[4]]
    upper_changed = [row for row in rows if may_change(row[1]) and row[4]]
    for (layer, datatype), name, a0_count, b0_count, xor_count in rows:
        if not xor_count and a0_count != b0_count:
            print(f"note {layer}/{datatype} {name}: {b0_count - a0_count:+d} shapes, "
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
