#!/usr/bin/env python3
"""Self-contained constraints of the routed block for one mode and corner."""

import argparse
import pathlib
import re
import sys

INCLUDE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
HELPER = "source /opt/signoff/sdc.tcl"
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\S+)\]$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-min|-max) (\S+) (.+)$")
CLOCK = re.compile(r"^create_clock .*-name (\S+)")
SETTING = re.compile(r"^set (\w+) (-?[0-9.]+)$")
MACHINE_PATH = re.compile(r"(^|[\s\[{\"])/(opt|work|var|tmp|home|usr|root|mnt)/")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def expand(path, arrivals, references, first=True, settings=None):
    """Lines of an SDC with its local includes inlined and every external delay made a number."""
    lines = []
    # numbers that a grade file sets (period and budgets)
    settings = {} if settings is None else settings
    source_lines = path.read_text().splitlines()

    # The first line describes the source file, so it is left out.
    first_number = 1
    if source_lines and source_lines[0].startswith("#"):
        source_lines = source_lines[1:]
        first_number = 2
    for number, line in enumerate(source_lines, first_number):
        where = f"{path.name}:{number}"
        stripped = line.strip()

        include = INCLUDE.match(stripped)
        if include:
            lines.extend(expand(path.parent / include.group(1), arrivals, references, first=False,
                                settings=settings))
            continue
        if stripped == HELPER:
            continue
        if stripped.startswith("source"):
            fail(f"{where}: cannot inline '{stripped}'")

        # A grade's number is written into the lines that read it.
        setting = SETTING.match(stripped)
        if setting:
            settings[setting.group(1)] = setting.group(2)
            continue
        for name, value in settings.items():
            line = re.sub(rf"\${name}\b", value, line)
        stripped = line.strip()

        reference = REFERENCE.match(stripped)
        if reference:
            variable, clock = reference.groups()
            if clock not in arrivals:
                fail(f"{where}: no measured arrival for clock {clock}")
            references[variable] = clock
            continue

        delay = DELAY.match(stripped)
        if delay:
            command, variable, side, value, targets = delay.groups()
            if variable not in references:
                fail(f"{where}: ${variable} is not a clock reference")
            clock = references[variable]
            try:
                budget = float(value)
            except ValueError:
                fail(f"{where}: delay '{value}' is not a number")
            # An input launches at the late arrival in setup and the early one in hold, and an
            # output captures at the early arrival in setup and the late one in hold.
            _, early, late = arrivals[clock]
            if command == "set_input_delay":
                total = budget + (early if side == "-min" else late)
            else:
                total = budget - (late if side == "-min" else early)
            lines.append(f"{command} -clock {clock} {side} {total:.1f} {targets}")
            continue
        if any(f"${variable}" in stripped for variable in references) or "mean_arrival" in stripped:
            fail(f"{where}: cannot make '{stripped}' a number")

        lines.append(line)
        clock = CLOCK.match(stripped)
        if clock:
            lines.append(f"set_propagated_clock [get_clocks {clock.group(1)}]")
    if first:
        lines = [line for index, line in enumerate(lines)
                 if line.strip() or (index and lines[index - 1].strip())]
        while lines and not lines[0].strip():
            lines.pop(0)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", required=True, help="the mode's SDC in constraints/")
    parser.add_argument("--arrival", required=True,
                        help="file of 'CLOCK MEAN EARLY LATE' lines: the mean arrival at the registers and the early "
                             "and late arrival at the register that the constraints refer to, in ps")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, help="hand-off SDC")
    parser.add_argument("--model-out", required=True, help="the same without port drivers, for the timing model")
    args = parser.parse_args()

    arrivals = {}
    for line in pathlib.Path(args.arrival).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            fail(f"{args.arrival}: cannot read '{line}'")
        arrivals[fields[0]] = tuple(float(value) for value in fields[1:])
    if not arrivals:
        fail(f"{args.arrival} holds no arrival")

    constraints = pathlib.Path(args.constraints)
    references = {}
    lines = expand(constraints, arrivals, references)
    if not references:
        fail(f"{constraints} refers no port budget to a clock arrival")
    for line in lines:
        if line.lstrip().startswith("source") or MACHINE_PATH.search(line):
            fail(f"the result still reads '{line}'")

    clocks = sorted(set(references.values()))
    if len(clocks) != 1:
        fail(f"the budgets refer to {len(clocks)} clocks, and this header names one")
    mean, early, late = arrivals[clocks[0]]
    header = [
        f"# Phuket-GWD constraints of the routed block, mode {args.mode}, corner {args.corner} (ps and fF)",
        f"# Generated by flow/handoff_sdc.py from {constraints.name} (make handoff).",
        f"# The port budgets count from the mean arrival of {clocks[0]} at the registers, {mean:.1f} ps on this",
        "# layout. As in the block's constraints, it is taken at a register near the mean, which the clock",
        f"# reaches between {early:.1f} and {late:.1f} ps: input delays add the late figure for setup and the early",
        "# one for hold, and output delays take off the early figure for setup and the late one for hold.",
        "# Output paths get no clock reconvergence credit against that register here, because the",
        "# neighbour's register shares no part of this block's clock tree.",
        "",
    ]
    pathlib.Path(args.out).write_text("\n".join(header + lines) + "\n")

    # The timing model must not count a port driver into its arcs.
    model = [line for line in lines if not line.startswith("set_driving_cell")]
    header[0] = header[0].replace("constraints of", "constraints for the timing model of")
    header[1] += " The ports have no driving cell."
    pathlib.Path(args.model_out).write_text("\n".join(header + model) + "\n")


if __name__ == "__main__":
    main()
