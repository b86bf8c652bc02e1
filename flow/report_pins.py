#!/usr/bin/env python3
"""Pin list of a routed layout in order along each edge, and the macro regions, from its DEF."""

import argparse
import re
import sys
from collections import defaultdict

# DEF orientation as a map of a shape's corner (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("north", "east", "south", "west")
BUS = re.compile(r"^(.*?)\[(\d+)\]$")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\S+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class ReportError(Exception):
    pass


def read_def(path, macro_names):
    units = None
    die = None
    pins = []
    macros = []
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise ReportError(f"{path}:{number}: die area is not a rectangle")
                    die = values
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("COMPONENTS "):
                    section = "components"
                continue
            if text.startswith("END "):
                if current is not None:
                    pins.append(current)
                    current = None
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match and match.group(2) in macro_names:
                    name, master, x, y, orient = match.groups()
                    macros.append({"name": name.replace("\\", ""), "master": master, "x": int(x), "y": int(y),
                                   "orient": orient})
                continue
            start = PIN_START.match(line)
            if start:
                if current is not None:
                    pins.append(current)
                current = {"name": start.group(1).replace("\\", ""), "line": number, "use": "SIGNAL",
                           "shape": None, "place": None}
            elif current is None:
                raise ReportError(f"{path}:{number}: cannot read {text!r}")
            match = re.search(r"\+\s+USE\s+(\S+)", line)
            if match:
                current["use"] = match.group(1)
            match = LAYER.search(line)
            if match and current["shape"] is None:
                layer, *corners = match.groups()
                current["shape"] = (layer, [int(value) for value in corners])
            match = PLACED.search(line)
            if match:
                current["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None:
        raise ReportError(f"{path}: no units or die area")
    if not pins:
        raise ReportError(f"{path}: no pins")
    return units, die, pins, macros


def pin_rows(units, die, pins):
    x0, y0, x1, y1 = die
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["shape"] is None or pin["place"] is None:
            raise ReportError(f"pin {pin['name']} (line {pin['line']}) has no placed shape")
        layer, (ax, ay, bx, by) = pin["shape"]
        px, py, orient = pin["place"]
        if orient not in ORIENTATIONS:
            raise ReportError(f"pin {pin['name']} has orientation {orient}")
        corners = [ORIENTATIONS[orient](x, y) for x, y in ((ax, ay), (bx, by))]
        left = px + min(x for x, _ in corners)
        right = px + max(x for x, _ in corners)
        bottom = py + min(y for _, y in corners)
        top = py + max(y for _, y in corners)
        distances = {"west": left - x0, "east": x1 - right, "south": bottom - y0, "north": y1 - top}
        edge = min(distances, key=distances.get)
        if distances[edge] != 0:
            raise ReportError(f"pin {pin['name']} is {distances[edge] / units:.3f} um inside the {edge} edge")
        along_x = edge in ("north", "south")
        rows.append({
            "edge": edge,
            "name": pin["name"],
            "layer": layer,
            "x": (left + right) / 2 / units,
            "y": (bottom + top) / 2 / units,
            "width": (right - left if along_x else top - bottom) / units,
        })
    # west to east on the north and south edges, north to south on the side edges
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["x"] if row["edge"] in ("north", "south") else -row["y"]))
    return rows


def bus_of(name):
    match = BUS.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def spans(rows):
    """Runs of pins of one bus along an edge, for the documents."""
    lines = []
    for edge in EDGES:
        run = None
        for row in (row for row in rows if row["edge"] == edge):
            bus, bit = bus_of(row["name"])
            place = row["x"] if edge in ("north", "south") else row["y"]
            if run and run["bus"] == bus:
                run["last"] = row
                run["to"] = place
                run["count"] += 1
                run["layers"].add(row["layer"])
            else:
                if run:
                    lines.append(run)
                run = {"edge": edge, "bus": bus, "first": row, "last": row, "from": place, "to": place, "count": 1,
                       "layers": {row["layer"]}}
        if run:
            lines.append(run)
    return lines


def write_summary(path, units, die, rows, macros, macro_sizes):
    with open(path, "w") as handle:
        handle.write(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um\n\nedge\tfirst\tlast\tfrom\tto\tpins\tpitch\tlayers\n")
        for run in spans(rows):
            pitch = abs(run["to"] - run["from"]) / (run["count"] - 1) if run["count"] > 1 else 0.0
            handle.write(f"{run['edge']}\t{run['first']['name']}\t{run['last']['name']}\t{run['from']:.3f}\t"
                         f"{run['to']:.3f}\t{run['count']}\t{pitch:.3f}\t{' '.join(sorted(run['layers']))}\n")
        handle.write("\nmacro\tmaster\torient\tx0\ty0\tx1\ty1\n")
        for macro in sorted(macros, key=lambda item: item["name"]):
            width, height = macro_sizes[macro["master"]]
            x, y = macro["x"] / units, macro["y"] / units
            handle.write(f"{macro['name']}\t{macro['master']}\t{macro['orient']}\t{x:.3f}\t{y:.3f}\t"
                         f"{x + width:.3f}\t{y + height:.3f}\n")


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name and "CLASS BLOCK" not in line:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ReportError("no macro size in the LEF files")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="frozen outline in um")
    parser.add_argument("--layout", required=True, help="layout named in the header")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary", required=True, help="pin spans and macro places for the documents")
    args = parser.parse_args()
    try:
        if not args.commit.strip():
            raise ReportError("no commit given")
        macro_sizes = read_macro_sizes(args.macro_lef)
        units, die, pins, macros = read_def(args.def_file, set(macro_sizes))
        width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        if abs(width - args.outline[0]) > 0.0005 or abs(height - args.outline[1]) > 0.0005:
            raise ReportError(f"die is {width:.3f} x {height:.3f} um, not the frozen {args.outline[0]:.3f} x "
                              f"{args.outline[1]:.3f} um")
        if not macros:
            raise ReportError("no macro in the layout")
        rows = pin_rows(units, die, pins)
        with open(args.csv, "w") as handle:
            handle.write(f"# Generated by flow/report_pins.py from {args.layout} at commit {args.commit}; "
                         f"die {width:.3f} x {height:.3f} um, coordinates in um from its south-west corner\n")
            handle.write("edge,order,port,layer,x,y,width\n")
            order = defaultdict(int)
            for row in rows:
                order[row["edge"]] += 1
                handle.write(f"{row['edge']},{order[row['edge']]},{row['name']},{row['layer']},{row['x']:.3f},"
                             f"{row['y']:.3f},{row['width']:.3f}\n")
        write_summary(args.summary, units, die, rows, macros, macro_sizes)
    except (OSError, ValueError, ReportError) as error:
        print(f"report_pins: {error}", file=sys.stderr)
        return 1
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row['edge'] == edge)}" for edge in EDGES)
    print(f"report_pins: {len(rows)} pins ({counts}), {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
