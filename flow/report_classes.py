#!/usr/bin/env python3
"""Table of the setup endpoints under a slack bound by class, from report_classes.tcl's results."""

import argparse
import collections
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--results", required=True)
parser.add_argument("--stage", required=True, help="the layout stage that was timed, for the title")
parser.add_argument("--slack-max", type=float, default=0.0, help="the slack bound of the listed endpoints, ps")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = pathlib.Path(args.results).read_text().splitlines()
if not lines or lines[0].split("\t")[0] != "slack" or not lines[-1].startswith("end\t"):
    sys.exit(f"report_classes: {args.results} is cut off or not a results file")
rows = [line.split("\t") for line in lines[1:-1]]
if int(lines[-1].split("\t")[1]) != len(rows):
    sys.exit(f"report_classes: {args.results} holds {len(rows)} rows, its last line says otherwise")

classes = collections.defaultdict(list)
for slack, name, start, end, cells in rows:
    classes[name].append((float(slack), start, end, int(cells)))

table = [
    f"Setup endpoints of mode func at SS under {args.slack_max:g} ps of slack, {args.stage} ({len(rows)} endpoints)",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - class",
    "     - endpoints",
    "     - worst slack (ps)",
    "     - total (ps)",
    "     - worst path",
]
for name, paths in sorted(classes.items(), key=lambda item: min(p[0] for p in item[1])):
    worst = min(paths)
    table += [
        f"   * - {name}",
        f"     - {len(paths)}",
        f"     - {worst[0]:.1f}",
        f"     - {sum(p[0] for p in paths):.0f}",
        f"     - ``{worst[1]}`` to ``{worst[2]}``, {worst[3]} cells",
    ]
pathlib.Path(args.out).write_text("\n".join(table) + "\n")
print("\n".join(f"{name}: {len(paths)} endpoints, worst {min(paths)[0]:.1f} ps"
                for name, paths in sorted(classes.items(), key=lambda item: min(p[0] for p in item[1]))))
