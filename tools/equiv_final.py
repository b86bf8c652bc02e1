#!/usr/bin/env python3
"""Netlist copy and eqcheck job for the routed netlist against the RTL."""

import argparse
import collections
import gzip
import re
import sys

import yaml

INSTANCE_EMPTY = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*\(\s*\)\s*;\s*$")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
FINDINGS_X = {"x", "undriven", "full_case", "parallel_case"}


def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = LIBERTY_CELL.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def remove_ports(text, ports):
    header_end = text.index(");") + 2
    header = text[:header_end]
    body = text[header_end:]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:-2].split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"ERROR port {port} is not in the module header")
    kept = [name for name in names if name not in ports]
    header = header[:opening + 1] + ",\n    ".join(kept) + ");"

    # The port becomes a plain wire, so its drivers stay and drive nothing.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", body)
        if count != 1:
            sys.exit(f"ERROR found {count} output declarations of {port}")
    return header + body


def prepare_netlist(args):
    with open(args.synth_job) as job_file:
        libraries = yaml.safe_load(job_file)["liberty_files"]
    known = liberty_cells(libraries)
    dropped = collections.Counter()
    lines = []
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE_EMPTY.match(line)
            if match and match.group(1) not in known:
                dropped[match.group(1)] += 1
                continue
            lines.append(line)
    text = remove_ports("".join(lines), args.remove_port)
    with open(args.out, "w") as out:
        out.write(text)
    for master, count in sorted(dropped.items()):
        print(f"dropped {count:7d} {master}")
    print(f"dropped {sum(dropped.values()):7d} cells without function, ports removed: {' '.join(args.remove_port)}")


def print_libraries(args):
    with open(args.synth_job) as job_file:
        libraries = yaml.safe_load(job_file)["liberty_files"]
    print(" ".join(f"--lib {library}" for library in libraries))


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    with open(args.synth_job) as job_file:
        synth_job = yaml.safe_load(job_file)

    # Where the reference holds x, the netlist may give any value there, as in the synthesis job.
    golden_x = "free"
    with open(args.findings) as findings:
        for line in findings:
            words = line.split()
            if words and words[0] in FINDINGS_X:
                golden_x = "dont_care"

    clocks = synth_job["clock"]
    if isinstance(clocks, str):
        clocks = [clocks]
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        f"  - {quoted_list([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted_list([args.netlist, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted_list(synth_job['liberty_files'])}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
        f"constants: {{{constants}}}",
    ]
    if args.hints:
        lines.append(f"hints: {quoted_list(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy of the netlist without cells of no function and the given ports")
    netlist.add_argument("netlist")
    netlist.add_argument("--synth-job", required=True, help="equivalence job of synthesis, for its libraries")
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--out", required=True)
    netlist.set_defaults(run=prepare_netlist)

    libraries = commands.add_parser("libraries", help="the libraries of the synthesis job as --lib options")
    libraries.add_argument("--synth-job", required=True)
    libraries.set_defaults(run=print_libraries)

    job = commands.add_parser("job", help="job file, with paths relative to the folder that eqcheck runs in")
    job.add_argument("--synth-job", required=True)
    job.add_argument("--findings", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--top", default="gwd")
    job.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, default=1800)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)
    job.add_argument("--out", required=True)
    job.set_defaults(run=write_job)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
