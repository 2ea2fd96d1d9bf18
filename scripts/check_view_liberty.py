#!/usr/bin/env python3
"""Completeness of a block's Liberty timing view against its pin order.

Usage: check_view_liberty.py --cell NAME --pins PINS_CSV --clock CLK [--clock CLK ...]
                             [--static PORT ...] LIB

Every signal pin of the pin order must be a pin of the cell, each clock must carry its
insertion delays, each other input a setup or hold arc and each output a clock-to-output arc.
An input named with --static is held by case analysis and must have no arc. Exit status 0 when
the view is complete, 1 when it is not, 2 when the view or the pin order can't be read.
"""
import argparse
import csv
import re
import sys

CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "removal_rising"}
OUTPUTS = {"rising_edge", "falling_edge", "combinational"}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}


class Unreadable(Exception):
    pass


def read_pin_order(path):
    try:
        with open(path) as handle:
            rows = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise Unreadable("can't read the pin order: %s" % error)
    reader = csv.DictReader(rows)
    if not reader.fieldnames or "pin" not in reader.fieldnames or "direction" not in reader.fieldnames:
        raise Unreadable("%s has no pin and direction columns" % path)
    pins = {row["pin"]: row["direction"] for row in reader}
    if not pins:
        raise Unreadable("%s lists no pins" % path)
    return pins


def groups(text, start):
    """Closing index of the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return -1


def read_cell(path, cell):
    """Pins of the cell: name to (direction, set of timing types)."""
    try:
        with open(path, errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    except OSError as error:
        raise Unreadable("can't read the Liberty view: %s" % error)
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)
    if not library:
        raise Unreadable("%s has no library group" % path)
    end = groups(text, library.end() - 1)
    if end < 0 or text[end + 1:].strip():
        raise Unreadable("%s: the library group is not closed at the end of the file" % path)
    cells = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if cells != [cell]:
        raise Unreadable("%s: cells %s, expected %s alone" % (path, cells or "none", cell))

    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{", text):
        close = groups(text, match.end() - 1)
        if close < 0:
            raise Unreadable("%s: pin %s is not closed" % (path, match.group(1)))
        body = text[match.end():close]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            raise Unreadable("%s: pin %s has no direction" % (path, match.group(1)))
        pins[match.group(1)] = (direction.group(1), set(re.findall(r"\btiming_type\s*:\s*(\w+)", body)))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Completeness of a block's Liberty timing view.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pins", required=True, help="the pin order view (CSV)")
    parser.add_argument("--clock", dest="clocks", action="append", required=True)
    parser.add_argument("--static", action="append", default=[], help="an input held by case analysis")
    parser.add_argument("lib", metavar="LIB")
    args = parser.parse_args()
    try:
        order = read_pin_order(args.pins)
        pins = read_cell(args.lib, args.cell)
    except Unreadable as error:
        print("FAIL view_liberty: %s" % error)
        return 2

    faults = []
    for name in sorted(set(order) - set(pins)):
        faults.append("%s is in the pin order but not in the view" % name)
    for name in sorted(set(pins) - set(order)):
        faults.append("%s is in the view but not in the pin order" % name)
    for name, (direction, types) in sorted(pins.items()):
        if name in order and order[name] != direction:
            faults.append("%s is an %s in the view and an %s in the pin order" % (name, direction, order[name]))
        if name in args.clocks:
            missing = CLOCK_TREE - types
            if missing:
                faults.append("clock %s has no %s" % (name, " or ".join(sorted(missing))))
        elif name in args.static:
            if types:
                faults.append("%s is held by case analysis but has arcs %s" % (name, ", ".join(sorted(types))))
        elif direction == "input" and not types & CHECKS:
            faults.append("input %s has no setup or hold arc" % name)
        elif direction == "output" and not types & OUTPUTS:
            faults.append("output %s has no arc from a clock" % name)
    for name in args.clocks + args.static:
        if name not in pins:
            faults.append("%s is not a pin of the view" % name)

    for fault in faults[:20]:
        print("  " + fault)
    if len(faults) > 20:
        print("  and %d more" % (len(faults) - 20))
    print("%s view_liberty: %d pins, %d faults in %s"
          % ("FAIL" if faults else "PASS", len(pins), len(faults), args.lib))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
