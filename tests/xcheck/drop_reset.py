#!/usr/bin/env python3
"""Copy the RTL with the reset of one register removed, as the reset check's bad case."""
import argparse
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", default="gwd_dispatch.sv")
    parser.add_argument("--register", default="link_up")
    args = parser.parse_args()

    source = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    path = out / args.file
    lines = path.read_text().splitlines(keepends=True)
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
    removed = []
    in_reset = False
    for number, line in enumerate(lines):
        if re.match(r"^\s*if \(rst\w*\) begin", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            removed.append(number)
    if len(removed) != 1:
        sys.exit(f"drop_reset: {len(removed)} reset assignments of {args.register} in {args.file}, expected 1")
    print(f"drop_reset: {args.file} line {removed[0] + 1} removed: {lines[removed[0]].strip()}")
    del lines[removed[0]]
    path.write_text("".join(lines))


if __name__ == "__main__":
    main()
