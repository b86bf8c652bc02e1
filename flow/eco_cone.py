#!/usr/bin/env python3
"""Functional ECO plan: the fan-in cones of changed registers, copied from a new netlist into a routed one."""

import argparse
import collections
import fnmatch
import gzip
import hashlib
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:;=#]")
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# Blocks of 512 patterns. In every other block each bus of inputs or registers draws a weight: a bit is one with
# probability one half, one in 8 or 32 (and of 3 or 5 draws), or seven in 8 or 31 in 32 (or of 3 or 5 draws), so
# that carries and rare states get their turn.
WEIGHTS = [("and", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5)]
DRIVE = re.compile(r"x[0-9p]+_ASAP7_75t_(L|R|SL)$")


def read_lef(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"block": False, "pins": {}, "clocks": set()})
            elif cell is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                cell["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
                cell["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                cell["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") == "CLOCK":
                cell["clocks"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif cell is not None and words[1] in cells and cells[words[1]] is cell:
                    cell = None
    return cells


class Netlist:
    """One flat module: instances with a net on each pin bit, ports, and the drivers and loads of each net."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs, self.outputs = {}, {}
        self.ranges = {}
        alias = {}
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expression():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += expression()
                    if take() == "}":
                        return bits
            if "'" in token:
                width, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = token.lstrip("\\")
            if tokens[position] == "[":
                take()
                high = int(take())
                if take() == ":":
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                return [f"{name}[{high}]"]
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = take()
            if token == "module":
                while take() != ";":
                    pass
            elif token == "endmodule":
                break
            elif token in ("input", "output", "inout", "wire"):
                span = None
                names = []
                while (word := take()) != ";":
                    if word == "[":
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        span = (high, low)
                    elif word != ",":
                        names.append(word.lstrip("\\"))
                for name in names:
                    if span:
                        self.ranges[name] = span
                    if token in ("input", "output"):
                        bits = [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)] if span else [name]
                        for bit in bits:
                            (self.inputs if token == "input" else self.outputs)[bit] = bit
            elif token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                for a, b in zip(left, right):
                    alias[a] = b
            else:
                cell, name = token, take().lstrip("\\")
                if cell not in cells:
                    raise SystemExit(f"eco_cone: {path}: cell {cell} of {name} is in no LEF")
                pins = {}
                take()
                while (word := take()) != ")":
                    if word == ",":
                        continue
                    pin = take()
                    take()
                    if tokens[position] == ")":
                        take()
                        continue
                    bits = expression()
                    take()
                    if len(bits) == 1:
                        pins[pin if pin in cells[cell]["pins"] else f"{pin}[0]"] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                take()
                self.instances[name] = (cell, pins)

        # An assigned output is the net that drives it
        for port in list(self.outputs):
            net = port
            while net in alias:
                net = alias[net]
            self.outputs[port] = net

        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if cells[cell]["pins"].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in self.outputs.items():
            self.loads[net].append(("", port))
        self.port_of = {net: port for port, net in self.inputs.items()}

    def is_state(self, name):
        cell = self.instances[name][0]
        return bool(STATE_CELL.match(cell)) or self.cells[cell]["block"]

    def is_clock_pin(self, name, pin):
        cell = self.cells[self.instances[name][0]]
        return pin in cell["clocks"] or pin in ("CLK", "clk")

    def inputs_of(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.cells[cell]["pins"].get(pin) != "OUTPUT"}

    def roots(self):
        """{(state element, pin): net} for the data inputs of registers, clock gates and macros, and the outputs."""
        found = {}
        for name in self.instances:
            if self.is_state(name):
                for pin, net in self.inputs_of(name).items():
                    if not self.is_clock_pin(name, pin):
                        found[(base(name), pin)] = net
        for port, net in self.outputs.items():
            found[("", port)] = net
        return found


def base(name):
    return REGISTER_SUFFIX.sub("", name)


def read_functions(paths):
    """{cell: {output pin: Python expression}} from Liberty."""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for part in re.split(r"\bcell\s*\(", text)[1:]:
            cell = re.match(r'\s*"?([\w]+)"?\s*\)', part).group(1)
            pins = functions.setdefault(cell, {})
            for pin, body in re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)(.*?)(?=\bpin\s*\(|$)', part, flags=re.S):
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if found:
                    pins[pin] = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    return functions


def simulate(netlist, nets, functions, salt, width):
    """Values of the nets under random patterns. Every state element output and input port takes a pattern
    drawn from its name alone, so two netlists with the same register names see the same patterns."""
    mask = (1 << width) - 1

    def pattern(*key):
        seed = "/".join((salt,) + key).encode()
        value = 0
        for block in range(width // 512):
            tag = seed + block.to_bytes(2, "big")
            group = re.sub(r"\[\d+\]", "", "/".join((salt,) + key)).encode() + block.to_bytes(2, "big")
            joined, draws = WEIGHTS[hashlib.sha256(group).digest()[0] % len(WEIGHTS) if block % 2 else 0]
            word = int.from_bytes(hashlib.sha512(tag + b"0").digest(), "big")
            for draw in range(1, draws):
                other = int.from_bytes(hashlib.sha512(tag + bytes([draw])).digest(), "big")
                word = word & other if joined == "and" else word | other
            value = value << 512 | word
        return value

    known = {}
    compiled = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in known:
                stack.pop()
                continue
            if net.startswith("1'b"):
                known[net] = mask if net.endswith("1") else 0
            elif net not in netlist.drivers:
                known[net] = pattern("port", netlist.port_of.get(net, "undriven " + net))
            else:
                name, pin = netlist.drivers[net]
                cell = netlist.instances[name][0]
                if netlist.is_state(name):
                    known[net] = pattern("state", base(name), pin)
                else:
                    inputs = netlist.inputs_of(name)
                    missing = [other for other in inputs.values() if other not in known]
                    if missing:
                        stack += missing
                        continue
                    key = (cell, pin)
                    if key not in compiled:
                        text = functions.get(re.sub(r"_(L|SL)$", "_R", cell), {}).get(pin)
                        if text is None:
                            raise SystemExit(f"eco_cone: no function for {cell}/{pin}")
                        compiled[key] = compile(text, cell, "eval")
                    values = {p: known[other] for p, other in inputs.items()}
                    known[net] = eval(compiled[key], {"__builtins__": {}}, values) & mask
            stack.pop()
    return known


def cone(netlist, nets):
    """Gates behind the nets, down to state elements, ports and constants."""
    gates, leaves, seen = set(), set(), set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or netlist.is_state(driver[0]):
            leaves.add(net)
            continue
        gates.add(driver[0])
        stack += netlist.inputs_of(driver[0]).values()
    return gates, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, one threshold")
    parser.add_argument("--patterns", type=int, default=32768, help="random patterns, a multiple of 512")
    parser.add_argument("--prefix", default="eco_", help="prefix of the names of copied gates and nets")
    parser.add_argument("--tcl", required=True, help="edit plan for the layout tool")
    parser.add_argument("--report", required=True, help="summary in JSON")
    parser.add_argument("--toml", help="frozen exceptions for sign-off")
    parser.add_argument("--scan-flops", help="released registers, as a glob, that the ECO swaps for scan flops")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    old, new, layout = (Netlist(path, cells) for path in (args.old, args.new, args.layout))

    # Changed roots: a data input whose value differs between the two syntheses under random patterns. A change
    # that the patterns miss would leave the layout unequal to the new RTL, which the equivalence proof finds.
    functions = read_functions(args.liberty)
    old_roots, new_roots = old.roots(), new.roots()
    old_numbers = simulate(old, old_roots.values(), functions, "eco", args.patterns)
    new_numbers = simulate(new, new_roots.values(), functions, "eco", args.patterns)
    changed = {key for key, net in new_roots.items() if key not in old_roots or old_numbers[old_roots[key]] != new_numbers[net]}

    # A register bus changes as a whole: a counter's top bits differ under few patterns.
    buses = {re.sub(r"\[\d+\]$", "", owner) for owner, _ in changed if owner}
    changed |= {(owner, pin) for (owner, pin) in new_roots
                if owner and re.sub(r"\[\d+\]$", "", owner) in buses and old_numbers.get(old_roots.get((owner, pin))) is not None}
    changed = sorted(changed)
    dropped = sorted(key for key in old_roots if key not in new_roots)
    if dropped:
        raise SystemExit(f"eco_cone: inputs of the released netlist are gone: {dropped[:5]}")
    if any(owner == "" for owner, _ in changed):
        raise SystemExit(f"eco_cone: outputs changed, which this ECO does not rewire: {[p for o, p in changed if o == ''][:5]}")

    # State elements of both sides by their register names
    placed = {}
    for name in layout.instances:
        if layout.is_state(name):
            placed.setdefault(base(name), name)
    added_state = sorted(name for name in new.instances if new.is_state(name) and base(name) not in placed)
    missing = sorted(base(name) for name in old.instances if old.is_state(name) and base(name) not in placed)
    if missing:
        raise SystemExit(f"eco_cone: registers of the released netlist are not in the layout: {missing[:5]}")

    scan_flops = []
    if args.scan_flops:
        scan_flops = sorted(name for name in layout.instances if layout.is_state(name)
                            and fnmatch.fnmatchcase(name, args.scan_flops) and not layout.instances[name][0].startswith("SDF"))
        if not scan_flops:
            raise SystemExit(f"eco_cone: no plain register of the layout matches {args.scan_flops}")

    gates, leaves = cone(new, [new_roots[key] for key in changed])
    for name in added_state:
        for pin, net in new.inputs_of(name).items():
            if not new.is_clock_pin(name, pin) and (base(name), pin) not in changed:
                raise SystemExit(f"eco_cone: input {pin} of the added {name} is not in the plan")

    # Nets of the layout for the leaves of the copied cone
    nets = {}
    for net in sorted(leaves):
        driver = new.drivers.get(net)
        if net.startswith("1'b"):
            raise SystemExit(f"eco_cone: a constant {net} feeds the cone; tie cells are not handled")
        if driver is None:
            port = new.port_of.get(net)
            if port is None or port not in layout.inputs:
                raise SystemExit(f"eco_cone: leaf {net} is no input port of the layout")
            nets[net] = layout.inputs[port]
        elif driver[0] in added_state:
            continue
        else:
            owner = placed.get(base(driver[0])) if new.is_state(driver[0]) else None
            if owner is None or driver[1] not in layout.instances[owner][1]:
                raise SystemExit(f"eco_cone: leaf {net} ({driver[0]}/{driver[1]}) has no counterpart in the layout")
            nets[net] = layout.instances[owner][1][driver[1]]
    copied = {}
    for index, name in enumerate(sorted(gates)):
        copied[name] = f"{args.prefix}{index}"
    for name in sorted(gates) + added_state:
        for pin, net in new.instances[name][1].items():
            if net not in nets and cells[new.instances[name][0]]["pins"].get(pin) == "OUTPUT":
                nets[net] = f"{args.prefix}net_{len(nets)}"

    # Gates of the layout that only the old data inputs read
    rewired = {}
    for owner, pin in changed:
        name = placed.get(owner)
        if name is not None:
            rewired[(name, pin)] = layout.instances[name][1].get(pin)
    loads = {net: set(layout.loads.get(net, [])) for net in set(rewired.values()) if net}
    for (name, pin), net in rewired.items():
        if net:
            loads[net].discard((name, pin))
    removed, stack = set(), [net for net in loads]
    while stack:
        net = stack.pop()
        if net not in loads:
            loads[net] = set(layout.loads.get(net, []))
        if loads[net] or net in layout.port_of or net not in layout.drivers:
            continue
        name, _ = layout.drivers[net]
        if layout.is_state(name) or name in removed:
            continue
        outputs = [other for pin, other in layout.instances[name][1].items()
                   if cells[layout.instances[name][0]]["pins"].get(pin) == "OUTPUT"]
        if any(loads.get(other, set(layout.loads.get(other, []))) for other in outputs):
            continue
        removed.add(name)
        for pin, other in layout.inputs_of(name).items():
            if other not in loads:
                loads[other] = set(layout.loads.get(other, []))
            loads[other].discard((name, pin))
            stack.append(other)

    # Clock of each added register: any layout register that shares its clock net in the new netlist
    clock_peers = {}
    for name in added_state:
        clock = [net for pin, net in new.instances[name][1].items() if new.is_clock_pin(name, pin)]
        peers = sorted(placed[base(load)] for load, pin in new.loads.get(clock[0], [])
                       if new.is_state(load) and base(load) in placed and new.is_clock_pin(load, pin))
        if not peers:
            raise SystemExit(f"eco_cone: no register of the layout shares the clock of {name}")
        clock_peers[name] = peers

    def tcl(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco_cone.py; do not edit.\n")
        out.write(f"set eco_nets {{{' '.join(tcl(nets[net]) for net in sorted(nets) if nets[net].startswith(args.prefix))}}}\n")
        out.write("set eco_cells {\n")
        for name in sorted(gates):
            cell, pins = new.instances[name]
            out.write(f"  {{{tcl(copied[name])} {cell} {{{' '.join(tcl(p) + ' ' + tcl(nets[n]) for p, n in sorted(pins.items()))}}}}}\n")
        out.write("}\nset eco_registers {\n")
        for name in added_state:
            cell, pins = new.instances[name]
            data = {p: nets[n] for p, n in pins.items() if not new.is_clock_pin(name, p)}
            clock = [p for p in pins if new.is_clock_pin(name, p)][0]
            # The database keeps the brackets of a register's name escaped, as its Verilog reader does
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            out.write(f"  {{{tcl(escaped)} {cell} {clock} {{{' '.join(tcl(p) + ' ' + tcl(n) for p, n in sorted(data.items()))}}}"
                      f" {{{' '.join(tcl(peer) for peer in clock_peers[name])}}}}}\n")
        out.write("}\nset eco_rewired {\n")
        for owner, pin in changed:
            if owner in placed:
                out.write(f"  {{{tcl(placed[owner])} {pin} {tcl(nets[new_roots[(owner, pin)]])}}}\n")
        out.write("}\nset eco_removed {\n")
        for name in sorted(removed):
            out.write(f"  {tcl(name)}\n")
        out.write("}\n")

    kinds = collections.Counter(DRIVE.sub("", new.instances[name][0]) for name in gates)
    summary = {
        "changed_inputs": len(changed),
        "changed_registers": sorted({owner for owner, _ in changed}),
        "added_registers": added_state,
        "cone_gates": len(gates),
        "cone_leaves": len(leaves),
        "cone_kinds": dict(kinds.most_common()),
        "removed_gates": len(removed),
        "rewired_pins": len([1 for owner, _ in changed if owner in placed]),
        "scan_flops": len(scan_flops),
    }
    json.dump(summary, open(args.report, "w"), indent=1)
    if args.toml:
        with open(args.toml, "w") as out:
            out.write("# Generated by flow/eco_cone.py from the two syntheses and the released layout; do not edit.\n")
            out.write("# The registers that the change adds, and the gates of the released layout that only the replaced\n")
            out.write("# cones read, which the ECO removes.\n[frozen]\nexcept = [\n")
            for name in added_state + sorted(removed):
                out.write(f"  {json.dumps(name)},\n")
            if scan_flops:
                out.write("  # Released registers that become scan flops: a larger cell, legalised in place, on a scan\n")
                out.write("  # hop and a clock leaf of their own\n")
                for name in scan_flops:
                    out.write(f"  {json.dumps(name)},\n")
            out.write("]\n")
    print(f"eco_cone: {len(changed)} inputs of {len({o for o, _ in changed})} registers changed, "
          f"{len(added_state)} registers added, {len(gates)} gates copied, {len(removed)} gates removed")


if __name__ == "__main__":
    main()
