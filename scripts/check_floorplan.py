#!/usr/bin/env python3
"""Floorplan and scan checks of a placed yelm_rpe DEF and the flow's settings."""
import argparse
import glob
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MACROS = ["fakeram7_256x34", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64",
          "fakeram7_256x32", "fakeram_256x64"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Interfaces and the edge that each one's pins sit on.
PIN_SIDES = [
    ("host_desc_", "west, lower part"),
    ("host_cpl_", "west, upper part"),
    ("rep_", "notch, north-facing edge"),
    ("ack_", "notch, east-facing edge"),
    ("cfg_", "south"),
    ("scan_", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("ref_clk", "south"),
    ("ref_rst_n", "south"),
]

# Regions of the macros as fractions of S: x0, y0, x1, y1.
MACRO_REGIONS = {
    "fakeram_256x128": ("south band, middle", (0.1, 0.0, 0.8, 0.6)),
    "fakeram7_256x34": ("south band, middle", (0.1, 0.0, 0.8, 0.6)),
    "fakeregfile_128x64": ("south band, east part", (0.6, 0.0, 1.0, 0.6)),
    "fakeregfile_64x64": ("south band, east part", (0.6, 0.0, 1.0, 0.6)),
    "fakeram7_256x32": ("north-west block", (0.0, 0.6, 0.6, 1.0)),
    # two stacked 42 um macros are taller than the block's rows, so the column may
    # reach a little into the south band at the west edge
    "fakeram_256x64": ("north-west block, west edge", (0.0, 0.55, 0.2, 1.0)),
}


class Lef:
    """Sizes, classes and pin directions of the cells that the DEF uses."""

    def __init__(self, files):
        self.size = {}
        self.kind = {}
        self.pins = {}
        for path in files:
            self.read(path)

    def read(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


class Def:
    """The parts of a DEF that the checks need."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             body, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                name, master = body.split()[1:3]
                self.components[name] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for body in self.section(text, "PINS"):
            name = body.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
            if layer and place:
                x = int(place.group(1)) / self.units
                y = int(place.group(2)) / self.units
                self.pins[name] = (layer.group(1), x, y)
            else:
                self.pins[name] = (None, None, None)
        self.nets = {}
        self.wire_layers = {}
        for body in self.section(text, "NETS"):
            name = body.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
            # A segment with one point is a via, which goes from its layer upwards.
            self.wire_layers[name] = {layer for layer, points in
                                      re.findall(r"(?:ROUTED|NEW)\s+(M\d)((?:\s*\([^)]*\))+(?:\s*RECT)?)", body)
                                      if points.count("(") > 1 or "RECT" in points}
        self.special_wires = []
        for body in self.section(text, "SPECIALNETS"):
            for layer, width, coords in re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s+(\d+).*?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                                   body, re.S):
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", coords)
                self.special_wires.append((layer, int(width) / self.units, points))
        self.blockages = []
        for body in self.section(text, "BLOCKAGES"):
            kind = "placement" if "PLACEMENT" in body else re.search(r"LAYER\s+(\S+)", body).group(1)
            soft = "+ SOFT" in body
            box = [int(v) / self.units for v in re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                          body).groups()]
            self.blockages.append((kind, soft, box))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def box_of(design, lef, name):
    master, _, x, y, orient = design.components[name]
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=1e-6):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    # 53% at synthesis, plus the scan flops, repair and spares of placement
    parser.add_argument("--utilization", nargs=2, type=float, default=(0.50, 0.66),
                        help="least and largest utilization of the L-shaped core")
    parser.add_argument("--slvt-share", type=float, default=0.28, help="largest share of SLVT cells")
    parser.add_argument("--spare-reach", type=float, default=15.0,
                        help="largest distance in um from a free row to the nearest spare cluster")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        side = float(settings["side"])
        margin = float(settings["margin"])
        corner = 0.6 * side
        design = Def(arguments.def_file)
        lef_files = [f"{PLATFORM}/lef/{macro}.lef" for macro in MACROS]
        lef_files += glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
        lef = Lef(lef_files)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    check = Checker()
    notch = (corner, corner, side, side)

    # outline
    check.report(design.die == [0.0, 0.0, side, side], "outline",
                 f"die {design.die}, settings give a square of {side} um")

    # utilization over the L
    core_side = side - 2 * margin
    notch_side = side - corner
    l_area = core_side * core_side - notch_side * notch_side
    cell_area = macro_area = 0.0
    instances = spares = 0
    for name, (master, *_rest) in design.components.items():
        if master not in lef.size:
            check.report(False, "library", f"{name} is a {master}, which no LEF holds")
            continue
        width, height = lef.size[master]
        if master in MACROS:
            macro_area += width * height
        elif not master.startswith(PHYSICAL_ONLY):
            cell_area += width * height
            instances += 1
            spares += name.startswith("spare_")
    utilization = (cell_area + macro_area) / l_area
    low, high = arguments.utilization
    check.report(low <= utilization <= high, "utilization",
                 f"{utilization:.1%} of the L-shaped core ({cell_area:.0f} um2 of cells and {macro_area:.0f} "
                 f"um2 of macros over {l_area:.0f} um2), limits {low:.0%} to {high:.0%}")

    # notch keep-out
    intruders = [name for name, (master, status, x, *_rest) in design.components.items()
                 if x is not None and master in lef.size and overlaps(box_of(design, lef, name), notch)]
    check.report(not intruders, "notch cells", f"{len(intruders)} instances in the notch {intruders[:3]}")
    row_edge = corner - margin
    deep_rows = [row for row in design.rows if row[1] + 0.27 > row_edge + 1e-6 and row[2] > row_edge + 1e-6]
    check.report(not deep_rows, "notch rows", f"{len(deep_rows)} rows reach within {margin} um of the notch")
    placement_blocked = any(kind == "placement" and not soft and inside(notch, box)
                            for kind, soft, box in design.blockages)
    check.report(placement_blocked, "notch placement blockage", "hard blockage over the notch"
                 if placement_blocked else "no hard placement blockage covers the notch")
    blocked_layers = {kind for kind, _, box in design.blockages if kind != "placement" and inside(notch, box)}
    missing = [layer for layer in ROUTING_LAYERS if layer not in blocked_layers]
    check.report(not missing, "notch routing blockage", f"layers without one: {missing}" if missing
                 else "every routing layer is blocked")
    grid_in_notch = 0
    for layer, width, points in design.special_wires:
        coordinates = []
        for x, y in points:
            x = coordinates[-1][0] if x == "*" else int(x) / design.units
            y = coordinates[-1][1] if y == "*" else int(y) / design.units
            coordinates.append((x, y))
        # special wires end at their end points and spread by half their width across
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:] or coordinates):
            across_x = width / 2 if x0 == x1 else 0.0
            across_y = width / 2 if y0 == y1 else 0.0
            wire = (min(x0, x1) - across_x, min(y0, y1) - across_y, max(x0, x1) + across_x, max(y0, y1) + across_y)
            if overlaps(wire, notch):
                grid_in_notch += 1
                break
    check.report(grid_in_notch == 0, "notch grid", f"{grid_in_notch} supply wires in the notch")

    # pin sides
    tolerance = 1.0
    for prefix, side_name in PIN_SIDES:
        names = [name for name in design.pins if name == prefix or
                 (prefix.endswith("_") and name.startswith(prefix)) or re.fullmatch(rf"{prefix}\[\d+\]", name)]
        if not names:
            check.report(False, f"pins {prefix}", "no such port")
            continue
        wrong = []
        for name in names:
            layer, x, y = design.pins[name]
            if x is None:
                wrong.append(f"{name} unplaced")
                continue
            if side_name == "west, lower part":
                good = x <= tolerance and y < corner
            elif side_name == "west, upper part":
                good = x <= tolerance and y >= 0.55 * side
            elif side_name == "notch, north-facing edge":
                good = abs(y - corner) <= tolerance and corner <= x <= side
            elif side_name == "notch, east-facing edge":
                good = abs(x - corner) <= tolerance and corner <= y <= side
            else:
                good = y <= tolerance
            if not good:
                wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
        check.report(not wrong, f"pins {prefix}", f"{len(names)} on the {side_name}" if not wrong
                     else f"{len(wrong)} of {len(names)} off the {side_name}: {wrong[:3]}")

    # macros
    for name, (master, status, x, y, orient) in sorted(design.components.items()):
        if master not in MACROS:
            continue
        region_name, fractions = MACRO_REGIONS[master]
        region = tuple(f * side for f in fractions)
        problems = []
        if orient not in ("N", "FN"):
            problems.append(f"orientation {orient}")
        if status not in ("FIXED", "FIRM"):
            problems.append(f"status {status}")
        if x is None or not inside(box_of(design, lef, name), region):
            problems.append(f"outside the {region_name}")
        check.report(not problems, f"macro {name}",
                     ", ".join(problems) if problems else f"{'R0' if orient == 'N' else 'MY'} in the {region_name}")

    # threshold voltages of the standard cells, spares and clock tree included
    vt_count = {"R": 0, "L": 0, "SL": 0}
    for name, (master, *_rest) in design.components.items():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not master.startswith(PHYSICAL_ONLY):
            vt_count[match.group(1)] += 1
    cells = sum(vt_count.values())
    slvt = vt_count["SL"] / cells if cells else 1.0
    check.report(cells > 0 and slvt <= arguments.slvt_share, "SLVT share",
                 f"{slvt:.1%} of {cells} cells (RVT {vt_count['R']}, LVT {vt_count['L']}, SLVT {vt_count['SL']}), "
                 f"limit {arguments.slvt_share:.0%}")

    # spares
    share = spares / instances if instances else 0.0
    check.report(0.02 <= share <= 0.03, "spare count", f"{spares} spare cells, {share:.2%} of {instances} instances")

    # Spread: every point of the free rows, on a 2 um grid, needs a spare cluster (its
    # flop stands for it) within the reach.
    clusters = [(x, y) for name, (master, _status, x, y, _orient) in design.components.items()
                if name.startswith("spare_") and name.endswith("_flop") and x is not None]
    macro_boxes = [box_of(design, lef, name) for name, (master, *_rest) in design.components.items() if master in MACROS]
    farthest = (0.0, None)
    for row_x, row_y, row_end in design.rows:
        x = row_x
        while x < row_end and clusters:
            point = (x, row_y)
            if not any(overlaps((x, row_y, x + 0.1, row_y + 0.1), box) for box in macro_boxes):
                distance = min(((x - cx) ** 2 + (row_y - cy) ** 2) ** 0.5 for cx, cy in clusters)
                if distance > farthest[0]:
                    farthest = (distance, point)
            x += 2.0
    reach_ok = bool(clusters) and farthest[0] <= arguments.spare_reach
    where = f" at ({farthest[1][0]:.1f}, {farthest[1][1]:.1f})" if farthest[1] else ""
    check.report(reach_ok, "spare spread", f"{len(clusters)} clusters, farthest free row point {farthest[0]:.1f} um "
                 f"from a cluster{where}, limit {arguments.spare_reach:.0f} um")

    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin in design.pins and pin in ("clk", "ref_clk"):
                    drivers[net] = ("PIN", pin)
                continue
            master = design.components.get(instance, (None,))[0]
            if lef.pins.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def clock_source(net):
        """The port at the root of a clock net, and whether a clock gate lies on the way."""
        gated = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None, gated
            instance, pin = driver
            if instance == "PIN":
                return pin, gated
            master = design.components[instance][0]
            if master.startswith("ICG"):
                gated = True
                net = net_of.get((instance, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((instance, "A"))
            else:
                return None, gated
        return None, gated

    spare_flops = [name for name, (master, *_rest) in design.components.items()
                   if name.startswith("spare_") and master.startswith("SDFH")]
    bad_clocks = []
    for name in spare_flops:
        source, gated = clock_source(net_of.get((name, "CLK")))
        if source != "clk" or gated:
            bad_clocks.append(f"{name} ({'gated' if gated else source})")
    check.report(spare_flops and not bad_clocks, "spare clocks",
                 f"{len(spare_flops)} spare flops on ungated clk" if not bad_clocks
                 else f"{len(bad_clocks)} spare flops off ungated clk: {bad_clocks[:3]}")

    # scan chains
    # A chain runs from scan_in[i] through SI and QN pins to scan_out[i], also
    # through the buffers and inverters that repair puts on the way.
    def reach(net):
        """SI pins and output ports that a net reaches through buffers and inverters."""
        flops, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        ports.append(pin)
                elif pin == "SI":
                    flops.append(instance)
                elif re.match(r"(BUF|INV|CKINV|HB)", design.components[instance][0]) and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
        return flops, ports

    chains = {}
    problems = []
    for index in range(16):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        seen = set()
        while True:
            flops, ports = reach(net)
            if ports or not flops:
                break
            if len(flops) != 1:
                problems.append(f"chain {index} forks at {net}")
                break
            flop = flops[0]
            if flop in seen:
                problems.append(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        if length and ports == [f"scan_out[{index}]"]:
            chains[index] = length
    scan_flops = [name for name, (master, *_rest) in design.components.items() if master.startswith("SDFH")]
    on_chains = sum(chains.values())
    check.report(len(chains) == 16 and on_chains == len(scan_flops) and not problems, "scan chains",
                 f"{len(chains)} of 16 chains stitched, {on_chains} of {len(scan_flops)} scan flops on them"
                 + (f"; {problems[:2]}" if problems else ""))
    synchronizers = [name for name in scan_flops if re.match(r"u_(ref_)?reset_sync\.|u_timer\.u_tick_sync\.", name)]
    check.report(not synchronizers, "synchronizers off the chains", f"{len(synchronizers)} on chains")

    # routing layers
    lowest = settings.get("min_routing_layer")
    highest = settings.get("max_routing_layer")
    clock_lowest = settings.get("min_clock_layer")
    check.report(lowest == "M2" and highest == "M7" and clock_lowest in ROUTING_LAYERS[1:7],
                 "routing layers", f"signals {lowest} to {highest}, clocks from {clock_lowest}; M2 to M7 expected")
    stray = sorted({layer for net, layers in design.wire_layers.items() for layer in layers
                    if layer in ("M1", "M8", "M9")})
    check.report(not stray, "routed layers", f"signal wires on {stray}" if stray else "no signal wire on M1 or above M7")

    print(f"{check.failed} checks failed" if check.failed else "all checks passed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
