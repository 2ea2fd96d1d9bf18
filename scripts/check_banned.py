#!/usr/bin/env python3
"""Census of the cells that the late kit update bans, in a placed or routed DEF.

Usage: check_banned.py --removed REMOVED_CELLS DEF

REMOVED_CELLS is the kit's list of removed cells (removed_cells.txt). Exit status 0 when the
DEF has no banned instance, 1 when it has, 2 when the DEF or the list can't be read.
"""
import argparse
import re
import sys

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
BAN_ORDER = ("inverter xp33", "inverter xp67", "buffer xp33", "buffer xp67", "SLVT flip-flop", "AOI333", "OAI333")

# Names under the ban as the foundry words it, a second net for cells outside the kit's list
# (the multi-bit SLVT flops of the clustering libraries, for example)
BANNED_NAMES = (
    (re.compile(r"^INVxp33_ASAP7_75t_(L|R|SL)$"), "inverter xp33"),
    (re.compile(r"^INVxp67_ASAP7_75t_(L|R|SL)$"), "inverter xp67"),
    (re.compile(r"^(BUF|HB\d*)xp33_ASAP7_75t_(L|R|SL)$"), "buffer xp33"),
    (re.compile(r"^(BUF|HB\d*)xp67_ASAP7_75t_(L|R|SL)$"), "buffer xp67"),
    (re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_SL$"), "SLVT flip-flop"),
    (re.compile(r"^AOI333\w*_ASAP7_75t_(L|R|SL)$"), "AOI333"),
    (re.compile(r"^OAI333\w*_ASAP7_75t_(L|R|SL)$"), "OAI333"),
)
STATEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$")


class Unreadable(Exception):
    pass


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return VTS[match.group(1)] if match else None


def read_removed(path):
    banned = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0].split()
                if not text:
                    continue
                if len(text) != 3:
                    raise Unreadable("%s:%d: expected 'file cell ban': %r" % (path, number, line))
                banned[text[1]] = text[2].replace("_", " ")
    except OSError as error:
        raise Unreadable("can't read the kit's list of removed cells: %s" % error)
    if not banned:
        raise Unreadable("%s lists no removed cells" % path)
    return banned


def components(path):
    """(instance, master) of every component of the DEF."""
    found = []
    declared = None
    statement = None
    try:
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0].strip()
                if declared is None:
                    match = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
                    if match:
                        declared = int(match.group(1))
                    continue
                if text == "END COMPONENTS":
                    if statement is not None:
                        raise Unreadable("%s:%d: component left open before END COMPONENTS" % (path, number))
                    break
                if not text:
                    continue
                if statement is None:
                    if not text.startswith("-"):
                        raise Unreadable("%s:%d: unparsed line: %r" % (path, number, line.rstrip()))
                    statement = text
                else:
                    if not text.startswith("+"):
                        raise Unreadable("%s:%d: unparsed line: %r" % (path, number, line.rstrip()))
                    statement += " " + text
                if statement.endswith(";"):
                    match = STATEMENT.match(statement)
                    if not match:
                        raise Unreadable("%s:%d: unparsed component: %r" % (path, number, statement))
                    found.append(match.group(1, 2))
                    statement = None
            else:
                if declared is None:
                    raise Unreadable("%s has no COMPONENTS section" % path)
                raise Unreadable("%s: COMPONENTS section has no end" % path)
    except OSError as error:
        raise Unreadable("can't read the DEF: %s" % error)
    if len(found) != declared:
        raise Unreadable("%s: read %d of %d components" % (path, len(found), declared))
    return found


def classify(master, banned):
    if master in banned:
        return banned[master], True
    for pattern, ban in BANNED_NAMES:
        if pattern.match(master):
            return ban, False
    return None, False


def main():
    parser = argparse.ArgumentParser(description="Census of the cells that the late kit update bans.")
    parser.add_argument("--removed", required=True, help="the kit's removed_cells.txt")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()
    try:
        banned = read_removed(args.removed)
        placed = components(args.def_file)
    except Unreadable as error:
        print("FAIL banned_cells: %s" % error)
        return 2

    # Rows for every ban and Vt the kit holds, so that a zero is shown as a zero
    rows = {}
    for cell, ban in banned.items():
        rows.setdefault((ban, vt_of(cell)), {"kit": 0, "instances": 0, "outside": 0, "examples": []})["kit"] += 1
    for instance, master in placed:
        ban, listed = classify(master, banned)
        if not ban:
            continue
        row = rows.setdefault((ban, vt_of(master)), {"kit": 0, "instances": 0, "outside": 0, "examples": []})
        row["instances"] += 1
        row["outside"] += not listed
        if len(row["examples"]) < 3:
            row["examples"].append("%s (%s)" % (instance, master))

    order = {ban: index for index, ban in enumerate(BAN_ORDER)}
    print("%-16s %-5s %6s %10s" % ("ban", "Vt", "cells", "instances"))
    total = 0
    for (ban, vt), row in sorted(rows.items(), key=lambda item: (order.get(item[0][0], 99), item[0][1] or "")):
        total += row["instances"]
        note = ""
        if row["outside"]:
            note = "  %d not in the kit's list" % row["outside"]
        if row["examples"]:
            note += "  such as " + ", ".join(row["examples"])
        print("%-16s %-5s %6d %10d%s" % (ban, vt or "-", row["kit"], row["instances"], note))

    print("%s banned_cells: %d banned instances among %d components of %s"
          % ("FAIL" if total else "PASS", total, len(placed), args.def_file))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
