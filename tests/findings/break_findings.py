#!/usr/bin/env python3
"""Run the findings test of the top bench on the RTL and on copies with a finding's fix undone or a mutant planted."""
import argparse
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

PASS_LINE = re.compile(r"^BENCH PASS$", re.MULTILINE)
ERROR_LINE = re.compile(r"^BENCH FAIL run .* cycle \d+: .*$", re.MULTILINE)
EXPECTED_LINE = re.compile(r"^Bench error: (.*)$")
MACRO_LINE = re.compile(r"^macro checks: [1-9]\d* bank accesses and [1-9]\d* primitive-queue accesses$", re.MULTILINE)
PLACEHOLDERS = ("{files}", "{top}", "{plusargs}")
HERE = pathlib.Path(__file__).resolve().parent


def source_path(source, root, copy):
    path = pathlib.Path(source)
    if copy is not None and not path.is_absolute() and path.parts[0] in ("rtl", "tb"):
        return (copy / path).resolve()
    return (root / path).resolve()


def run_bench(args, root, folder, copy):
    folder.mkdir(parents=True, exist_ok=True)
    files = folder / "files.f"
    sources = args.sources + args.watchers
    files.write_text("".join(f"{source_path(s, root, copy)}\n" for s in sources))
    command = args.sim
    command = command.replace("{files}", str(files))
    command = command.replace("{top}", args.top)
    command = command.replace("{plusargs}", args.plusargs)
    log = folder / "sim.log"

    # The simulator gets a session of its own, so that a time-out ends its build processes too.
    began = time.monotonic()
    with log.open("w") as out:
        try:
            process = subprocess.Popen(shlex.split(command), cwd=folder, stdout=out,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            out.write(f"{error}\n")
            process = None
            status = "not started"
        if process is not None:
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = "timeout"
    seconds = time.monotonic() - began

    text = log.read_text(errors="replace")
    errors = ERROR_LINE.findall(text)
    return status, bool(PASS_LINE.search(text)), errors, seconds, log


# The header of a patch, above its first file, holds its summary line and one "Bench error:"
# line for each failure that the bench must report, as a regular expression.
def patch_header(patch):
    lines = []
    for line in patch.read_text().splitlines():
        if line.startswith("--- "):
            break
        lines.append(line)
    expected = [m.group(1) for m in map(EXPECTED_LINE.match, lines) if m]
    return lines[0], expected


def apply_patch(patch, root, copy):
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(root / folder, copy / folder)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    return result.returncode == 0, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True,
                        help="simulator command with {files}, {top} and {plusargs}, run in each run folder")
    parser.add_argument("--top", default="gwd_tb")
    parser.add_argument("--plusargs", default="+test=findings")
    parser.add_argument("--out", default="build/findings")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run, build included")
    parser.add_argument("--patches", nargs="+", required=True, help="findings with their fix undone")
    parser.add_argument("--mutants", nargs="*", default=sorted(str(p) for p in HERE.glob("*_mutant.patch")),
                        help="sign-off mutants that survived the bench, as patches (default: those beside this script)")
    parser.add_argument("--sources", nargs="+", required=True,
                        help="sources in compile order; those under rtl/ and tb/ come from the patched copy")
    parser.add_argument("--watchers", nargs="*", default=["tb/gwd_macro_watch.sv"],
                        help="bench files bound into the design, after the sources")
    args = parser.parse_args()

    missing = [p for p in PLACEHOLDERS if p not in args.sim]
    if missing:
        sys.exit(f"break_findings: --sim lacks {' '.join(missing)}")

    root = pathlib.Path.cwd()
    out = root / args.out
    problems = 0

    # real RTL, on which the watchers must have seen the macros
    status, passed, errors, seconds, log = run_bench(args, root, out / "real", None)
    watched = MACRO_LINE.search(log.read_text(errors="replace"))
    if args.watchers and status == 0 and passed and not errors and not watched:
        problems += 1
        print(f"rtl: passes, but the macro checks saw no bank or queue access, see {log}")
    elif status == 0 and passed and not errors:
        print(f"rtl: pass in {seconds:.1f} s" + (f", {watched.group(0)}" if watched else ""))
    else:
        problems += 1
        print(f"rtl: FAIL (exit {status}, {seconds:.1f} s), see {log}")
        for line in errors[:5]:
            print(f"  {line}")

    # each finding's fix undone, then each mutant
    patches = sorted(pathlib.Path(p) for p in args.patches) + [pathlib.Path(p) for p in args.mutants]
    for patch in patches:
        row = patch.name.split("_")[0]
        summary, expected = patch_header(patch)
        copy = out / row
        applied, message = apply_patch(patch, root, copy)
        if not applied:
            problems += 1
            print(f"{row}: the patch does not apply: {message}")
            continue

        status, passed, errors, seconds, log = run_bench(args, root, copy, copy)
        if status in ("timeout", "not started"):
            problems += 1
            print(f"{row}: run {status} after {seconds:.1f} s, see {log}")
        elif status == 0 and passed:
            problems += 1
            print(f"{row}: the bench PASSES with the fix undone ({summary}), see {log}")
        elif not errors:
            problems += 1
            print(f"{row}: exit {status} with no bench error line, see {log}")
        elif not expected:
            problems += 1
            print(f"{row}: the patch names no bench error to expect, see {patch}")
        else:
            missing = [e for e in expected if not any(re.search(e, line) for line in errors)]
            if missing:
                problems += 1
                print(f"{row}: fails, but not with {' and '.join(repr(e) for e in missing)}, see {log}")
                for line in errors[:3]:
                    print(f"  {line}")
                continue
            print(f"{row}: fails as expected (exit {status}, {seconds:.1f} s, {len(errors)} errors)")
            print(f"  {summary}")
            for pattern in expected:
                print(f"  {next(line for line in errors if re.search(pattern, line))}")

    if problems:
        print(f"findings: {problems} runs not as expected")
        sys.exit(1)
    print("findings: the bench fails as expected with each fix undone and each mutant, and passes on the RTL")


if __name__ == "__main__":
    main()
