#!/usr/bin/env python3
"""Completeness of a block's Liberty timing view against its pin order.

Usage: check_view_liberty.py --cell NAME --pins PINS_CSV --clock CLK [--clock CLK ...]
                             [--static PORT ...] [--reset PORT:CLK ...] [--lef LEF] [--leakage] LIB

Every signal pin of the pin order must be a pin of the cell, each clock must carry its
insertion delays, each other input a setup or hold arc and each output a clock-to-output arc.
An input named with --static is held by case analysis and must have no arc. A reset named with
--reset must carry its maximum delay (reset_max_delay) and one setup arc, to the clock named.
With --lef, each clock must be USE CLOCK in the abstract and the cell's area must equal the
abstract's outline; with --leakage the cell must give its leakage. Exit status 0 when the view
is complete, 1 when it is not, 2 when a view or the pin order can't be read.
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


def flat(body):
    """The body without its nested groups, so that only its own attributes remain."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def read_cell(path, cell):
    """Attributes of the cell, and its pins: name to (direction, arcs, attributes), where arcs
    are (related pin, timing type) pairs."""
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
    cell_group = re.search(r"\bcell\s*\(\s*\"?\w+\"?\s*\)\s*\{", text)
    cell_close = groups(text, cell_group.end() - 1)
    if cell_close < 0:
        raise Unreadable("%s: cell %s is not closed" % (path, cell))

    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{", text):
        close = groups(text, match.end() - 1)
        if close < 0:
            raise Unreadable("%s: pin %s is not closed" % (path, match.group(1)))
        body = text[match.end():close]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            raise Unreadable("%s: pin %s has no direction" % (path, match.group(1)))
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end():groups(body, timing.end() - 1)]
            related = re.search(r"\brelated_pin\s*:\s*\"?(\w+)\"?", group)
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", group)
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else ""))
        attributes = dict(re.findall(r"\b(\w+)\s*:\s*([^;]+?)\s*;", flat(body)))
        pins[match.group(1)] = (direction.group(1), arcs, attributes)
    attributes = dict(re.findall(r"\b(\w+)\s*:\s*([^;]+?)\s*;", flat(text[cell_group.end():cell_close])))
    return attributes, pins


def read_abstract(path, cell):
    """Outline (width, height) of the macro and the USE of each of its pins."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("can't read the abstract: %s" % error)
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(cell), re.escape(cell)), text, re.M | re.S)
    if not macro:
        raise Unreadable("%s has no macro %s" % (path, cell))
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise Unreadable("%s: macro %s has no SIZE" % (path, cell))
    uses = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), re.M)
        uses[pin.group(1)] = use.group(1) if use else None
    return (float(size.group(1)), float(size.group(2))), uses


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description="Completeness of a block's Liberty timing view.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pins", required=True, help="the pin order view (CSV)")
    parser.add_argument("--clock", dest="clocks", action="append", required=True)
    parser.add_argument("--static", action="append", default=[], help="an input held by case analysis")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT:CLK",
                        help="a reset under a maximum delay from the clock CLK")
    parser.add_argument("--lef", help="the abstract, for the clocks' USE and the outline")
    parser.add_argument("--leakage", action="store_true", help="the cell must give its leakage")
    parser.add_argument("lib", metavar="LIB")
    args = parser.parse_args()
    resets = {}
    for reset in args.reset:
        port, _, clock = reset.partition(":")
        if not port or not clock:
            parser.error("--reset takes PORT:CLK, not %s" % reset)
        resets[port] = clock
    try:
        order = read_pin_order(args.pins)
        cell, pins = read_cell(args.lib, args.cell)
        if args.lef:
            outline, uses = read_abstract(args.lef, args.cell)
    except Unreadable as error:
        print("FAIL view_liberty: %s" % error)
        return 2

    faults = []
    if args.lef:
        for name in args.clocks:
            if uses.get(name) != "CLOCK":
                faults.append("clock %s is USE %s in the abstract" % (name, uses.get(name, "(no pin)")))
        width, height = outline
        area = number(cell.get("area"))
        if area is None:
            faults.append("the cell has no area")
        elif abs(area - width * height) > 0.01:
            faults.append("the cell's area %.4f um2 is not the outline's %g x %g = %.4f um2"
                          % (area, width, height, width * height))
    if args.leakage:
        leakage = number(cell.get("cell_leakage_power"))
        if leakage is None or leakage <= 0:
            faults.append("the cell has no cell_leakage_power")
    for name, clock in sorted(resets.items()):
        if name not in pins:
            faults.append("reset %s is not a pin of the view" % name)
            continue
        direction, arcs, attributes = pins[name]
        bound = number(attributes.get("reset_max_delay"))
        if bound is None or bound <= 0:
            faults.append("reset %s has no reset_max_delay" % name)
        if arcs != [(clock, "setup_rising")]:
            faults.append("reset %s has arcs %s, expected one setup_rising to %s" % (
                name, ", ".join("%s %s" % arc for arc in arcs) or "none", clock))
    for name in sorted(set(order) - set(pins)):
        faults.append("%s is in the pin order but not in the view" % name)
    for name in sorted(set(pins) - set(order)):
        faults.append("%s is in the view but not in the pin order" % name)
    for name, (direction, arcs, attributes) in sorted(pins.items()):
        types = set(kind for related, kind in arcs)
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
