#!/usr/bin/env python3
"""Copy of the frozen sources with a release's patches applied in order, and a design description that names the copy."""

import argparse
import json
import pathlib
import shutil
import subprocess

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--patch", required=True, action="append", help="a patch, applied in the order given")
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, help="a speed grade's clock period in ns, for the copy's description")
parser.add_argument("--sdc", nargs="+", help="the speed grade's constraints, one file per mode")
parser.add_argument("--flow-config", help="the speed grade's layout settings")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
for name in args.files:
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(name, target)
for patch in args.patch:
    subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                    str(pathlib.Path(patch).resolve())], check=True)

# Paths of the design description count from the project's root
design = json.loads((out / "design.json").read_text())
inside = lambda name: str(out / name) if (out / name).exists() else name
design["files"] = [inside(name) for name in design["files"]]
design["bench"]["files"] = [inside(name) for name in design["bench"]["files"]]
if args.period:
    for clock in design["clocks"]:
        clock["period_ns"] = clock["target_ns"] = args.period
if args.sdc:
    design["flow"]["sdc"] = args.sdc
if args.flow_config:
    design["flow"]["config"] = args.flow_config
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"rotate_source: {len(args.files)} files copied to {out}, {len(args.patch)} patches applied")
