#!/usr/bin/env python3
"""Copy a gwd netlist with one scan chain broken, as the scan check's bad case."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    cells, loads, aliases = scan_chains.read_netlist(args.netlist)
    chains, errors, _ = scan_chains.trace(cells, loads, aliases)
    if errors:
        sys.exit(f"break_chain: the input netlist is already broken: {errors[0]}")
    order = chains[args.chain][0]
    if len(order) < 3:
        sys.exit(f"break_chain: chain {args.chain} is too short")

    # The flop in the middle takes its scan input from two flops back, so the
    # chain skips one flop and that flop's output reaches no scan input.
    position = len(order) // 2
    victim = order[position]
    new_net = cells[order[position - 2]][1]["QN"]

    text = pathlib.Path(args.netlist).read_text()
    declared = re.escape("\\" + victim + " ") if not re.fullmatch(r"\w+", victim) else r"\b" + re.escape(victim) + r"\b"
    match = re.search(r"^\s*\w+\s+" + declared + r"\s*\(", text, flags=re.M)
    if match is None:
        sys.exit(f"break_chain: instance {victim} not found")
    end = text.find(");", match.end())
    instance = text[match.start():end]
    escaped = new_net if re.fullmatch(r"[\w\[\]]+", new_net) else "\\" + new_net + " "
    changed, count = re.subn(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)", f".SI({escaped})", instance)
    if count != 1:
        sys.exit(f"break_chain: {victim} has {count} SI pins")
    pathlib.Path(args.out).write_text(text[:match.start()] + changed + text[end:])
    print(f"break_chain: chain {args.chain} flop {position} ({victim}) now shifts from {order[position - 2]}")


if __name__ == "__main__":
    main()
