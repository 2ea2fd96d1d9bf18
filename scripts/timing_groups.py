#!/usr/bin/env python3
"""Failing endpoints of the timing at another period, grouped by pipeline stage and unit."""

import argparse
import csv
import re
import sys
from pathlib import Path

TOP = "belfry_ahf"

# The macro's own clock edge takes its inputs in this stage (the plan's lane pipeline):
# the descriptor read in A2 and the bank macros in A10.
MACRO_STAGES = {"belfry_sram_128x64": 2, "belfry_sram_256x64": 10, "belfry_sram_256x32": 10}

# Registers of a stage that carry no aN name: the verdict register is A15.
NAMED_STAGES = {"belfry_lane_filter": {"verdict_valid": 15}}

UNITS = {
    "belfry_lane": "lane",
    "belfry_cache": "cache",
    "belfry_miss": "miss unit",
    "belfry_regs": "register port and resets",
    "belfry_reset": "register port and resets",
}

COLUMNS = ["endpoint", "slack", "group", "type", "startpoint", "launch_clock", "capture_clock",
           "launch_latency", "capture_latency", "crpr", "start_arrival", "data_arrival", "required",
           "margin", "sta_clk_skew", "cell_delay", "wire_delay", "macro_delay", "hold_buffer_delay",
           "hold_buffers", "cells", "max_fanout", "max_fanout_net", "common_point", "common_latency"]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def skip_parameters(text, at):
    """Index just past a '#( ... )' block that starts at or after at, or at itself."""
    while at < len(text) and text[at].isspace():
        at += 1
    if at >= len(text) or text[at] != "#":
        return at
    at = text.index("(", at)
    depth = 0
    for index in range(at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parameter list")


def read_rtl(folder):
    """Per module: its instances {name: module} and the stage of its own stage registers."""
    sources = {}
    for path in sorted(Path(folder).glob("*.sv")):
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            sources[match.group(1)] = match.group(2)
    if TOP not in sources:
        sys.exit(f"timing_groups: no module {TOP} under {folder}")
    instances = {}
    registers = {}
    for module, body in sources.items():
        found = {}
        for other in sources:
            for match in re.finditer(r"\b%s\b" % re.escape(other), body):
                at = skip_parameters(body, match.end())
                name = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", body[at:])
                if name:
                    found[name.group(1)] = other
        instances[module] = found
        # Stage registers: aN_* variables given a non-blocking assignment, and u_aN* pipeline registers
        stages = {}
        for name, stage in re.findall(r"\b(a(\d+)_\w+)(?:\[[^\]]*\])*\s*<=", body):
            stages[name] = int(stage)
        for name, other in found.items():
            stage = re.fullmatch(r"u_a(\d+)(_\w+)?", name)
            if stage and other == "belfry_lane_register":
                stages[name] = int(stage.group(1))
        stages.update(NAMED_STAGES.get(module, {}))
        registers[module] = stages
    return instances, registers


def split_path(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def classify(name, instances, registers):
    """The group of a register or macro pin, named by its unit, lane and stage."""
    instance = name.split("/")[0]
    module = TOP
    unit = None
    lane = None
    stage = None
    for part in split_path(instance):
        base = re.sub(r"[\[$].*$", "", part)
        if base in registers.get(module, {}):
            stage = registers[module][base]
            if base in instances.get(module, {}):
                module = instances[module][base]
            break
        if base not in instances.get(module, {}):
            continue
        module = instances[module][base]
        if unit is None:
            unit = UNITS.get(module, "other")
            if module == "belfry_lane":
                lane = re.sub(r"\D", "", base)
        if module in MACRO_STAGES:
            stage = MACRO_STAGES[module]
            break
    if unit is None or (unit == "other"):
        if re.search(r"(^|\.)u_sync", instance):
            return "register port and resets"
        return "other"
    if unit == "lane":
        if stage is not None:
            return f"lane{lane} A{stage}"
        if "desc_port" in instance:
            return "register port and resets"
        if ".u_request_queue." in instance:
            return f"lane{lane} request queue (A8 to A9)"
        if ".u_admission." in instance:
            return f"lane{lane} hit queue and credits"
        return f"lane{lane} other"
    if unit == "cache":
        return f"cache A{stage}" if stage is not None else "cache arbiter and clear"
    return unit


def group_of(row, instances, registers):
    if "/" not in row["endpoint"]:
        return "to port"
    if "/" not in row["startpoint"]:
        return "from port"
    return classify(row["endpoint"], instances, registers)


def number(text):
    return float(text) if text not in ("", None) else None


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"timing_groups: {path} has columns {reader.fieldnames}")
        rows = list(reader)
    for row in rows:
        for key in COLUMNS:
            if key not in ("endpoint", "group", "type", "startpoint", "launch_clock", "capture_clock",
                           "max_fanout_net", "common_point"):
                row[key] = number(row[key])
    return rows


def order_key(group):
    match = re.fullmatch(r"lane(\d+) A(\d+)", group)
    if match:
        return (0, int(match.group(1)), int(match.group(2)), group)
    match = re.fullmatch(r"lane(\d+) .*", group)
    if match:
        return (0, int(match.group(1)), 99, group)
    match = re.fullmatch(r"cache A(\d+)", group)
    if match:
        return (1, 0, int(match.group(1)), group)
    rest = ["cache arbiter and clear", "miss unit", "register port and resets", "from port", "to port", "other"]
    return (2 + rest.index(group), 0, 0, group) if group in rest else (9, 0, 0, group)


def makeup(row):
    """Skew, estimated derate on the unshared clock, and the data path of one path."""
    launch = row["launch_latency"]
    capture = row["capture_latency"]
    # A bound set with -ignore_clock_latency sees neither.
    if launch is None or capture is None or row["type"] == "path_delay":
        return None, None
    return capture - launch, 0.05 * (launch + capture) - row["crpr"]


def fmt(value):
    return "n/a" if value is None else f"{value:.1f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report(case, side, rows, instances, registers):
    groups = {"other": []}
    for row in rows:
        groups.setdefault(group_of(row, instances, registers), []).append(row)
    header = ["group", "failing", "worst", "TNS", "skew", "derate", "cells", "wire", "macro",
              "hold buf", "depth", "fanout"]
    table = []
    worst_paths = []
    for group in sorted(groups, key=order_key):
        members = groups[group]
        if not members:
            table.append([group, 0] + ["n/a"] * (len(header) - 2))
            continue
        worst = min(members, key=lambda row: row["slack"])
        skew, derate = makeup(worst)
        table.append([group, len(members), fmt(worst["slack"]), fmt(sum(row["slack"] for row in members)),
                      fmt(skew), fmt(derate), fmt(worst["cell_delay"]), fmt(worst["wire_delay"]),
                      fmt(worst["macro_delay"]), f"{fmt(worst['hold_buffer_delay'])} ({int(worst['hold_buffers'])})",
                      int(worst["cells"]), int(worst["max_fanout"])])
        worst_paths.append([group, worst["startpoint"], worst["endpoint"], fmt(worst["launch_latency"]),
                            fmt(worst["capture_latency"]), fmt(worst["crpr"]),
                            re.sub(r"/\w+$", "", worst["common_point"]) or "n/a", fmt(worst["common_latency"])])
    title = f"{case}, {side}: {len(rows)} failing endpoints"
    lines = [title, "-" * len(title), "", simple_table(header, table), "", simple_table(["group", "worst path from", "to", "launch", "capture", "CRPR", "clock paths part after", "at"], worst_paths), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("cases", nargs="+", help="output folders of the timing runs, named CORNER_MODE")
    arguments = parser.parse_args()

    instances, registers = read_rtl(arguments.rtl)
    if not any(registers.values()):
        sys.exit("timing_groups: no stage register found in the RTL")
    print("Times in ps. skew is capture minus launch clock arrival, derate is 5% of both clock")
    print("arrivals less the CRPR credit, and cells, wire, macro and hold buf (count) make up the")
    print("worst path's data path, whose depth counts the cells after the startpoint. fanout is the")
    print("largest on that path. launch and capture are the clock arrivals at the two registers, and the")
    print("clock paths part after the last instance that they share, reached at the time given.")
    print()
    for folder in arguments.cases:
        for side in ("setup", "hold"):
            path = Path(folder) / f"{side}_failing.tsv"
            if not path.is_file():
                sys.exit(f"timing_groups: {path} is missing")
            print(report(Path(folder).name, side, read_rows(path), instances, registers))


if __name__ == "__main__":
    main()
