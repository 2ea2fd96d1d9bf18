#!/usr/bin/env python3
"""Census of the spare-cell islands in a placed or routed DEF: count, area, utilization, reach and use.

Usage: spare_census.py --def DEF --lef LEF [--lef LEF ...] --out CENSUS
                       [--control-um 18] [--datapath-um 24]

Exit status 0 when every logic cell is within the reach target of a left spare of each master,
1 when a target is missed (the census is written), 2 when the DEF or a LEF can't be read, a
master is missing from the LEFs or the DEF holds no spares (no census is written).
"""
import argparse
import datetime
import math
import os
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_([cd])(\d+)_(.+)$")
SPARE_CELL = re.compile(r"^(.+)_(\d+)$")
CLASS_OF_LETTER = {"c": "control", "d": "datapath"}
CLASSES = ("control", "datapath")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "HALO",
                     "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT", "GENERATE"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = ROUTING | {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN",
                         "ESTCAP", "FIXEDBUMP", "FREQUENCY", "PROPERTY", "SHIELDNET", "VPIN",
                         "SUBNET", "XTALK"}
PHYSICAL_CLASSES = {"CORE WELLTAP": "tap", "CORE ANTENNACELL": "antenna"}
PERCENTILE = 99
# An island's own block of rows is about 4 um wide and 2 um high
STRAY_UM = 5.0


class Unreadable(Exception):
    pass


# LEF: sites, and size, class and signal pins of every macro
def read_lef(path, lef):
    macro = pin = None
    in_obs = False
    site = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"can't read LEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if site is not None:
                if words[0] == "SIZE":
                    lef["sites"][site] = (float(words[1]), float(words[3]))
                elif words == ["END", site]:
                    site = None
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    lef["macros"][macro] = {"size": None, "class": "", "pins": {}}
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                continue
            cell = lef["macros"][macro]
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue
            if pin is not None:
                if words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    cell["pins"][pin][words[0].lower()] = words[1].rstrip(";")
                elif words == ["END", pin]:
                    pin = None
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                cell["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "CLASS":
                cell["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number}: unparsed SIZE of {macro}: {line.strip()!r}")
                cell["size"] = (float(words[1]), float(words[3]))
            elif words == ["END", macro]:
                if cell["size"] is None:
                    raise Unreadable(f"{path}: macro {macro} has no SIZE")
                macro = None
    if macro is not None:
        raise Unreadable(f"{path}: macro {macro} has no END")


# DEF: units, rows, components and net connections
def parse_component(tokens, line):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"line {line}: component does not begin with '- name master'")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"line {line}: unparsed token {tokens[index]!r} in component {name}")
        option = tokens[index + 1]
        if option not in COMPONENT_OPTIONS:
            raise Unreadable(f"line {line}: component option {option} of {name} is not read")
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        values = tokens[index + 2:end]
        if option in ("PLACED", "FIXED", "COVER"):
            if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                raise Unreadable(f"line {line}: unparsed placement of {name}: {' '.join(values)}")
            try:
                place = (int(values[1]), int(values[2]), values[4])
            except ValueError:
                raise Unreadable(f"line {line}: unparsed placement of {name}: {' '.join(values)}")
        index = end
    return name, master, place


def read_def(path):
    design = {"units": None, "rows": [], "components": {}, "nets": {}, "declared": {}}
    section = None
    tokens = []
    start = 0
    routing = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"can't read DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            if section is None:
                words = text.split()
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    design["declared"][section] = int(words[1])
                elif words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or words[4] != ";":
                        raise Unreadable(f"line {number}: unparsed UNITS line")
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    match = re.match(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                                     r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;$", text)
                    if not match:
                        raise Unreadable(f"line {number}: unparsed ROW line: {text!r}")
                    site, x, y, _, across, up, step_x, step_y = match.group(2, 3, 4, 5, 6, 7, 8, 9)
                    design["rows"].append((site, int(x), int(y), int(across or 1), int(up or 1),
                                           int(step_x or 0), int(step_y or 0)))
                continue

            if text == "END " + section:
                if tokens or routing:
                    raise Unreadable(f"line {start}: statement without ';' before END {section}")
                section = None
                continue

            # Routing is not needed here, so only its statement ends are followed
            if routing:
                if text.startswith("- "):
                    raise Unreadable(f"line {number}: net statement starts before the last one ended")
                if ";" in text:
                    if text.count(";") != 1 or not (text == ";" or text.endswith(" ;")):
                        raise Unreadable(f"line {number}: unparsed line: {text!r}")
                    routing = False
                    tokens = []
                continue

            if not tokens:
                start = number
                if not text.startswith("-"):
                    raise Unreadable(f"line {number}: unparsed line in {section}: {text!r}")
            words = text.split()
            for position, word in enumerate(words):
                if word == ";":
                    statement = tokens
                    tokens = []
                    if position != len(words) - 1:
                        raise Unreadable(f"line {number}: text after ';': {text!r}")
                    if section == "COMPONENTS":
                        name, master, place = parse_component(statement, start)
                        if name in design["components"]:
                            raise Unreadable(f"line {start}: component {name} given twice")
                        design["components"][name] = (master, place, start)
                    else:
                        add_net(design, statement, start)
                    break
                if len(word) > 1 and word.endswith(";"):
                    raise Unreadable(f"line {number}: unparsed token {word!r}")
                tokens.append(word)
                if section == "NETS" and word in ROUTING and len(tokens) > 1 and tokens[-2] == "+":
                    add_net(design, tokens[:-2], start)
                    routing = True
                    tokens = []
                    if position != len(words) - 1 and ";" in words[position + 1:]:
                        if words[-1] != ";" or words.count(";") != 1:
                            raise Unreadable(f"line {number}: unparsed line: {text!r}")
                        routing = False
                    break
    if section is not None:
        raise Unreadable(f"{path}: no END {section}")
    for name in ("COMPONENTS", "NETS"):
        if name not in design["declared"]:
            raise Unreadable(f"{path} has no {name} section")
    if design["units"] is None:
        raise Unreadable(f"{path} has no UNITS line")
    if not design["rows"]:
        raise Unreadable(f"{path} has no ROW lines, so the core is unknown")
    if len(design["components"]) != design["declared"]["COMPONENTS"]:
        raise Unreadable(f"{path}: read {len(design['components'])} of "
                         f"{design['declared']['COMPONENTS']} components")
    if len(design["nets"]) != design["declared"]["NETS"]:
        raise Unreadable(f"{path}: read {len(design['nets'])} of {design['declared']['NETS']} nets")
    return design


def add_net(design, tokens, line):
    """Connections of one net statement; options other than routing are checked by name only"""
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] == "MUSTJOIN":
        raise Unreadable(f"line {line}: net statement does not begin with '- name'")
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise Unreadable(f"line {line}: unclosed connection in net {name}")
        values = tokens[index + 1:close]
        if len(values) == 4 and values[2:] == ["+", "SYNTHESIZED"]:
            values = values[:2]
        if len(values) != 2:
            raise Unreadable(f"line {line}: unparsed connection ( {' '.join(values)} ) in net {name}")
        pins.append(tuple(values))
        index = close + 1
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens) or tokens[index + 1] not in NET_OPTIONS:
            raise Unreadable(f"line {line}: unparsed token {tokens[index]!r} in net {name}")
        index += 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1
    if name in design["nets"]:
        raise Unreadable(f"line {line}: net {name} given twice")
    design["nets"][name] = pins


# Core as the flow and sign-off take it: the bounding box of the rows
def core_box(design, lef):
    lows_x, lows_y, highs_x, highs_y = [], [], [], []
    units = design["units"]
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        if site not in lef["sites"]:
            raise Unreadable(f"row site {site} is in no LEF")
        width, height = (round(value * units) for value in lef["sites"][site])
        lows_x.append(x)
        lows_y.append(y)
        highs_x.append(x + (across - 1) * step_x + width)
        highs_y.append(y + (up - 1) * step_y + height)
    return min(lows_x), min(lows_y), max(highs_x), max(highs_y)


def kind_of(master, cell):
    kind = cell["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if kind in PHYSICAL_CLASSES:
        return PHYSICAL_CLASSES[kind]
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if kind == "CORE" or kind.startswith("CORE ENDCAP"):
        return "endcap" if "ENDCAP" in kind else "logic"
    raise Unreadable(f"master {master} has LEF class '{kind}', which the census does not sort")


def reach(x, y, centres, radii, members, count):
    """Nearest island, and distance to the nearest spare of each master

    Islands are taken in order of the least distance that any of their spares can have (the
    distance to the centre less the island's radius), until that exceeds the largest distance
    found so far, so the result is exact.
    """
    to_centre = [abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres]
    nearest = min(range(len(centres)), key=to_centre.__getitem__)
    bound = [distance - radius for distance, radius in zip(to_centre, radii)]
    best = [math.inf] * count
    farthest = math.inf
    for island in sorted(range(len(centres)), key=bound.__getitem__):
        if bound[island] > farthest:
            break
        for master, spare_x, spare_y in members[island]:
            distance = abs(x - spare_x) + abs(y - spare_y)
            if distance < best[master]:
                best[master] = distance
        farthest = max(best)
    return nearest, best


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def percentile(values, share):
    """Nearest-rank percentile of a sorted list"""
    return values[max(0, math.ceil(share / 100 * len(values)) - 1)]


def short(master):
    return master.replace("_ASAP7_75t_", "_")


def table(out, header, rows, widths):
    out.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                         for index, (text, width) in enumerate(zip(header, widths))).rstrip())
    for row in rows:
        out.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                             for index, (text, width) in enumerate(zip(row, widths))).rstrip())


def census(args):
    lef = {"sites": {}, "macros": {}}
    for path in args.lef:
        read_lef(path, lef)
    design = read_def(args.def_file)
    units = design["units"]
    core = core_box(design, lef)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units

    # Components by kind, with centres in um
    missing = sorted({master for master, _, _ in design["components"].values() if master not in lef["macros"]})
    if missing:
        raise Unreadable(f"{len(missing)} masters of the DEF are in no LEF given: {', '.join(missing[:5])}")
    area_by_kind = defaultdict(float)
    count_by_kind = defaultdict(int)
    cells = {}
    islands = {}
    spares = {}
    ties = {}
    unplaced = []
    for name, (master, place, line) in design["components"].items():
        cell = lef["macros"][master]
        width, height = cell["size"]
        kind = kind_of(master, cell)
        match = SPARE.match(name)
        if match:
            letter, number, rest = match.groups()
            island = f"spare_{letter}{number}"
            islands.setdefault(island, {"class": CLASS_OF_LETTER[letter], "members": []})
            if rest == "tie":
                kind = "island tie"
                ties[name] = island
            elif re.fullmatch(r"well_\d+", rest):
                # A well tap beside an island in a macro channel is a tap, not a spare
                if not master.startswith("TAPCELL"):
                    raise Unreadable(f"line {line}: {name} is named as a well tap but is a {master}")
                kind = "tap"
            else:
                cell_match = SPARE_CELL.match(rest)
                if not cell_match:
                    raise Unreadable(f"line {line}: spare {name} is not named spare_XNNN_CELL_K")
                kind = "spare"
                spares[name] = {"island": island, "master": master, "named": cell_match.group(1)}
        elif name.startswith("spare_"):
            raise Unreadable(f"line {line}: {name} looks like a spare but is not named spare_cNNN_* or spare_dNNN_*")
        area_by_kind[kind] += width * height
        count_by_kind[kind] += 1
        if place is None:
            unplaced.append(name)
            continue
        x, y, orient = place
        if orient in ROTATED:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        cells[name] = (kind, centre)
        if kind in ("spare", "island tie"):
            islands[island]["members"].append(centre)
    if not spares:
        raise Unreadable(f"no spares: {args.def_file} has no instance named spare_cNNN_* or spare_dNNN_*")
    if unplaced:
        raise Unreadable(f"{len(unplaced)} components are not placed, such as {', '.join(unplaced[:3])}")

    # Island centres: the median keeps a spare that placement moved away from pulling the centre
    for island in islands.values():
        island["centre"] = (median([point[0] for point in island["members"]]),
                            median([point[1] for point in island["members"]]))

    # Use of each spare
    pin_net = {}
    components = design["components"]
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance in spares or instance in ties:
                pin_net[(instance, pin)] = net
            elif instance != "PIN" and instance not in components:
                raise Unreadable(f"net {net} connects {instance}, which is no component")
    for (instance, pin) in pin_net:
        if pin not in lef["macros"][design["components"][instance][0]]["pins"]:
            raise Unreadable(f"net {pin_net[(instance, pin)]}: pin {pin} of {instance} is not in its LEF macro")
    floating = defaultdict(int)
    for name, spare in spares.items():
        low = spare["island"] + "_low"
        spare["used"] = []
        for pin, info in lef["macros"][spare["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT":
                if net is None:
                    floating[(spare["master"], pin)] += 1
                elif net != low:
                    spare["used"].append((pin, net))
            elif net is not None:
                spare["used"].append((pin, net))
    masters = sorted({spare["master"] for spare in spares.values()})

    # Other pins that an ECO hung on an island's tie net
    tied_elsewhere = []
    for island in sorted(islands):
        for instance, pin in design["nets"].get(island + "_low", []):
            owner = spares[instance]["island"] if instance in spares else ties.get(instance)
            if owner != island:
                tied_elsewhere.append(f"{instance} {pin} on {island}_low")

    out = []
    total_area = area_by_kind["spare"]
    tie_area = area_by_kind["island tie"]
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(args.def_file), datetime.timezone.utc)
    out.append(f"Spare census of {args.def_file} (DEF of {stamp:%Y-%m-%d %H:%M} UTC)")
    out.append("Generated by scripts/spare_census.py")
    out.append("")

    # Spares by master and class
    out.append("Spares by master")
    rows = []
    for master in masters:
        group = [spare for spare in spares.values() if spare["master"] == master]
        width, height = lef["macros"][master]["size"]
        by_class = [sum(1 for spare in group if islands[spare["island"]]["class"] == kind) for kind in CLASSES]
        used = sum(1 for spare in group if spare["used"])
        rows.append([master, str(len(group)), str(by_class[0]), str(by_class[1]),
                     f"{len(group) * width * height:.2f}", str(used), str(len(group) - used)])
    used_total = sum(1 for spare in spares.values() if spare["used"])
    rows.append(["total", str(len(spares)),
                 *[str(sum(1 for spare in spares.values() if islands[spare["island"]]["class"] == kind))
                   for kind in CLASSES],
                 f"{total_area:.2f}", str(used_total), str(len(spares) - used_total)])
    table(out, ["master", "spares", "control", "datapath", "area um2", "used", "left"], rows,
          [22, 7, 8, 9, 9, 5, 5])
    out.append("")

    out.append("Spares by island class")
    rows = []
    for kind in CLASSES:
        names = [name for name, island in islands.items() if island["class"] == kind]
        group = [name for name, spare in spares.items() if islands[spare["island"]]["class"] == kind]
        area = sum(math.prod(lef["macros"][spares[name]["master"]]["size"]) for name in group)
        tie_group = [name for name, island in ties.items() if islands[island]["class"] == kind]
        rows.append([kind, str(len(names)), str(len(group)), f"{area:.2f}", str(len(tie_group))])
    rows.append(["total", str(len(islands)), str(len(spares)), f"{total_area:.2f}", str(len(ties))])
    table(out, ["class", "islands", "spares", "area um2", "ties"], rows, [10, 8, 7, 9, 5])
    missing_ties = sorted(set(islands) - set(ties.values()))
    if missing_ties:
        out.append(f"Islands without a tie cell: {', '.join(missing_ties)}")
    strays = []
    for name, spare in spares.items():
        centre_x, centre_y = islands[spare["island"]]["centre"]
        x, y = cells[name][1]
        distance = abs(x - centre_x) + abs(y - centre_y)
        if distance > STRAY_UM:
            strays.append((distance, name, x, y))
    strays.sort(reverse=True)
    out.append(f"Spares more than {STRAY_UM:g} um from their island's centre (median of its cells): {len(strays)}"
               + (", farthest " if strays else "")
               + ", ".join(f"{name} {distance:.2f} um at ({x:.2f}, {y:.2f})" for distance, name, x, y in strays[:10]))
    renamed = [(name, spare["master"]) for name, spare in spares.items() if spare["named"] != short(spare["master"])]
    if renamed:
        out.append(f"Spares whose master is not the one in their name (resized): {len(renamed)}, such as "
                   + ", ".join(f"{name} ({master})" for name, master in renamed[:5]))
    out.append("")

    # Area and utilization
    cell_area = sum(area for kind, area in area_by_kind.items() if kind not in ("fill", "decap", "tap", "macro"))
    all_cells = cell_area + area_by_kind["fill"] + area_by_kind["decap"] + area_by_kind["tap"]
    placed = cell_area + area_by_kind["tap"] + area_by_kind["macro"]
    out.append("Area (um2)")
    rows = [[kind, str(count_by_kind[kind]), f"{area_by_kind[kind]:.2f}"]
            for kind in ("logic", "tie", "spare", "island tie", "tap", "fill", "decap", "antenna", "endcap", "macro")
            if count_by_kind[kind]]
    rows.append(["core", "", f"{core_area:.2f}"])
    table(out, ["cells", "count", "area um2"], rows, [12, 8, 10])
    out.append("")
    out.append(f"Placed cell area, standard cells without fill, decap and tap: {cell_area:.2f} um2. The spares "
               f"are {100 * total_area / cell_area:.2f}% of it, {100 * (total_area + tie_area) / cell_area:.2f}% "
               f"with their ties.")
    out.append(f"Standard cell area with fill, decap and tap: {all_cells:.2f} um2. The spares are "
               f"{100 * total_area / all_cells:.2f}% of it, {100 * (total_area + tie_area) / all_cells:.2f}% "
               f"with their ties.")
    out.append("Utilization as the floorplan check counts it and sign-off's placement check gives it "
               "(utilisation_pct): standard cells, taps and macros over the core, fill and decap left out.")
    out.append(f"  with the spares:                   {100 * placed / core_area:.2f}%")
    out.append(f"  without the spares:                {100 * (placed - total_area) / core_area:.2f}%")
    out.append(f"  without the spares and their ties: {100 * (placed - total_area - tie_area) / core_area:.2f}%")
    out.append("")

    # Reach of the spares left, from every logic cell
    targets = {"control": args.control_um, "datapath": args.datapath_um}
    index_of = {master: index for index, master in enumerate(masters)}
    names = sorted(islands)
    centres = []
    radii = []
    members = []
    for island in names:
        centre_x, centre_y = islands[island]["centre"]
        left = [(index_of[spare["master"]],) + cells[name][1] for name, spare in spares.items()
                if spare["island"] == island and not spare["used"]]
        centres.append((centre_x, centre_y))
        members.append(left)
        radii.append(max((abs(x - centre_x) + abs(y - centre_y) for _, x, y in left), default=0.0))
    distances = {(master, kind): [] for master in range(len(masters)) for kind in CLASSES}
    worst = {}
    over = {}
    logic = 0
    for name, (kind, (x, y)) in cells.items():
        if kind != "logic":
            continue
        logic += 1
        nearest, best = reach(x, y, centres, radii, members, len(masters))
        island_class = islands[names[nearest]]["class"]
        target = targets[island_class]
        for master, distance in enumerate(best):
            distances[(master, island_class)].append(distance)
            key = (master, island_class)
            if key not in worst or distance > worst[key][0]:
                worst[key] = (distance, name, x, y)
            if distance > target:
                record = over.setdefault(nearest, {"cells": set(), "masters": {}, "worst": None})
                record["cells"].add(name)
                if distance > record["masters"].get(master, 0):
                    record["masters"][master] = distance
                if record["worst"] is None or distance - target > record["worst"][0]:
                    record["worst"] = (distance - target, name, x, y, master, distance)
    if not logic:
        raise Unreadable(f"{args.def_file} has no logic cells to measure reach from")

    out.append(f"Reach (um, Manhattan, cell centre to the centre of the nearest spare left of each master), "
               f"of {logic} logic cells (every standard cell that is not a spare, tie, fill, decap or tap, "
               f"clock tree and hold buffers included), by the class of the cell's nearest island; "
               f"p{PERCENTILE} is the nearest-rank percentile")
    out.append(f"Targets: {args.control_um:g} um where the nearest island is a control island, "
               f"{args.datapath_um:g} um where it is a datapath island")
    rows = []
    missed = []
    for master_index, master in enumerate(masters):
        row = [master]
        for kind in CLASSES:
            values = sorted(distances[(master_index, kind)])
            if not values:
                row += ["-", "-", "-", "-"]
                continue
            count = sum(1 for value in values if value > targets[kind])
            row += [str(len(values)), fmt(values[-1]), fmt(percentile(values, PERCENTILE)), str(count)]
            if count:
                missed.append((kind, worst[(master_index, kind)] + (master,)))
        rows.append(row)
    table(out, ["master", "control", "max", f"p{PERCENTILE}", "over", "datapath", "max", f"p{PERCENTILE}", "over"],
          rows, [22, 8, 7, 7, 6, 8, 7, 7, 6])
    out.append("")
    if over:
        out.append("Islands over the target (nearest island of the cells over it): island, class, centre, cells "
                   "over, worst distance by master, worst cell and its position")
        for island in sorted(over, key=lambda island: -over[island]["worst"][0]):
            record = over[island]
            _, name, x, y, master, distance = record["worst"]
            centre_x, centre_y = centres[island]
            ranked = sorted(record["masters"].items(), key=lambda item: -item[1])
            by_master = ", ".join(f"{short(masters[index])} {fmt(value)}" for index, value in ranked[:5])
            if len(ranked) > 5:
                by_master += f" and {len(ranked) - 5} more"
            out.append(f"  {names[island]} {islands[names[island]]['class']} ({centre_x:.2f}, {centre_y:.2f}): "
                       f"{len(record['cells'])} cells over; {by_master}; worst {name} at ({x:.2f}, {y:.2f}), "
                       f"{fmt(distance)} um to {short(masters[master])}")
    else:
        out.append("Islands over the target: none")
    out.append("")

    # Spares used and left
    used = sorted(name for name, spare in spares.items() if spare["used"])
    out.append(f"Spares used: {len(used)} (an output on a net, or an input on a net other than the island's "
               f"spare_XNNN_low)")
    for name in used:
        spare = spares[name]
        out.append(f"  {name} {spare['master']}")
        for pin, info in lef["macros"][spare["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if net is None:
                out.append(f"    {pin} ({info['direction'].lower()}) on no net")
                continue
            if net == spare["island"] + "_low":
                out.append(f"    {pin} ({info['direction'].lower()}) on {net}, tied low")
                continue
            others = [f"{instance} {other}" for instance, other in design["nets"][net] if (instance, other) != (name, pin)]
            listed = ", ".join(others[:8]) + (f" and {len(others) - 8} more" if len(others) > 8 else "")
            out.append(f"    {pin} ({info['direction'].lower()}) on {net}: {listed or 'no other pin'}")
    out.append("")
    out.append("Spares left by master")
    rows = []
    for master in masters:
        left = [spare for spare in spares.values() if spare["master"] == master and not spare["used"]]
        rows.append([master] + [str(sum(1 for spare in left if islands[spare["island"]]["class"] == kind))
                                for kind in CLASSES] + [str(len(left))])
    table(out, ["master", "control", "datapath", "left"], rows, [22, 8, 9, 5])
    out.append(f"Pins of other cells on the islands' tie nets: {len(tied_elsewhere)}"
               + (", " + ", ".join(tied_elsewhere) if tied_elsewhere else ""))
    if floating:
        out.append("Input pins of spares on no net: "
                   + ", ".join(f"{short(master)} {pin} {count}" for (master, pin), count in sorted(floating.items())))
    out.append("")

    if missed:
        judged = sum(1 for values in distances.values() if values)
        worst_lines = []
        for kind in CLASSES:
            found = [record for missed_kind, record in missed if missed_kind == kind]
            if found:
                distance, name, x, y, master = max(found, key=lambda record: record[0])
                worst_lines.append(f"{kind} worst {short(master)} {fmt(distance)} um (target {targets[kind]:g}) "
                                   f"from {name} at ({x:.2f}, {y:.2f})")
        verdict = (f"FAIL spare_reach: {len(missed)} of {judged} masters by class over the target, "
                   f"at {len(over)} islands; " + "; ".join(worst_lines))
    else:
        verdict = (f"PASS spare_reach: {len(spares)} spares in {len(islands)} islands, {total_area:.2f} um2; "
                   f"every logic cell within {args.control_um:g}/{args.datapath_um:g} um of a spare left of "
                   f"each of {len(masters)} masters")
    # A spare input on no net floats in silicon, clock pins included
    if floating:
        verdict = (f"FAIL spare_inputs: {sum(floating.values())} spare input pins on no net; " + verdict)
    out.append(verdict)
    return out, verdict, bool(missed) or bool(floating)


def fmt(value):
    return "none" if math.isinf(value) else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Census of the spare-cell islands of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--control-um", type=float, default=18.0)
    parser.add_argument("--datapath-um", type=float, default=24.0)
    args = parser.parse_args()

    # A census of an earlier run must not stand in for this one
    if os.path.exists(args.out):
        os.remove(args.out)
    # A crash must not pass for a missed target, which also exits 1
    try:
        lines, verdict, failed = census(args)
    except Unreadable as error:
        print(f"FAIL spare_census: {error}")
        return 2
    except Exception as error:
        print(f"FAIL spare_census: stopped on {type(error).__name__}: {error}")
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(verdict)
    print(f"census: {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
