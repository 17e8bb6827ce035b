#!/usr/bin/env python3
# Gate markers to cell pins
import argparse
import sys

import klayout.db as kdb

# Kit drawing layers from the gate up, in connection order
STACK = [
    ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29),
    ("Metal3", 30), ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67),
    ("TopVia1", 125), ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134),
]
# Trace windows around the gate in um, the last one the whole cell
WINDOWS = [20.0, 100.0, None]
# OpenDB orientations as KLayout transformations (rotation in quarter turns, mirror about x first)
ORIENTATIONS = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
}


def read_query(path):
    markers, pins = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "marker" and len(fields) == 8:
                key, master, orient = fields[1], fields[2], fields[3]
                origin_x, origin_y, x, y = (float(value) for value in fields[4:8])
                markers[key] = (master, orient, origin_x, origin_y, x, y)
            elif fields[0] == "pin" and len(fields) == 8:
                box = tuple(float(value) for value in fields[4:8])
                pins.setdefault(fields[1], []).append((fields[2], fields[3], box))
            else:
                sys.exit(f"error: {path} line {number} unparsed: {line.strip()}")
    return markers, pins


class Layouts:
    """Each master's own layout, from the first GDS that holds a cell of its name"""

    def __init__(self, files):
        self.files = files
        self.loaded = []

    def cell(self, master):
        if not self.loaded:
            for path in self.files:
                layout = kdb.Layout()
                layout.read(path)
                self.loaded.append(layout)
        for layout in self.loaded:
            cell = layout.cell(master)
            if cell is not None and not cell.is_empty():
                return layout, cell
        return None, None


def layer_region(layout, cell, number, window):
    index = layout.find_layer(number, 0)
    if index is None:
        return kdb.Region()
    return kdb.Region(kdb.RecursiveShapeIterator(layout, cell, index, window)).merged()


def trace(layout, cell, point, window):
    """Shapes of each layer joined to the gate poly at point, within window (database units)"""
    shapes = {name: layer_region(layout, cell, number, window) for name, number in STACK}
    seed = kdb.Region(kdb.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
    joined = {name: kdb.Region() for name, _ in STACK}
    joined["GatPoly"] = shapes["GatPoly"].interacting(seed)
    if joined["GatPoly"].is_empty():
        return None
    count = -1
    while count != sum(region.count() for region in joined.values()):
        count = sum(region.count() for region in joined.values())
        for (lower, _), (upper, _) in zip(STACK, STACK[1:]):
            joined[upper] = (joined[upper] + shapes[upper].interacting(joined[lower])).merged()
            joined[lower] = (joined[lower] + shapes[lower].interacting(joined[upper])).merged()
    return joined


# The gate is traced in the master's own layout from the kit's GDS, from the gate poly under the
# marker through contacts, metals and vias, until the traced shapes reach a pin's LEF shape. The
# nearest pin would not do: the sample store's gate under A_DIN[29] lies exactly as far from
# A_BIST_DIN[29]'s shape as from its own.
def map_marker(layouts, marker, pins):
    master, orient, origin_x, origin_y, x, y = marker
    layout, cell = layouts.cell(master)
    if cell is None:
        return None, f"no layout of {master} in the GDS files given"
    if orient not in ORIENTATIONS:
        return None, f"orientation {orient} unknown"
    rotation, mirror = ORIENTATIONS[orient]
    placement = kdb.DCplxTrans(1.0, 90.0 * rotation, mirror, kdb.DVector(origin_x, origin_y))
    local = placement.inverted() * kdb.DPoint(x, y)
    if not cell.dbbox().contains(local):
        return None, f"point ({local.x:.3f}, {local.y:.3f}) outside {master}"
    point = kdb.Point(round(local.x / layout.dbu), round(local.y / layout.dbu))

    # Trace in growing windows until a pin's shape is reached
    for size in WINDOWS:
        if size is None:
            window = cell.bbox()
        else:
            half = round(size / layout.dbu)
            window = kdb.Box(point.x - half, point.y - half, point.x + half, point.y + half)
        joined = trace(layout, cell, point, window)
        if joined is None:
            return None, f"no gate poly of {master} at ({local.x:.3f}, {local.y:.3f})"
        found = set()
        for name, layer, (x1, y1, x2, y2) in pins:
            if layer not in joined:
                continue
            box = kdb.Region(kdb.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
            if not joined[layer].interacting(box).is_empty():
                found.add(name)
        if len(found) == 1:
            return found.pop(), f"traced within {'the cell' if size is None else f'{size:g} um'}"
        if len(found) > 1:
            return None, f"gate joins several pins of {master}: {', '.join(sorted(found))}"
    return None, f"gate of {master} at ({local.x:.3f}, {local.y:.3f}) reaches no signal pin"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--query", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", action="append", required=True, help="kit GDS of the masters, in order")
    arguments = parser.parse_args()

    markers, pins = read_query(arguments.query)
    layouts = Layouts(arguments.gds)
    unmapped = 0
    rows = []
    for key, marker in markers.items():
        pin, how = map_marker(layouts, marker, pins.get(key, []))
        if pin is None:
            unmapped += 1
            print(f"marker {key}: {marker[0]}: NOT MAPPED: {how}")
        else:
            print(f"marker {key}: {marker[0]} pin {pin} ({how})")
            rows.append(f"{key}\t{pin}\n")
    with open(arguments.out, "w") as handle:
        handle.writelines(rows)
    if unmapped:
        print(f"error: {unmapped} of {len(markers)} markers map to no pin")
        return 1
    print(f"{len(markers)} markers mapped to pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
