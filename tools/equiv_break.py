#!/usr/bin/env python3
"""Copy of a netlist with an inverter put before the data pin of the register behind an output port."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REGISTER_OUTPUTS = ("Q", "QN")


def instances(statements):
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "assign"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        yield index, match.group(1), match.group(2), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True, help="output port, reached from its register through buffers and inverters")
    parser.add_argument("--inverter", required=True, help="inverter cell with pins A and Y")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    body_start = text.index(");") + 2
    statements = text[body_start:].split(";")
    if not re.search(r"^\s*output\s+" + re.escape(args.port) + r"\s*;", text, re.M):
        sys.exit(f"ERROR {args.port} is not a one-bit output port of the netlist")
    if re.search(r"\bplanted_(data|inverter)\b", text):
        sys.exit("ERROR the netlist already holds planted_data or planted_inverter")

    # The register and the buffers and inverters between it and the port. Only these single-input
    # cells are passed, so that the port follows the register's data pin from one cycle to the next
    # whatever the state.
    drivers = {}
    for index, cell, name, pins in instances(statements):
        if set(pins) == {"A", "Y"}:
            drivers[pins["Y"]] = (index, cell, name, pins)
        elif "D" in pins:
            for output in REGISTER_OUTPUTS:
                if output in pins:
                    drivers[pins[output]] = (index, cell, name, pins)
    net = args.port
    path = []
    passed = set()
    while True:
        if net not in drivers:
            sys.exit(f"ERROR {net} on the way from {args.port} is driven by neither a register nor a buffer or inverter")
        index, cell, name, pins = drivers[net]
        if "D" in pins:
            break
        if name in passed:
            sys.exit(f"ERROR {args.port} is driven by a loop of buffers and inverters")
        passed.add(name)
        path.append(cell)
        net = pins["A"]

    # New net and inverter before the data pin, declared ahead of the register that reads them
    data_net = pins["D"]
    register, count = re.subn(r"\.D\s*\(\s*" + re.escape(data_net) + r"\s*\)", ".D(planted_data)", statements[index])
    if count != 1:
        sys.exit(f"ERROR found the data pin of {name} {count} times")
    statements[index] = (f"\n wire planted_data;\n {args.inverter} planted_inverter (.A({data_net}),\n"
                         f"    .Y(planted_data));{register}")

    with open(args.out, "w") as out:
        out.write(text[:body_start] + ";".join(statements))
    print(f"inverter {args.inverter} put before {name}/D (net {data_net}), the register behind {args.port} "
          f"through {len(path)} cells: {' '.join(path) or 'none'}")


if __name__ == "__main__":
    main()
