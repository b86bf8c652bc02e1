#!/usr/bin/env python3
"""Bus plan table of a routed layout, from the sessions of flow/report_buses.tcl."""

import argparse
import csv
import re
import sys
from collections import defaultdict

RUN_LIMIT_UM = 60.0
SLACK_LIMIT_PS = 10.0
LAYER_SHARE = 0.25
UPPER_LAYERS = ("M4", "M5", "M6", "M7", "M8", "M9")
CLUSTER_GAP_UM = 40.0


class ReportError(Exception):
    pass


def read_buses(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        raise ReportError(f"{path}: no bus")
    buses = []
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(key) in (None, "") for key in ("bus", "hop", "from", "to", "layers", "run")):
            raise ReportError(f"{path}: line {number} is incomplete")
        try:
            run = float(row["run"])
        except ValueError:
            raise ReportError(f"{path}: line {number} has run {row['run']!r}") from None
        layers = [] if row["layers"] == "-" else row["layers"].split()
        buses.append({"bus": row["bus"], "hop": row["hop"], "layers": layers, "run": run})
    return buses


def read_session(path, check):
    """Rows of one session, keyed by (bus, hop)."""
    hops = defaultdict(lambda: {"path": None, "arcs": [], "nets": {}, "cells": []})
    count = 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise ReportError(f"{path}:{number}: text after the end line")
            kind = fields[0]
            try:
                if kind == "end":
                    if int(fields[1]) != count:
                        raise ReportError(f"{path}: end line counts {fields[1]} rows, the file has {count}")
                    ended = True
                    continue
                count += 1
                key = (fields[1], fields[2])
                if kind == "path":
                    if fields[3] != check or len(fields) != 8:
                        raise ValueError
                    hops[key]["path"] = {"slack": float(fields[4]), "start": fields[5], "end": fields[6],
                                         "endpoints": int(fields[7])}
                elif kind == "arc":
                    if len(fields) != 7:
                        raise ValueError
                    hops[key]["arcs"].append({"net": fields[3], "driver": fields[4], "load": fields[5],
                                              "run": float(fields[6])})
                elif kind == "net":
                    lengths = {}
                    for item in fields[4:]:
                        layer, length = item.split("=")
                        lengths[layer] = float(length)
                    hops[key]["nets"][fields[3]] = lengths
                elif kind == "cell":
                    if len(fields) != 8:
                        raise ValueError
                    hops[key]["cells"].append({"role": fields[3], "name": fields[4], "master": fields[5],
                                               "x": float(fields[6]), "y": float(fields[7])})
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: cannot read {line.strip()!r}") from None
    if not ended:
        raise ReportError(f"{path}: no end line, the session did not finish")
    return hops


def group_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def clusters(values):
    values = sorted(values)
    groups = [[values[0]]]
    for value in values[1:]:
        if value - groups[-1][-1] > CLUSTER_GAP_UM:
            groups.append([value])
        else:
            groups[-1].append(value)
    return groups


def place_text(cells):
    """Bounding boxes of a register group, one per cluster along x."""
    parts = []
    for xs in clusters([cell["x"] for cell in cells]):
        members = [cell for cell in cells if xs[0] <= cell["x"] <= xs[-1]]
        ys = [cell["y"] for cell in members]
        parts.append(f"x {xs[0]:.0f}-{xs[-1]:.0f}, y {min(ys):.0f}-{max(ys):.0f}")
    return "; ".join(parts)


def stations_text(cells):
    ends = [cell for cell in cells if cell["role"] == "end"]
    if not ends:
        return "pins"
    groups = defaultdict(list)
    for cell in ends:
        groups[group_name(cell["name"])].append(cell)
    ranked = sorted(groups.items(), key=lambda item: -len(item[1]))
    lines = [f"``{name}`` ({len(members)}): {place_text(members)}" for name, members in ranked[:2]]
    if len(ranked) > 2:
        more = len(ranked) - 2
        lines.append(f"and {more} more {'group' if more == 1 else 'groups'}")
    return lines


def layer_totals(nets):
    totals = defaultdict(float)
    for lengths in nets.values():
        for layer, length in lengths.items():
            totals[layer] += length
    return totals


def layers_text(totals):
    total = sum(totals.values())
    if total <= 0:
        return "no routed wire"
    shares = sorted(totals.items(), key=lambda item: -item[1])
    named = [f"{layer} {100 * length / total:.0f}%" for layer, length in shares if length / total >= 0.1]
    return f"{', '.join(named)} of {total / 1000:.2f} mm"


def analyse(plan, setup, hold):
    bus, hop = plan["bus"], plan["hop"]
    key = (bus, hop)
    if key not in setup or setup[key]["path"] is None:
        raise ReportError(f"no setup result for {bus}, {hop}")
    if key not in hold or hold[key]["path"] is None:
        raise ReportError(f"no hold result for {bus}, {hop}")
    found = setup[key]
    if not found["arcs"] or not found["nets"]:
        raise ReportError(f"no wire of {bus}, {hop} in the setup session")
    missing = {arc["net"] for arc in found["arcs"]} - set(found["nets"])
    if missing:
        raise ReportError(f"{bus}, {hop}: no layer lengths for net {sorted(missing)[0]}")
    longest = max(found["arcs"], key=lambda arc: arc["run"])
    limit = max(RUN_LIMIT_UM, plan["run"])
    long_runs = [arc for arc in found["arcs"] if arc["run"] > limit]
    totals = layer_totals(found["nets"])
    total = sum(totals.values())
    other_layers = [layer for layer in UPPER_LAYERS
                    if plan["layers"] and layer not in plan["layers"] and total > 0
                    and totals.get(layer, 0.0) / total > LAYER_SHARE]
    repeaters = {cell["name"] for cell in found["cells"] if cell["role"] == "repeater"}
    setup_slack = found["path"]["slack"]
    hold_slack = hold[key]["path"]["slack"]
    misses = []
    if long_runs:
        runs = "run" if len(long_runs) == 1 else "runs"
        misses.append(f"{len(long_runs)} unrepeated {runs} over {limit:.0f} um, the longest {longest['run']:.1f} um "
                      f"(``{longest['driver']}`` to ``{longest['load']}``)")
    if other_layers:
        misses.append("unplanned " + " and ".join(f"{layer} ({100 * totals[layer] / total:.0f}%)"
                                                  for layer in other_layers))
    if setup_slack < SLACK_LIMIT_PS:
        misses.append(f"setup slack {setup_slack:.1f} ps (``{found['path']['start']}`` to "
                      f"``{found['path']['end']}``)")
    if hold_slack < SLACK_LIMIT_PS:
        misses.append(f"hold slack {hold_slack:.1f} ps (``{hold[key]['path']['start']}`` to "
                      f"``{hold[key]['path']['end']}``)")
    return {
        "bus": bus,
        "hop": hop,
        "bits": found["path"]["endpoints"],
        "stations": stations_text(found["cells"]),
        "layers": layers_text(totals),
        "plan_layers": " ".join(plan["layers"]) or "none named",
        "run": f"{longest['run']:.1f} um",
        "plan_run": f"{plan['run']:.0f} um",
        "repeaters": len(repeaters),
        "setup": f"{setup_slack:.1f}",
        "hold": f"{hold_slack:.1f}",
        "misses": misses,
    }


def cell_lines(value):
    return value if isinstance(value, list) else [str(value)]


def write_table(rows, out, layout, commit, corners):
    columns = [("bus", 12), ("hop", 14), ("ends", 5), ("stations (end of hop)", 25), ("layers", 15),
               ("run", 8), ("rep.", 5), ("setup (ps)", 7), ("hold (ps)", 7)]
    lines = [
        f".. Generated by flow/report_buses.py from {layout} at commit {commit}; do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: " + " ".join(str(width) for _, width in columns),
        "",
    ]
    for index, (name, _) in enumerate(columns):
        lines.append(("   * - " if index == 0 else "     - ") + name)
    previous = None
    for row in rows:
        values = [
            row["bus"] if row["bus"] != previous else "",
            row["hop"],
            row["bits"],
            row["stations"],
            [row["layers"], f"(plan {row['plan_layers']})"],
            [row["run"], f"(plan {row['plan_run']})"],
            row["repeaters"],
            row["setup"],
            row["hold"],
        ]
        previous = row["bus"]
        for index, value in enumerate(values):
            text = cell_lines(value)
            lead = "   * - " if index == 0 else "     - "
            if index == 0 and text == [""]:
                lines.append("   * -")
                continue
            if len(text) > 1:
                lines.append(lead + "| " + text[0])
                lines.extend("       | " + line for line in text[1:])
            else:
                lines.append(lead + text[0])
    lines.append("")
    lines.append(f"Setup is at {corners[0]} and hold at {corners[1]}, both in mode func with extracted "
                 "parasitics. The run is the longest distance between a driver pin and a load pin on one "
                 "net of the hop's paths, so it is never longer than the routed wire between them.")
    missed = [row for row in rows if row["misses"]]
    lines.append("")
    if missed:
        lines.append(f"Against the plan (runs over {RUN_LIMIT_UM:.0f} um, or over the plan's run where that is "
                     f"longer, layers that the plan does not name with over {100 * LAYER_SHARE:.0f}% of the "
                     f"wire on M4 and above, slack under {SLACK_LIMIT_PS:.0f} ps):")
        lines.append("")
        for row in missed:
            lines.append(f"* {row['bus']}, {row['hop']}: {'; '.join(row['misses'])}.")
    else:
        lines.append("Every hop keeps to the plan.")
    lines.append("")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--buses", required=True, help="bus table (flow/buses.tsv)")
    parser.add_argument("--setup", required=True, help="setup session results")
    parser.add_argument("--hold", required=True, help="hold session results")
    parser.add_argument("--layout", required=True, help="layout named in the header")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--corners", nargs=2, default=("SS", "FF"), metavar=("SETUP", "HOLD"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if not args.commit.strip():
            raise ReportError("no commit given")
        plans = read_buses(args.buses)
        setup = read_session(args.setup, "setup")
        hold = read_session(args.hold, "hold")
        rows = [analyse(plan, setup, hold) for plan in plans]
        unknown = (set(setup) | set(hold)) - {(plan["bus"], plan["hop"]) for plan in plans}
        if unknown:
            raise ReportError(f"results for a hop that the bus table lacks: {sorted(unknown)[0]}")
        write_table(rows, args.out, args.layout, args.commit, args.corners)
    except (OSError, ReportError) as error:
        print(f"report_buses: {error}", file=sys.stderr)
        return 1
    for row in rows:
        state = "; ".join(row["misses"]) if row["misses"] else "as planned"
        print(f"{row['bus']} / {row['hop']}: run {row['run']}, setup {row['setup']} ps, hold {row['hold']} ps, {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
