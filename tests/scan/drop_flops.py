#!/usr/bin/env python3
"""Copy of a routed netlist without the named plain flops, which no scan chain passes, for the shift check."""

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--pattern", required=True, help="instance names to drop, * as wildcard")
parser.add_argument("--count", type=int, required=True, help="how many instances must match")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^ *(DFF\w+) +\\?(\S+) +\((.*?)\);\n", re.M | re.S)
dropped = []


def drop(match):
    if fnmatch.fnmatchcase(match.group(2), args.pattern):
        dropped.append(match.group(2))
        return ""
    return match.group(0)


text = instance.sub(drop, text)
if len(dropped) != args.count:
    sys.exit(f"ERROR {len(dropped)} flops match {args.pattern}, expected {args.count}")
open(args.out, "w").write(text)
print(f"dropped {len(dropped)} flops matching {args.pattern}")
