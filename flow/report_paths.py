#!/usr/bin/env python3
"""Worst-path tables of a routed layout, from the sessions of flow/report_paths.tcl."""

import argparse
import csv
import sys

COLUMNS = ("rank", "slack", "start", "end", "start_kind", "end_kind", "clocked", "period", "required", "launch",
           "capture", "crpr", "first_arc", "cells", "cell_delay", "wire_delay", "longest_run", "over_macros")
NUMBERS = ("slack", "period", "required", "launch", "capture", "crpr", "first_arc", "cell_delay", "wire_delay",
           "longest_run", "over_macros")

NEXT_STEPS = {
    "logic depth": (
        "Logic depth. These paths spend most of their time in cells. We would first size them up and move "
        "their cells to SLVT, which the block uses far below its limit of 32% of cells. Restructuring the "
        "logic comes next, within the loops that the specification keeps in one cycle."),
    "macro clock-to-output": (
        "Macro clock-to-output. The macro's read arc takes most of the cycle. The first gate after the read "
        "data should sit at the macro's pin edge, and the read can take an earlier clock from a shorter "
        "branch of the tree where the macro's own inputs leave room for it."),
    "wire over a macro field": (
        "Wire over a macro field. The run crosses macros, where no repeater can stand. We would move the "
        "driving station to the pin channel, or route the net on M6 or M7 with a repeater in the channel "
        "that it passes."),
    "wire": (
        "Wire. The run is long but crosses no macro. A repeater at its middle or a station closer to the "
        "load is the first thing to try."),
    "clock skew": (
        "Clock skew. The capture clock arrives late against the launch, or against the mean arrival that "
        "the port budgets count from. For hold, a delay cell next to the capture register is the cheap "
        "fix, and for setup the launch branch can take less insertion delay or the capture branch more."),
    "port budget": (
        "Port budget. The neighbour's share of the period takes most of the path, so what is left must be "
        "short: a register right at the pin, or for an input without one, such as ``tile_ready``, a flat "
        "buffer tree to its loads. The budget belongs to the interface and changes only with the neighbour."),
    "delay limit": (
        "Delay limit. The path is bounded by a maximum delay of the constraints rather than by the clock, "
        "as the reset pin is to its first synchronizer stage. Its slack is the room left under that bound."),
    "hold time": (
        "Hold time. The capture cell's own hold time and the 8 ps uncertainty are most of what the path "
        "must cover, typically on a short scan connection between neighbouring flops. A delay cell on "
        "the scan input covers it."),
}


class ReportError(Exception):
    pass


def read_paths(path, count):
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != list(COLUMNS):
        raise ReportError(f"{path}: the header is not {' '.join(COLUMNS)}")
    if not lines[-1].startswith("end\t"):
        raise ReportError(f"{path}: no end line, the session did not finish")
    rows = []
    for number, row in enumerate(csv.DictReader(lines[:-1], delimiter="\t"), 2):
        if None in row or any(row.get(key) in (None, "") for key in COLUMNS):
            raise ReportError(f"{path}:{number}: incomplete line")
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            row["cells"] = int(row["cells"])
            row["rank"] = int(row["rank"])
            if row["clocked"] not in ("0", "1"):
                raise ValueError
            row["clocked"] = row["clocked"] == "1"
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read the line") from None
        rows.append(row)
    if lines[-1] != f"end\t{len(rows)}" or len(rows) != count:
        raise ReportError(f"{path}: {len(rows)} paths, expected {count}")
    return rows


def classify(row, check):
    """The term that limits a path, with the figures behind it, all in ps."""
    skew = row["launch"] - row["capture"] if check == "setup" else row["capture"] - row["launch"]
    skew -= abs(row["crpr"])
    if not row["clocked"]:
        return "delay limit", skew
    if check == "setup":
        terms = {
            "logic depth": row["cell_delay"],
            "wire": row["wire_delay"],
            "clock skew": skew,
        }
        if row["start_kind"] == "macro":
            terms["macro clock-to-output"] = row["first_arc"]
        # An input's budget arrives with the data, and an output's is the part of the period that
        # the required time leaves out (with the setup uncertainty).
        budget = 0.0
        if row["start_kind"] == "port":
            budget += row["first_arc"]
        if row["end_kind"] == "port":
            budget += row["period"] + row["capture"] - row["required"]
        if budget > 0:
            terms["port budget"] = budget
        limit = max(terms, key=terms.get)
        if limit == "wire" and row["over_macros"] > 0:
            limit = "wire over a macro field"
    else:
        data = row["first_arc"] + row["cell_delay"] + row["wire_delay"]
        requirement = data - skew - row["slack"]
        limit = "clock skew" if skew >= requirement else "hold time"
    return limit, skew


def table(rows, check, corner, mode):
    lines = [
        f"{check.capitalize()} at {corner}, mode {mode}",
        "~" * len(f"{check.capitalize()} at {corner}, mode {mode}"),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 4 24 24 7 7 5 7 7 15",
        "",
        "   * - rank",
        "     - start",
        "     - end",
        "     - slack (ps)",
        "     - skew (ps)",
        "     - cells",
        "     - wire (ps)",
        "     - run (um)",
        "     - limited by",
    ]
    classes = []
    for row in rows:
        limit, skew = classify(row, check)
        classes.append(limit)
        detail = limit
        if limit == "logic depth" and row["start_kind"] == "macro":
            detail += f" after a {row['first_arc']:.0f} ps macro read"
        if row["over_macros"] > 0:
            detail += f", {row['over_macros']:.0f} um over macros"
        lines += [
            f"   * - {row['rank']}",
            f"     - ``{row['start']}``",
            f"     - ``{row['end']}``",
            f"     - {row['slack']:.1f}",
            f"     - {skew:.1f}",
            f"     - {row['cells']}",
            f"     - {row['wire_delay']:.1f}",
            f"     - {row['longest_run']:.1f}",
            f"     - {detail}",
        ]
    lines.append("")
    return lines, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs=4, action="append", required=True,
                        metavar=("MODE", "CHECK", "CORNER", "FILE"), help="one session's results")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--layout", required=True, help="layout named in the header")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if not args.commit.strip():
            raise ReportError("no commit given")
        lines = [f".. Generated by flow/report_paths.py from {args.layout} at commit {args.commit}; do not edit.", ""]
        seen = []
        for mode, check, corner, path in args.session:
            if check not in ("setup", "hold"):
                raise ReportError(f"check {check} is not setup or hold")
            rows = read_paths(path, args.count)
            section, classes = table(rows, check, corner, mode)
            lines += section
            for limit in classes:
                if limit not in seen:
                    seen.append(limit)
        lines += [
            "Skew is the launch clock arrival less the capture arrival for setup, and the other way round for "
            "hold, after the common-path credit, so a positive skew costs slack. A port counts from the mean "
            "clock arrival at the registers. Wire is the delay of the path's nets, and the run is the longest "
            "distance between a driver pin and its load on the path. A path is limited by the largest of its "
            "cell delay, wire delay, macro read, port budget and skew for setup, and by skew or the capture "
            "cell's hold time with the uncertainty for hold.",
            "",
        ]
        for limit in seen:
            lines += [NEXT_STEPS[limit], ""]
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines))
    except (OSError, ReportError) as error:
        print(f"report_paths: {error}", file=sys.stderr)
        return 1
    print(f"report_paths: {len(args.session)} tables, limited by {', '.join(seen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
