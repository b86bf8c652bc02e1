#!/usr/bin/env python3
"""Verdict of one of the layout checks, from its result files and the open items."""

import argparse
import fnmatch
import sys

STATUSES = ("pass", "fail", "info")


def read_results(paths):
    """Items of every result file, and what kept a file from being read whole."""
    items, problems = [], []
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
            continue

        # Every file ends with its own item count, so a script that stopped half way is seen.
        found, ended = 0, False
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if ended:
                problems.append(f"{path}:{number}: line after the end line")
            elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                ended = True
                if int(fields[1]) != found:
                    problems.append(f"{path}: end line counts {fields[1]} items, the file has {found}")
            elif len(fields) == 5 and fields[3] in STATUSES and fields[0]:
                items.append(dict(zip(("item", "value", "limit", "status", "detail"), fields)))
                found += 1
            else:
                problems.append(f"{path}:{number}: cannot parse '{line}'")
        if not ended:
            problems.append(f"{path}: no end line, the check did not finish")
        elif found == 0:
            problems.append(f"{path}: no items")
    return items, problems


def read_pending(path, check):
    """Rows of the open-item list that belong to this check, as (key, reason)."""
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == check or words[0].startswith(check + "/"):
                    rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="check name, the first part of every item")
    parser.add_argument("--pending", required=True, help="open-item list, rows of KEY and reason")
    parser.add_argument("results", nargs="+", help="result files of the check")
    args = parser.parse_args()

    items, problems = read_results(args.results)
    rows = read_pending(args.pending, args.check)
    for item in items:
        if not item["item"].startswith(args.check + "/"):
            problems.append(f"item {item['item']} does not belong to {args.check}")

    used = set()
    counts = {"pass": 0, "fail": 0, "listed": 0, "info": 0}
    print(f"{'result':7} {'item':34} {'value':>12} {'limit':>12}  detail")
    for item in items:
        status = item["status"]
        if status == "fail":
            keys = [key for key, _ in rows if fnmatch.fnmatchcase(item["item"], key)]
            if keys:
                status = "listed"
                used.update(keys)
        counts[status] += 1
        print(f"{status.upper():7} {item['item']:34} {item['value']:>12} {item['limit']:>12}  {item['detail']}")

    # A row under which nothing fails must go, as for the unit benches.
    for key, _ in rows:
        if key not in used:
            problems.append(f"{key}: this row of {args.pending} matches no failing item; remove it")

    for problem in problems:
        print(f"ERROR {problem}")
    print(f"{args.check}: {counts['pass']} passed, {counts['fail']} failed, {counts['listed']} listed, "
          f"{counts['info']} reported, {len(problems)} errors")
    sys.exit(1 if counts["fail"] or problems else 0)


if __name__ == "__main__":
    main()
