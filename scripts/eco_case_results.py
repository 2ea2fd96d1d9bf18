#!/usr/bin/env python3
"""Results of the ECO swap case (make eco-swap-case), one fact a line, to compare with
tests/cases/eco_swap_case/expected.txt.

Usage: eco_case_results.py --case FOLDER --start NAME=CHECK,... [--start NAME=CHECK,... ...]

FOLDER is the case's build folder. Each start names the sign-off output signoff_NAME and the
checks that it ran. Exit status 2 when an input is missing or can't be read, else 0.
"""
import argparse
import json
import os
import re
import sys


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("can't read %s: %s" % (path, error))


def planted(case):
    lines = []
    for line in read(os.path.join(case, "planted.txt")).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise Unreadable("planted.txt: expected 'ban instance from to removed_inverter': %r" % line)
        ban, _, source, target, inverter = words
        lines.append("planted %s %s %s%s" % (ban, source, target, "" if inverter == "-" else " absorbing an inverter"))
    return lines


def census(case, name):
    text = read(os.path.join(case, "census_%s.txt" % name))
    lines = []
    for row in re.finditer(r"^(\S+(?: \S+)*?)\s{2,}(LVT|RVT|SLVT|-)\s+(\d+)\s+(\d+)", text, re.M):
        if int(row.group(4)):
            lines.append("census %s %s %s %s" % (name, row.group(1).replace(" ", "_"), row.group(2), row.group(4)))
    verdict = re.search(r"^(PASS|FAIL) banned_cells: (\d+) banned instances", text, re.M)
    status = re.search(r"^exit (\d+)$", text, re.M)
    if not verdict or not status:
        raise Unreadable("census_%s.txt has no verdict or exit status" % name)
    lines.append("census %s %s %s banned, exit %s" % (name, verdict.group(1), verdict.group(2), status.group(1)))
    return lines


def swap(case):
    keys = {}
    for line in read(os.path.join(case, "reports", "eco_1_swap.txt")).splitlines():
        words = line.split()
        if len(words) == 2:
            keys[words[0]] = words[1]
    lines = []
    for key in ("banned_before", "banned_swapped", "banned_after_swap", "route_violations_swap"):
        if key not in keys:
            raise Unreadable("eco_1_swap.txt has no %s" % key)
        lines.append("swap %s %s" % (key, keys[key]))
    return lines


def signoff(case, start, names):
    path = os.path.join(case, "signoff_%s" % start, "report.json")
    lines = []
    try:
        checks = json.loads(read(path))["checks"]
        for name in names:
            items = checks[name]["items"]
            figures = checks[name]["figures"]
            if not items:
                raise Unreadable("%s: the %s check has no items" % (path, name))
            lines += ["%s %s %s: %s" % (name, start, item["name"], item["status"]) for item in items]
            lines += ["%s %s %s" % (name, start, item["text"]) for item in items if item["status"] != "pass"]
            lines += ["%s %s %s = %s" % (name, start, figure, figures[figure]["value"]) for figure in sorted(figures)]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable("%s lacks a check or a field: %s" % (path, error))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Results of the ECO swap case.")
    parser.add_argument("--case", required=True)
    parser.add_argument("--start", action="append", required=True, help="NAME=CHECK,CHECK...")
    args = parser.parse_args()
    try:
        lines = planted(args.case) + census(args.case, "planted") + swap(args.case) + census(args.case, "swapped")
        for start in args.start:
            name, _, checks = start.partition("=")
            lines += signoff(args.case, name, checks.split(","))
    except Unreadable as error:
        print("FAIL eco_case_results: %s" % error)
        return 2
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
