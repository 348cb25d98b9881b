#!/usr/bin/env python3
"""Drop-in check of a hand-off folder's abstract and timing models against a reference folder."""
import argparse
import collections
import os
import re
import sys

SCENES = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("ss", "tt", "ff")]
LEF_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LARGEST = 10


class Unreadable(Exception):
    pass


def normal(words):
    return " ".join(f"{float(word):.6f}".rstrip("0").rstrip(".") if NUMBER.fullmatch(word) else word
                    for word in words)


# abstract
class LefReader:
    def __init__(self, path):
        self.path, self.position, self.line = path, 0, 0
        with open(path) as source:
            self.tokens = [(token, number) for number, line in enumerate(source, 1)
                           for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])]

    def next(self):
        if self.position >= len(self.tokens):
            raise Unreadable(f"{self.path}: ends inside a statement or section")
        token, self.line = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def numbers(self):
        words = self.statement()
        if not all(NUMBER.fullmatch(word) for word in words):
            self.fail(" ".join(words))
        return tuple(round(float(word), 6) for word in words)

    def fail(self, what):
        raise Unreadable(f"{self.path} line {self.line}: {what} not understood")

    def end(self, name):
        if (token := self.next()) != name:
            raise Unreadable(f"{self.path} line {self.line}: END {token} where END {name} was expected")


def read_shapes(reader):
    shapes = collections.Counter()
    layer = None
    while (keyword := reader.next()) != "END":
        if keyword == "LAYER":
            words = reader.statement()
            if len(words) != 1:
                reader.fail("LAYER " + " ".join(words))
            layer = words[0]
        elif keyword in ("RECT", "POLYGON") and layer:
            values = reader.numbers()
            if keyword == "RECT" and len(values) == 4:
                x1, y1, x2, y2 = values
                values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif keyword == "RECT" or len(values) < 6 or len(values) % 2:
                reader.fail(f"{keyword} with {len(values)} coordinates")
            shapes[(layer, keyword, values)] += 1
        else:
            reader.fail(keyword)
    return shapes


def read_macro(reader, name):
    properties = {"MACRO": name}
    macro = {"properties": properties, "pins": {}, "obstructions": collections.Counter()}
    while (keyword := reader.next()) != "END":
        if keyword in properties:
            reader.fail(f"second {keyword}")
        elif keyword in ("CLASS", "FOREIGN", "SIZE", "ORIGIN"):
            words = reader.statement()
            properties[keyword] = normal(words + ["0", "0"] if keyword == "FOREIGN" and len(words) == 1 else words)
        elif keyword == "PIN":
            pin_name = reader.next()
            pin = macro["pins"].setdefault(pin_name, {"ports": 0, "shapes": collections.Counter()})
            if pin["ports"]:
                reader.fail(f"second pin {pin_name}")
            while (keyword := reader.next()) != "END":
                if keyword in ("DIRECTION", "USE"):
                    pin[keyword] = " ".join(reader.statement())
                elif keyword == "PORT":
                    pin["ports"] += 1
                    pin["shapes"] += read_shapes(reader)
                else:
                    reader.fail(f"{keyword} in pin {pin_name}")
            reader.end(pin_name)
        elif keyword == "OBS":
            macro["obstructions"] += read_shapes(reader)
        else:
            reader.fail(keyword)
    reader.end(name)
    properties.setdefault("ORIGIN", "0 0")
    return macro


def read_abstract(path):
    reader = LefReader(path)
    units, macro = None, None
    while reader.position < len(reader.tokens):
        keyword = reader.next()
        if keyword in LEF_HEADER:
            reader.statement()
        elif keyword == "UNITS":
            while (unit := reader.next()) == "DATABASE":
                words = reader.statement()
                if len(words) != 2 or words[0] != "MICRONS":
                    reader.fail("DATABASE " + " ".join(words))
                units = words[1]
            if unit != "END":
                reader.fail(f"{unit} in UNITS")
            reader.end("UNITS")
        elif keyword == "MACRO" and macro is None:
            macro = read_macro(reader, reader.next())
        elif keyword == "END" and macro and reader.next() == "LIBRARY" and reader.position == len(reader.tokens):
            macro["properties"]["DATABASE MICRONS"] = units
            return macro
        else:
            reader.fail(keyword)
    raise Unreadable(f"{path}: no MACRO or no END LIBRARY")


def describe(shapes):
    listed = [f"{layer} {kind} {normal(map(str, values))}" for layer, kind, values in sorted(shapes.elements())]
    more = f" and {len(listed) - 4} more" if len(listed) > 4 else ""
    return "; ".join(listed[:4]) + more if listed else "nothing"


def compare_abstracts(reference, candidate, names):
    differences = []
    for key in sorted(set(reference["properties"]) | set(candidate["properties"])):
        values = [abstract["properties"].get(key) or "absent" for abstract in (reference, candidate)]
        if values[0] != values[1]:
            differences.append(f"{key} {values[0]} in {names[0]}, {values[1]} in {names[1]}")

    for abstract, name in zip((reference, candidate), names):
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = abstract["pins"].get(supply, {})
            if pin.get("USE") != use or not pin.get("shapes"):
                differences.append(f"{name} has no pin {supply} with USE {use} and shapes")

    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        pins = [abstract["pins"].get(name) for abstract in (reference, candidate)]
        if not all(pins):
            differences.append(f"pin {name} only in {names[0] if pins[0] else names[1]}")
            continue
        for key in ("DIRECTION", "USE", "ports"):
            if pins[0].get(key) != pins[1].get(key):
                differences.append(f"pin {name} {key} {pins[0].get(key)} in {names[0]}, "
                                   f"{pins[1].get(key)} in {names[1]}")
        if pins[0]["shapes"] != pins[1]["shapes"]:
            differences.append(f"pin {name} shapes differ: {describe(pins[0]['shapes'] - pins[1]['shapes'])} "
                               f"in {names[0]}, {describe(pins[1]['shapes'] - pins[0]['shapes'])} in {names[1]}")

    for shapes, name in ((reference["obstructions"] - candidate["obstructions"], names[0]),
                         (candidate["obstructions"] - reference["obstructions"], names[1])):
        differences += [f"obstruction {describe(collections.Counter([shape]))} only in {name}"
                        for shape in sorted(shapes.elements())]
    return differences


# timing models
def read_liberty(path):
    with open(path) as source:
        content = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S).replace("\\\n", " ")
    tokens = [(found.group(), found.start()) for found in re.finditer(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', content)]
    tokens.append(("}", len(content)))
    position = 0

    def token(offset=0):
        if position + offset >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        return tokens[position + offset][0]

    def fail(what):
        line = content.count("\n", 0, tokens[min(position, len(tokens) - 1)][1]) + 1
        raise Unreadable(f"{path} line {line}: {what} not understood")

    # groups, simple attributes (name : value) and complex ones (name (values))
    def group(kind, arguments):
        nonlocal position
        result = {"type": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while token() != "}":
            name, separator = token(), token(1)
            position += 2
            if separator == ":":
                result["attributes"][name] = token().strip('"')
                position += 1
            elif separator == "(":
                values = []
                while token() != ")":
                    values += [token().strip('"')] if token() != "," else []
                    position += 1
                position += 1
                if token() == "{":
                    position += 1
                    result["groups"].append(group(name, values))
                    continue
                result["attributes"][name] = values
            else:
                fail(f"{name} {separator}")
            if token() == ";":
                position += 1
        position += 1
        return result

    top = group("file", [])
    if position != len(tokens) or [child["type"] for child in top["groups"]] != ["library"] or top["attributes"]:
        fail("text outside the library group")
    return top["groups"][0]


def read_model(path):
    library = read_liberty(path)
    scale = TIME_UNITS.get(library["attributes"].get("time_unit", "").replace(" ", ""))
    cells = [child for child in library["groups"] if child["type"] == "cell"]
    if scale is None or len(cells) != 1:
        raise Unreadable(f"{path}: time unit or cell count not understood")
    types = {}
    for child in (child for child in library["groups"] if child["type"] == "type"):
        width, start, end = (child["attributes"].get(key) for key in ("bit_width", "bit_from", "bit_to"))
        types[child["arguments"][0]] = f"{width} bits [{start}:{end}]"
    model = {"cell": cells[0]["arguments"], "pins": {}, "arcs": {}}

    def add_pin(pin, direction=None):
        name = pin["arguments"][0]
        model["pins"][f"pin {name}"] = f"direction {pin['attributes'].get('direction', direction)}"
        for timing in (child for child in pin["groups"] if child["type"] == "timing"):
            attributes = timing["attributes"]
            key = f"{name} from {attributes.get('related_pin', '-')} {attributes.get('timing_type', 'combinational')}"
            key += f" {attributes['timing_sense']}" if "timing_sense" in attributes else ""
            # the model writes its early times into the groups with an sdf_cond
            key += " early" if "sdf_cond" in attributes else ""
            while key in model["arcs"]:
                key += " again"
            tables = [table for table in timing["groups"] if table["type"].startswith("cell_")
                      or table["type"].endswith("_constraint")] or timing["groups"]
            values = [value for table in tables for row in table["attributes"].get("values", [])
                      for value in row.split(",")]
            if not all(NUMBER.fullmatch(value.strip()) for value in values):
                raise Unreadable(f"{path}: table of {key} not understood")
            model["arcs"][key] = max(float(value) for value in values) * scale if values else None

    for child in cells[0]["groups"]:
        name = child["arguments"][0] if child["arguments"] else ""
        if child["type"] == "pg_pin":
            model["pins"][f"pg_pin {name}"] = f"pg_type {child['attributes'].get('pg_type')}"
        elif child["type"] == "pin":
            add_pin(child)
        elif child["type"] == "bus":
            direction, bus_type = (child["attributes"].get(key) for key in ("direction", "bus_type"))
            model["pins"][f"bus {name}"] = f"direction {direction}, bus_type {bus_type} of {types.get(bus_type)}"
            for pin in (grandchild for grandchild in child["groups"] if grandchild["type"] == "pin"):
                add_pin(pin, direction)
        else:
            raise Unreadable(f"{path}: group {child['type']} in the cell not understood")
    return model


def compare_models(reference, candidate, names, scene, report):
    differences = []
    for pin in sorted(set(reference["pins"]) | set(candidate["pins"])):
        values = [model["pins"].get(pin, "absent") for model in (reference, candidate)]
        if values[0] != values[1]:
            differences.append(f"{pin}: {values[0]} in {names[0]}, {values[1]} in {names[1]}")
    if reference["cell"] != candidate["cell"]:
        differences.append(f"cell {reference['cell']} in {names[0]}, {candidate['cell']} in {names[1]}")

    # arcs are reported only
    arcs = [model["arcs"] for model in (reference, candidate)]
    common = set(arcs[0]) & set(arcs[1])
    report(f"  {scene} arcs: {len(arcs[0])} in {names[0]}, {len(arcs[1])} in {names[1]}, {len(common)} in both")
    changes = sorted((arcs[1][key] - arcs[0][key], key) for key in common if None not in (arcs[0][key], arcs[1][key]))
    for change, key in sorted(changes, key=lambda change: -abs(change[0]))[:LARGEST]:
        report(f"    {abs(change):8.2f} ps larger in {names[change > 0]}: {key} "
               f"({arcs[0][key]:.2f} in {names[0]}, {arcs[1][key]:.2f} in {names[1]})")
    for index, name in enumerate(names):
        for key in sorted(set(arcs[index]) - common):
            report(f"    arc only in {name}: {key}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="reference hand-off folder")
    parser.add_argument("--candidate", required=True, help="hand-off folder that must drop in its place")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="yelm_rpe")
    arguments = parser.parse_args()
    folders = (arguments.reference, arguments.candidate)
    names = [os.path.basename(os.path.normpath(folder)).upper() for folder in folders]
    lines, failures, unreadable = [], [], []

    def report(line):
        lines.append(line)
        print(line)

    def read(reader, path):
        try:
            return reader(path)
        except (OSError, UnicodeDecodeError, Unreadable) as error:
            report(f"FAIL unreadable: {error}")
            unreadable.append(path)

    def fail(section, differences):
        for difference in differences:
            report(f"FAIL {section}: {difference}")
        failures.extend(differences)

    report(f"drop-in check of {folders[1]} against {folders[0]}")
    abstracts = [read(read_abstract, os.path.join(folder, f"{arguments.top}.lef")) for folder in folders]
    if all(abstracts):
        counts = [f"{len(abstract['pins'])} pins and {sum(abstract['obstructions'].values())} obstruction shapes"
                  for abstract in abstracts]
        report(f"abstract: {counts[0]} in {names[0]}, {counts[1]} in {names[1]}")
        fail("abstract", compare_abstracts(*abstracts, names))

    equal_models = 0
    for scene in SCENES:
        models = [read(read_model, os.path.join(folder, f"{arguments.top}_{scene}.lib")) for folder in folders]
        if all(models):
            differences = compare_models(*models, names, scene, report)
            fail(f"model {scene}", differences)
            equal_models += not differences

    if failures or unreadable:
        report(f"FAIL dropin: {len(failures)} difference{'s' * (len(failures) != 1)}"
               + (f", {len(unreadable)} unreadable inputs" if unreadable else ""))
    else:
        pins, shapes = len(abstracts[1]["pins"]), sum(abstracts[1]["obstructions"].values())
        report(f"PASS dropin: abstract equal to {names[0]}'s ({pins} pins, {shapes} obstruction shapes), "
               f"timing model pins equal in {equal_models} of {len(SCENES)} models")
    with open(arguments.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    sys.exit(2 if unreadable else 1 if failures else 0)


if __name__ == "__main__":
    main()
