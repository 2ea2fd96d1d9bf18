#!/usr/bin/env python3
"""Power of a routed layout by unit and by cell kind.

Reads sign-off's per-instance power report (power/instances.tsv) and the routed DEF. Flops,
clock gates and macros keep their RTL names, so their unit is the name's module path. Every
other cell takes the unit of the nearest named cell that it feeds, found backwards through
the netlist; clock-tree cells form a unit of their own. The macros' fixed allowance from the
limits is added per instance, as sign-off adds it.

usage: power_by_unit.py INSTANCES.tsv LAYOUT.def --allowance MACRO=MW ... [--total MW]
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = ("rd_out", "rdata_out")

# Units of the table, by module path prefix; the first match wins
UNITS = [
    ("u_cache.u_bank", "cache banks"),
    ("u_cache", "cache arbiter, clear"),
    ("u_lane0.u_desc", "descriptor macros"),
    ("u_lane1.u_desc", "descriptor macros"),
    ("u_lane0.u_admission", "lane admission, hit queue"),
    ("u_lane1.u_admission", "lane admission, hit queue"),
    ("u_lane0.u_front", "lane front (A1-A8)"),
    ("u_lane1.u_front", "lane front (A1-A8)"),
    ("u_lane0.u_request_queue", "lane request queue"),
    ("u_lane1.u_request_queue", "lane request queue"),
    ("u_lane0.u_lookup", "lane lookup (A9-A12)"),
    ("u_lane1.u_lookup", "lane lookup (A9-A12)"),
    ("u_lane0.u_filter", "lane filter (A13-A15)"),
    ("u_lane1.u_filter", "lane filter (A13-A15)"),
    ("u_lane0", "lane other"),
    ("u_lane1", "lane other"),
    ("u_miss.u_replay0", "replay buffer macros"),
    ("u_miss.u_replay1", "replay buffer macros"),
    ("u_miss.u_replay_control", "replay control"),
    ("u_miss.g_lane", "park queues, slot pools"),
    ("u_miss.u_fill", "fill intake"),
    ("u_miss", "miss table, allocation, requests"),
    ("u_regs", "register port"),
    ("u_reset", "resets"),
]


def kind_of(cell, name, clock_cells):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "flops and latches"
    if name in clock_cells:
        return "clock network"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    return "combinational"


def read_def(path):
    """Components' masters, and each net's driver and loads."""
    masters = {}
    nets = []
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            if statement[0] != "-":
                raise SystemExit(f"power_by_unit: unparsed DEF statement: {' '.join(statement[:6])}")
            if section == "components":
                masters[statement[1].replace("\\", "")] = statement[2]
            else:
                net = statement[1].replace("\\", "")
                use = ""
                pins = []
                routed = False
                for index, word in enumerate(statement):
                    if word == "+":
                        routed = True
                    if word == "(" and not routed and index + 2 < len(statement):
                        pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                    if word == "+" and index + 2 < len(statement) and statement[index + 1] == "USE":
                        use = statement[index + 2]
                nets.append((net, use, pins))
            statement = []
    if not masters or not nets:
        raise SystemExit(f"power_by_unit: no components or nets in {path}")
    return masters, nets


def unit_of_path(name):
    path = name.split("$")[0]
    for prefix, unit in UNITS:
        if path.startswith(prefix) and path[len(prefix):len(prefix) + 1] in ("", ".", "[", *"0123456789"):
            return unit
    if "." in path:
        return "top"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("layout")
    parser.add_argument("--allowance", action="append", default=[], metavar="MACRO=MW")
    parser.add_argument("--total", type=float, help="sign-off's power_mw, to compare the sum with")
    parser.add_argument("--total-source", default="sign-off's",
                        help="whose total --total is, in the comparison line")
    args = parser.parse_args()

    allowance = {}
    for item in args.allowance:
        macro, value = item.split("=")
        allowance[macro] = float(value)

    masters, nets = read_def(args.layout)

    # Clock network: drivers of clock nets that are not clock gates
    clock_cells = set()
    drivers = {}
    loads = collections.defaultdict(list)
    for net, use, pins in nets:
        driver = None
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master is None:
                raise SystemExit(f"power_by_unit: net {net} names unknown instance {inst}")
            if pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUTS):
                driver = inst
        for inst, pin in pins:
            if inst != "PIN" and inst != driver:
                loads[inst].append(driver)
        if driver is not None and use == "CLOCK" and not masters[driver].startswith("ICG"):
            clock_cells.add(driver)

    # Units: named cells from their path, the rest backwards from the cells they feed
    unit = {}
    queue = collections.deque()
    for inst in masters:
        if inst in clock_cells:
            unit[inst] = "clock network"
            continue
        found = unit_of_path(inst)
        if found is not None:
            unit[inst] = found
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        for driver in loads.get(inst, ()):
            if driver is not None and driver not in unit:
                unit[driver] = unit[inst]
                queue.append(driver)

    table = collections.defaultdict(float)
    totals = collections.Counter()
    count = 0
    with open(args.instances) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_by_unit: unexpected header in {args.instances}: {header}")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise SystemExit(f"power_by_unit: unparsed line: {line.strip()}")
            name, cell = fields[0].replace("\\", ""), fields[1]
            watts = float(fields[5]) + allowance.get(cell, 0.0) / 1000.0
            if watts == 0.0:
                continue
            count += 1
            kind = kind_of(cell, name, clock_cells)
            where = unit.get(name, "ports and unattributed")
            table[(where, kind)] += watts * 1000.0
            totals[kind] += watts * 1000.0

    kinds = ["macros", "flops and latches", "clock gates", "clock network", "hold buffers",
             "buffers and inverters", "combinational"]
    units = sorted({where for where, _ in table}, key=lambda where: -sum(
        table[(where, kind)] for kind in kinds))
    width = max(len(where) for where in units) + 2
    print(f"{'unit':<{width}}" + "".join(f"{kind[:12]:>14}" for kind in kinds) + f"{'total':>10}")
    for where in units:
        row = [table[(where, kind)] for kind in kinds]
        print(f"{where:<{width}}" + "".join(f"{value:14.2f}" for value in row) + f"{sum(row):10.2f}")
    row = [totals[kind] for kind in kinds]
    print(f"{'total':<{width}}" + "".join(f"{value:14.2f}" for value in row) + f"{sum(row):10.2f}")
    print(f"instances with power: {count}")
    if args.total is not None:
        difference = sum(row) - args.total
        print(f"sum {sum(row):.2f} mW against {args.total_source} {args.total:.2f} mW ({difference:+.2f})")
        if abs(difference) > 0.01 * args.total:
            print(f"power_by_unit: the sum misses {args.total_source} total by more than 1%")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
