#!/usr/bin/env python3
"""Share of SLVT standard cells in a flat gwd netlist, by count and by area."""

import argparse
import re
import sys

from lefsizes import read_lefs

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
SLVT_SUFFIX = "_SL"


def count_cells(path, macros):
    """Count and area of the standard cells, all and SLVT."""
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, a flat netlist has one")

    totals = {"all": [0, 0.0], "slvt": [0, 0.0]}
    unknown = set()
    macro_count = 0
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if master not in macros:
            unknown.add(master)
            continue
        kind, width, height = macros[master]
        if kind.startswith("BLOCK"):
            macro_count += 1
            continue
        # Fill, decap and tap cells have no function, so they are left out like the macros.
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        totals["all"][0] += 1
        totals["all"][1] += width * height
        if master.endswith(SLVT_SUFFIX):
            totals["slvt"][0] += 1
            totals["slvt"][1] += width * height
    if unknown:
        raise ValueError(f"{len(unknown)} masters in no LEF, such as {sorted(unknown)[0]}")
    if totals["all"][0] == 0:
        raise ValueError("no standard cells")
    return totals, macro_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="cell and macro LEFs, space separated")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("--results", required=True, help="result file to write")
    args = parser.parse_args()

    lefs = args.lef.split()
    if not lefs:
        sys.exit("no LEF files given")
    macros, _ = read_lefs(lefs)

    lines = []
    try:
        totals, macro_count = count_cells(args.netlist, macros)
    except OSError as error:
        lines = [f"check-slvt/{measure}\t-\t-\tfail\tcannot read {args.netlist}: {error.strerror}"
                 for measure in ("count", "area")]
    except ValueError as error:
        lines = [f"check-slvt/{measure}\t-\t-\tfail\t{args.netlist}: {error}" for measure in ("count", "area")]
    else:
        print(f"{args.netlist}: {totals['all'][0]} standard cells of {totals['all'][1]:.1f} um2, "
              f"{macro_count} macros left out")
        for index, measure, unit in ((0, "count", "cells"), (1, "area", "um2")):
            share = 100.0 * totals["slvt"][index] / totals["all"][index]
            ok = share <= args.limit
            lines.append(f"check-slvt/{measure}\t{share:.2f} %\t<= {args.limit:g} %\t{'pass' if ok else 'fail'}\t"
                         f"{totals['slvt'][index]:g} of {totals['all'][index]:.6g} {unit} are SLVT")

    with open(args.results, "w") as handle:
        handle.write("\n".join(lines + [f"end\t{len(lines)}"]) + "\n")


if __name__ == "__main__":
    main()
