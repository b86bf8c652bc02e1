#!/usr/bin/env python3
"""Trace the scan chains of a flat gwd netlist from scan_in[k] to scan_out[k]."""
import argparse
import pathlib
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    start = text.find("module gwd")
    if start < 0:
        sys.exit(f"scan_chains: no module gwd in {path}")
    end = text.find("endmodule", start)
    body = text[start:end]

    cells = {}
    loads = {}
    for match in INSTANCE.finditer(body):
        master, name, pins_text = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins_text)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # assign port = net, or net = net, acts as a wire
    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases.setdefault(net_name(source), []).append(net_name(target))
    return cells, loads, aliases


def successors(net, cells, loads, aliases):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            found.append(("port", int(match.group(1)), inverted))
        for target in aliases.get(current, []):
            stack.append((target, inverted))
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif PASS_CELL.match(master) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inverted))
            elif INVERT_CELL.match(master) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inverted ^ 1))
    return found


def trace(cells, loads, aliases):
    chains = []
    errors = []
    visited = {}
    for k in range(CHAINS):
        order = []
        inverted = 0
        net = f"scan_in[{k}]"
        while True:
            targets = successors(net, cells, loads, aliases)
            if len(targets) != 1:
                where = order[-1] if order else f"scan_in[{k}]"
                names = ", ".join(str(target[1]) for target in targets) or "nothing"
                errors.append(f"chain {k}: {where} reaches {len(targets)} scan inputs or outputs ({names})")
                break
            kind, target, flip = targets[0]
            inverted ^= flip
            if kind == "port":
                if target != k:
                    errors.append(f"chain {k}: ends at scan_out[{target}]")
                break
            if target in visited:
                errors.append(f"chain {k}: {target} is already on chain {visited[target]}")
                break
            visited[target] = k
            order.append(target)
            inverted ^= 1
            net = cells[target][1].get("QN")
            if net is None:
                errors.append(f"chain {k}: {target} has no QN net")
                break
        chains.append((order, inverted))
    return chains, errors, visited


def balance_error(lengths):
    """The floorplan check's balance bound, which an ECO's added flops may use up: the longest and
    the shortest chain differ by at most 1 % of the longest, and never less than 2 flops."""
    if max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
        return f"chains are not balanced: lengths {min(lengths)} to {max(lengths)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="chain table")
    parser.add_argument("--plusargs", required=True, help="lengths and polarities for the bench")
    args = parser.parse_args()

    cells, loads, aliases = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"scan_chains: no cells read from {args.netlist}")
    chains, errors, visited = trace(cells, loads, aliases)

    # every register must be a scan flop on a chain
    flops = [name for name, (master, _) in cells.items() if FLOP.match(master)]
    for name in flops:
        if name not in visited:
            errors.append(f"{name} ({cells[name][0]}) is on no chain")
    error = balance_error([len(order) for order, _ in chains])
    if error:
        errors.append(error)
    for k, (order, _) in enumerate(chains):
        if order and re.search(r"u_sync[./]stage1", order[-1]):
            errors.append(f"chain {k}: ends on the synchronizer's first stage {order[-1]}")

    lines = [f"netlist {args.netlist}", f"registers {len(flops)}, on chains {len(visited)}",
             "chain  length  inverted  first flop / last flop"]
    for k, (order, inverted) in enumerate(chains):
        ends = f"{order[0]} / {order[-1]}" if order else "-"
        lines.append(f"{k:5d}  {len(order):6d}  {inverted:8d}  {ends}")
    lines += [f"ERROR {error}" for error in errors]
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3 + CHAINS]))

    plusargs = [f"+chain{k}_length={len(order)}" for k, (order, _) in enumerate(chains)]
    plusargs += [f"+chain{k}_inverted={inverted}" for k, (_, inverted) in enumerate(chains)]
    pathlib.Path(args.plusargs).write_text("\n".join(plusargs) + "\n")

    if errors:
        for error in errors[:20]:
            print(f"ERROR {error}")
        print(f"SCAN TRACE FAIL ({len(errors)} errors)")
        sys.exit(1)
    print(f"SCAN TRACE PASS {CHAINS} chains, {len(visited)} flops")


if __name__ == "__main__":
    main()
