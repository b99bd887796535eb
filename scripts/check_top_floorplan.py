#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_top_floorplan.py  top floorplan against its targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ASPECT      = (1.8, 2.2)
CHANNEL_MAX = 10.0
LAYERS      = ("M2", "M7")
RING_SPAN   = 80.0

SIDES = [
    ("mc_",   "west"),
    ("rp_",   "west"),
    ("host_", "east"),
    ("ring_", "north"),
    ("core_", "south"),
    ("scan_", "south"),
]

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return found.group(1) if found else ""

    components = []
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components.append((name, master, status, float(x) / units, float(y) / units, orient))

    pins = []
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if not name or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append((name.group(1).replace("\\", ""),
                     layer.group(1) if layer else None,
                     (float(place.group(1)) / units, float(place.group(2)) / units) if place else None))

    wires = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section("NETS")))
    return die, components, pins, wires


def slice_size(lef):
    found = re.search(r"MACRO\s+rob_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S)
    if not found:
        raise SystemExit(f"{lef}: no SIZE for MACRO rob_slice")
    return float(found.group(1)), float(found.group(2))


def config_layers(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(\S+)", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER")


def layer_number(name):
    return int(name[1:]) if name and re.fullmatch(r"M\d+", name) else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="slice LEF the layout was made with")
    parser.add_argument("--config", required=True, help="flow/top/config.mk")
    args = parser.parse_args()

    failures = Failures()
    die, components, pins, wires = read_def(args.def_file)
    width, height = slice_size(args.lef)
    die_x, die_y = die[2] - die[0], die[3] - die[1]

    # outline
    aspect = die_x / die_y
    failures.check(ASPECT[0] <= aspect <= ASPECT[1], f"aspect ratio {aspect:.2f} is not about 2:1")

    # slices
    slices = {}
    for name, master, status, x, y, orient in components:
        if master == "rob_slice":
            index = re.search(r"(\d+)\D*$", name)
            failures.check(index is not None, f"slice {name} carries no index")
            if index:
                slices[int(index.group(1))] = (name, status, x, y, ORIENT.get(orient, orient))
    failures.check(sorted(slices) == list(range(8)), f"slices found: {sorted(slices)}, expected 0 to 7")

    north = [slices[i] for i in range(4) if i in slices]
    south = [slices[i] for i in range(4, 8) if i in slices]
    for row, orient, label in ((north, "R0", "north"), (south, "MX", "south")):
        for name, status, x, y, found in row:
            failures.check(status == "FIXED", f"{name} is {status}, not fixed")
            failures.check(found == orient, f"{name} in the {label} row is {found}, expected {orient}")
        xs = [x for _, _, x, _, _ in row]
        failures.check(xs == sorted(xs), f"{label} row is not in index order west to east")
        ys = {round(y, 3) for _, _, _, y, _ in row}
        failures.check(len(ys) == 1, f"{label} row is not aligned: y {sorted(ys)}")
        for left, right in zip(sorted(xs), sorted(xs)[1:]):
            channel = right - left - width
            failures.check(0 < channel <= CHANNEL_MAX,
                           f"{label} row channel of {channel:.3f} um at x {left + width:.3f} (at most {CHANNEL_MAX})")

    spine = None
    if north and south:
        spine = (south[0][3] + height, north[0][3])
        failures.check(spine[1] - spine[0] > 0, "the slice rows overlap, no spine between them")

    # the top's own cells stay in the spine and the strips
    blocked = []
    for row in (north, south):
        if row:
            xs = sorted(x for _, _, x, _, _ in row)
            blocked.append((xs[0], row[0][3], xs[-1] + width, row[0][3] + height))
    stray = [name for name, master, _, x, y, _ in components
             if master != "rob_slice"
             and any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in blocked)]
    failures.check(not stray, f"{len(stray)} cells over the slice rows, first {stray[:3]}")

    # pin sides and layers
    low, high = config_layers(args.config)
    failures.check((low, high) == LAYERS, f"routing layers {low}-{high} in {args.config}, expected M2-M7")
    centre = die[0] + die_x / 2
    for name, layer, place in pins:
        side = next((s for prefix, s in SIDES if name.startswith(prefix)), None)
        failures.check(side is not None, f"pin {name} matches no interface prefix")
        failures.check(place is not None, f"pin {name} is not placed")
        if side is None or place is None:
            continue
        x, y = place
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        found = min(distance, key=distance.get)
        failures.check(found == side, f"pin {name} is on the {found} edge, expected {side}")
        failures.check(layer_number(LAYERS[0]) <= layer_number(layer) <= layer_number(LAYERS[1]),
                       f"pin {name} on {layer}, outside M2-M7")
        chain = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
        if chain and int(chain.group(1)) < 32:
            index = int(chain.group(1)) // 4
            column = slices.get(index % 4)
            if column:
                failures.check(column[2] <= x <= column[2] + width,
                               f"pin {name} at x {x:.1f} is not under the column of slice {index}")
        elif side in ("north", "south"):
            failures.check(abs(x - centre) <= RING_SPAN / 2,
                           f"pin {name} at x {x:.1f} is not over the two centre columns")

    # no signal wire above the top layer
    above = sorted(w for w in wires if layer_number(w) > layer_number(LAYERS[1]) or layer_number(w) < 1)
    failures.check(not above, f"signal wires on {above}")

    print(f"die {die_x:.3f} x {die_y:.3f} um, aspect {aspect:.2f}, "
          f"spine {spine[1] - spine[0] if spine else 0:.3f} um, {len(pins)} pins, {len(components)} components")
    for failure in failures:
        print("FAIL", failure)
    print("check_top_floorplan:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
