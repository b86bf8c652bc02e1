#!/usr/bin/env python3
"""Copy of a netlist with one XOR2 gate turned into an XNOR2, for the failing equivalence case."""

import argparse
import re
import sys

XOR_INSTANCE = re.compile(r"^(\s*)XOR2(x[0-9]+_ASAP7_75t_[A-Z]+)(\s+)(\S+)(\s*\()")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--instance", help="instance to change; the first XOR2 of the netlist by default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = None
    with open(args.netlist) as netlist, open(args.out, "w") as out:
        for line in netlist:
            match = XOR_INSTANCE.match(line)
            if match and changed is None and args.instance in (None, match.group(4)):
                line = XOR_INSTANCE.sub(r"\1XNOR2\2\3\4\5", line, count=1)
                changed = match.group(4)
            out.write(line)
    if changed is None:
        sys.exit("ERROR no XOR2 instance to change")
    print(f"changed {changed} from XOR2 to XNOR2")


if __name__ == "__main__":
    main()
