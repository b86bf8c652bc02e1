#!/usr/bin/env python3
"""Utilization of gwd (cells, taps and macros over the core) at floorplan, placement and final."""

import argparse
import re
import sys

from lefsizes import read_lefs

FILL_CLASS = "CORE SPACER"


def read_def(path, macros, sites):
    """Core box from the rows, and the area of cells, taps and macros in um2."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    # Rows are cut around the macros, so the core is the box around all row pieces.
    box = None
    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
            r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        if site not in sites:
            raise ValueError(f"row site {site} is in no LEF")
        width, height = sites[site]
        x0, y0 = int(x) / dbu, int(y) / dbu
        x1 = x0 + (int(count_x) - 1) * int(step_x or 0) / dbu + width
        y1 = y0 + (int(count_y) - 1) * int(step_y or 0) / dbu + height
        box = (x0, y0, x1, y1) if box is None else (
            min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    if box is None:
        raise ValueError("no ROW statements")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)}, {len(masters)} read")

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    unknown = set()
    for master in masters:
        if master not in macros:
            unknown.add(master)
            continue
        kind, width, height = macros[master]
        if kind == FILL_CLASS:
            counts["fill"] += 1
            continue
        group = "macros" if kind.startswith("BLOCK") else "taps" if kind == "CORE WELLTAP" else "cells"
        area[group] += width * height
        counts[group] += 1
    if unknown:
        raise ValueError(f"{len(unknown)} masters in no LEF, such as {sorted(unknown)[0]}")
    core_area = (box[2] - box[0]) * (box[3] - box[1])
    return core_area, area, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology, cell and macro LEFs, space separated")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--target", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target, in points")
    parser.add_argument("--ceiling", type=float, required=True, help="highest final utilization in percent")
    parser.add_argument("--results", required=True, help="result file to write")
    args = parser.parse_args()

    lefs = args.lef.split()
    if not lefs:
        sys.exit("no LEF files given")
    macros, sites = read_lefs(lefs)

    lines = []
    print(f"{'stage':10} {'core um2':>10} {'cells um2':>10} {'taps um2':>9} {'macros um2':>10} "
          f"{'cells':>7} {'fill':>7} {'util %':>7}")
    for stage, path in (("floorplan", args.floorplan), ("placed", args.placed), ("final", args.final)):
        item = f"check-util/{stage}"
        try:
            core_area, area, counts = read_def(path, macros, sites)
        except OSError as error:
            lines.append(f"{item}\t-\t-\tfail\tcannot read {path}: {error.strerror}")
            continue
        except ValueError as error:
            lines.append(f"{item}\t-\t-\tfail\t{path}: {error}")
            continue
        utilization = 100.0 * sum(area.values()) / core_area
        print(f"{stage:10} {core_area:10.1f} {area['cells']:10.1f} {area['taps']:9.1f} {area['macros']:10.1f} "
              f"{counts['cells']:7d} {counts['fill']:7d} {utilization:7.2f}")
        value = f"{utilization:.2f} %"
        if stage == "floorplan":
            ok = abs(utilization - args.target) <= args.tolerance
            lines.append(f"{item}\t{value}\t{args.target:g} +- {args.tolerance:g} %\t{'pass' if ok else 'fail'}\t{path}")
        elif stage == "final":
            ok = utilization <= args.ceiling
            lines.append(f"{item}\t{value}\t<= {args.ceiling:g} %\t{'pass' if ok else 'fail'}\t{path}")
        else:
            lines.append(f"{item}\t{value}\t-\tinfo\t{path}")

    with open(args.results, "w") as handle:
        handle.write("\n".join(lines + [f"end\t{len(lines)}"]) + "\n")


if __name__ == "__main__":
    main()
