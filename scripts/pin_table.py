#!/usr/bin/env python3
"""Pin order of a placed block from its DEF: one CSV row a signal pin, edge by edge.

The edges of the outline are named by the side that they face (north, east, south, west) and, on
an L-shaped die, notch_north and notch_east for the two inner edges of the notch. A pin's offset is
the position of its centre along its edge from the block's origin (x on a horizontal edge, y on a
vertical one, as the LEF abstract gives them), its width is its extent along the edge, and its inset
is its distance from the edge. Supply pins are left out.
"""
import argparse
import csv
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}
EDGE_ORDER = ["north", "east", "south", "notch_east", "notch_north", "west"]


def read_def(path):
    units = None
    outline = None
    pins = []
    with open(path) as lines:
        text = ""
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                outline = points
            elif line.startswith("PINS"):
                text = ""
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    text += line
                break
    if units is None or outline is None:
        sys.exit(f"{path}: no UNITS or DIEAREA before PINS")
    for entry in text.split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+)(?: [^(]*)?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not place or not shapes:
            sys.exit(f"{path}: pin {name} has no direction, placement or shape")
        px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            sys.exit(f"{path}: pin {name} has orientation {orientation}, which this script does not turn")
        turn = ORIENTATIONS[orientation]
        for layer, *corners in shapes:
            x0, y0, x1, y1 = map(int, corners)
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            box = (min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py)
            pins.append((name, direction.group(1).lower(), layer, [value / units for value in box]))
    return [(x / units, y / units) for x, y in outline], pins


def edges_of(outline):
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    x0, x1, y0, y1 = xs[0], xs[-1], ys[0], ys[-1]
    edges = {
        "north": ("h", y1, x0, x1),
        "east": ("v", x1, y0, y1),
        "south": ("h", y0, x0, x1),
        "west": ("v", x0, y0, y1),
    }
    corners = {(x0, y0), (x1, y0), (x1, y1), (x0, y1)}
    missing = corners - set(outline)
    if len(outline) == 6 and missing == {(x0, y0)}:
        inner = [point for point in outline if point not in corners and point[0] != x0 and point[1] != y0]
        if len(inner) != 1:
            sys.exit("outline: no inner corner of the notch")
        nx, ny = inner[0]
        edges["south"] = ("h", y0, nx, x1)
        edges["west"] = ("v", x0, ny, y1)
        edges["notch_east"] = ("v", nx, y0, ny)
        edges["notch_north"] = ("h", ny, x0, nx)
    elif len(outline) != 4:
        sys.exit("outline: only a rectangle or an L notched at the south-west corner is known")
    return edges


def nearest_edge(box, edges):
    x0, y0, x1, y1 = box
    best = None
    for name, (kind, at, low, high) in edges.items():
        if kind == "h":
            along = max(low - x1, 0.0, x0 - high)
            across = min(abs(y0 - at), abs(y1 - at))
            offset = (x0 + x1) / 2
            width = x1 - x0
        else:
            along = max(low - y1, 0.0, y0 - high)
            across = min(abs(x0 - at), abs(x1 - at))
            offset = (y0 + y1) / 2
            width = y1 - y0
        distance = along + across
        if best is None or distance < best[0]:
            best = (distance, name, offset, width)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, default=5.0, help="largest distance of a pin from its edge, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    outline, pins = read_def(args.def_file)
    edges = edges_of(outline)
    rows = []
    for name, direction, layer, box in pins:
        distance, edge, offset, width = nearest_edge(box, edges)
        if distance > args.limit:
            sys.exit(f"pin {name} lies {distance:.2f} um from the nearest edge ({edge})")
        rows.append((EDGE_ORDER.index(edge), offset, name, direction, edge, layer, distance, width))
    rows.sort()

    with open(args.out, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["pin", "direction", "edge", "layer", "offset_um", "width_um", "inset_um"])
        for _, offset, name, direction, edge, layer, distance, width in rows:
            table.writerow([name, direction, edge, layer, f"{offset:.3f}", f"{width:.3f}", f"{distance:.3f}"])
    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGE_ORDER if edge in edges}
    print("pins: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))


if __name__ == "__main__":
    main()
