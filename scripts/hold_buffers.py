#!/usr/bin/env python3
"""Hold buffers of a layout by stage, endpoint class, unit and lane stage, with their causes."""

import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

import wire_by_class

CLASSES = ["input port", "scan input", "register to register", "macro input", "clock-gate enable",
           "output port", "no endpoint"]
KIND_CLASS = {"scan_in": "scan input", "data": "register to register", "macro": "macro input",
              "clock_gate": "clock-gate enable", "output_port": "output port"}
STAGES = ["clock tree", "global route", "ECO"]
BUFFER_FIELDS = ["buffer", "master", "area_um2", "x_um", "y_um", "in_net", "out_net", "out_fanout", "hpwl_um",
                 "delay_ps", "start_kind", "start", "through_logic", "cut", "endpoints"]
ENDPOINT_FIELDS = ["endpoint", "kind", "clock", "slack_ps", "arrival_ps", "required_ps", "launch_ps", "capture_ps",
                   "capture_mid_ps", "launch_mid_ps", "startpoint", "hold_delay_ps", "holds_on_path", "leaf", "gate", "neighbour",
                   "neighbour_mid_ps", "neighbour_leaf", "neighbour_gate"]
LANE_STAGE = re.compile(r"(?:^|[._])(?:u_)?a(\d+)(?:[._]|$)")


class InputError(Exception):
    pass


def read_table(path, fields):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != fields:
            raise InputError(f"{path}: header is not {' '.join(fields)}")
        for number, line in enumerate(handle, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(fields):
                raise InputError(f"{path} line {number}: {len(values)} fields, {len(fields)} expected")
            rows.append(dict(zip(fields, values)))
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_stage_list(path):
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            values = line.split()
            if len(values) != 2:
                raise InputError(f"{path} line {number}: unparsed")
            names.add(values[0])
    return names


def number(text):
    return None if text == "NA" else float(text)


def unit_of(instance):
    parts = instance.split(".")
    if parts[0] == "u_cache" and len(parts) > 1 and parts[1].startswith("u_bank"):
        return "u_cache." + parts[1]
    return parts[0] if len(parts) > 1 else "top"


def lane_stage(instance):
    if ".u_hit_queue." in instance:
        return "hit queue (A0)"
    if ".u_request_queue." in instance:
        return "request queue (A8/A9)"
    match = LANE_STAGE.search(instance.split(".", 1)[1] if "." in instance else instance)
    return f"A{int(match.group(1))}" if match else "other"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, "  ".join(str(h).ljust(w) for h, w in zip(header, widths))]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(str(v).rjust(w) if isinstance(v, (int, float)) else str(v).ljust(w)
                               for v, w in zip(row, widths)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cts", required=True, help="hold buffers of the clock tree database")
    parser.add_argument("--grt", required=True, help="hold buffers of the global route database")
    parser.add_argument("--mode", action="append", required=True, help="NAME=DIR of one timing session")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair (ps)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lef = {"pins": defaultdict(dict), "layers": set(), "vias": set()}
        for path in args.lef:
            wire_by_class.read_lef(path, lef)
        units, _, _, nets, _ = wire_by_class.read_def(args.def_file, lef)
        routed = {net["name"]: net["length"] / units for net in nets}
        cts = read_stage_list(args.cts)
        grt = read_stage_list(args.grt)
        modes = {}
        for item in args.mode:
            name, _, folder = item.partition("=")
            buffers = read_table(f"{folder}/buffers.tsv", BUFFER_FIELDS)
            endpoints = read_table(f"{folder}/endpoints.tsv", ENDPOINT_FIELDS)
            clocks = read_table(f"{folder}/clocks.tsv", ["clock", "registers", "mean_ps"])
            modes[name] = {"buffers": {row["buffer"]: row for row in buffers},
                           "endpoints": {row["endpoint"]: row for row in endpoints},
                           "clocks": {row["clock"]: float(row["mean_ps"]) for row in clocks}}
    except (OSError, InputError, wire_by_class.ParseError, ValueError) as error:
        print(f"FAIL hold_buffers: {error}")
        return 1

    names = list(modes)
    buffers = modes[names[0]]["buffers"]
    for name in names[1:]:
        if set(modes[name]["buffers"]) != set(buffers):
            print(f"FAIL hold_buffers: modes {names[0]} and {name} list different hold buffers")
            return 1
    missing = [row["out_net"] for row in buffers.values() if row["out_net"] not in routed]
    if missing:
        print(f"FAIL hold_buffers: {len(missing)} hold buffer nets are not in the DEF, first {missing[0]}")
        return 1

    # Binding mode of each endpoint: the one with the least slack
    endpoints = {}
    for name in names:
        for pin, row in modes[name]["endpoints"].items():
            slack = number(row["slack_ps"])
            if slack is None:
                continue
            if pin not in endpoints or slack < endpoints[pin]["slack"]:
                endpoints[pin] = dict(row, mode=name, slack=slack, mean=modes[name]["clocks"].get(row["clock"]))
    for pin, row in endpoints.items():
        hold_delay = number(row["hold_delay_ps"]) or 0.0
        row["bare"] = row["slack"] - hold_delay
        row["capture"] = number(row["capture_ps"])
        row["launch"] = number(row["launch_ps"])
        row["holds"] = [] if row["holds_on_path"] == "-" else row["holds_on_path"].split(",")
        capture_mid, launch_mid = number(row["capture_mid_ps"]), number(row["launch_mid_ps"])
        row["nominal"] = None if capture_mid is None or launch_mid is None else capture_mid - launch_mid

    # Buffer rows
    records = []
    for name, row in buffers.items():
        served = [] if row["endpoints"] == "-" else row["endpoints"].split(",")
        if row["start_kind"] == "port":
            klass = "input port"
        elif served:
            kinds = Counter(KIND_CLASS[modes[names[0]]["endpoints"][pin]["kind"]] for pin in served)
            klass = kinds.most_common(1)[0][0]
        else:
            klass = "no endpoint"
        owners = Counter(unit_of(pin.split("/")[0]) if not pin.startswith("port:") else "ports" for pin in served)
        unit = owners.most_common(1)[0][0] if owners else "-"
        stage = "clock tree" if name in cts else "global route" if name in grt else "ECO"
        lane_stages = Counter(lane_stage(pin.split("/")[0]) for pin in served if pin.startswith("u_lane"))
        records.append({"buffer": name, "stage": stage, "class": klass, "unit": unit,
                        "lane_stage": lane_stages.most_common(1)[0][0] if lane_stages else "-",
                        "area": float(row["area_um2"]), "wire": routed[row["out_net"]],
                        "hpwl": float(row["hpwl_um"]), "delay": number(row["delay_ps"]),
                        "served": served, "start": row["start"], "logic": row["through_logic"] == "1",
                        "cut": row["cut"] == "1", "mixed": len({modes[names[0]]["endpoints"][p]["kind"]
                                                               for p in served}) > 1})

    report = []
    total = len(records)
    area = sum(r["area"] for r in records)
    wire = sum(r["wire"] for r in records)
    removed = cts - set(buffers)
    report.append(f"hold buffers {total}, cell area {area:.1f} um2, routed wire of their output nets "
                  f"{wire / 1000:.2f} mm (HPWL {sum(r['hpwl'] for r in records) / 1000:.2f} mm)\n"
                  f"clock tree stage listed {len(cts)}, of which {len(removed)} are gone from the layout; "
                  f"global route stage listed {len(grt)}\n"
                  f"served endpoints {len(endpoints)}; buffers whose endpoints are of mixed kinds "
                  f"{sum(r['mixed'] for r in records)}, reached through other logic {sum(r['logic'] for r in records)}, "
                  f"cone cut {sum(r['cut'] for r in records)}\n")

    # Stage by class
    rows = []
    for klass in CLASSES:
        chosen = [r for r in records if r["class"] == klass]
        if not chosen:
            continue
        counts = Counter(r["stage"] for r in chosen)
        rows.append([klass] + [counts[s] for s in STAGES] + [len(chosen), f"{100 * len(chosen) / total:.1f}",
                     f"{sum(r['area'] for r in chosen):.1f}", f"{100 * sum(r['area'] for r in chosen) / area:.1f}",
                     f"{sum(r['wire'] for r in chosen):.0f}"])
    counts = Counter(r["stage"] for r in records)
    rows.append(["all"] + [counts[s] for s in STAGES] + [total, "100.0", f"{area:.1f}", "100.0", f"{wire:.0f}"])
    report.append(table("Buffers by class and stage", ["class"] + STAGES +
                        ["buffers", "% count", "area um2", "% area", "wire um"], rows))

    # Unit by class
    units_seen = sorted({r["unit"] for r in records})
    present = [c for c in CLASSES if any(r["class"] == c for r in records)]
    rows = []
    for unit in units_seen:
        chosen = [r for r in records if r["unit"] == unit]
        counts = Counter(r["class"] for r in chosen)
        rows.append([unit] + [counts[c] for c in present] + [len(chosen), f"{sum(r['wire'] for r in chosen):.0f}"])
    report.append(table("Buffers by unit of the endpoint", ["unit"] + present + ["all", "wire um"], rows))

    # Lane stage
    rows = []
    stages = sorted({r["lane_stage"] for r in records if r["lane_stage"] != "-"},
                    key=lambda s: (int(s[1:]) if re.fullmatch(r"A\d+", s) else 99, s))
    for stage in stages:
        chosen = [r for r in records if r["lane_stage"] == stage]
        counts = Counter(r["class"] for r in chosen)
        lanes = Counter(r["unit"] for r in chosen)
        rows.append([stage, lanes["u_lane0"], lanes["u_lane1"]] + [counts[c] for c in present] + [len(chosen)])
    report.append(table("Lane buffers by pipeline stage of the endpoint", ["stage", "u_lane0", "u_lane1"] +
                        present + ["all"], rows))

    # Input ports by port group
    rows = []
    groups = Counter(re.sub(r"\[\d+\]$", "", r["start"]).rstrip("0123456789") for r in records
                     if r["class"] == "input port")
    for group, count in groups.most_common():
        rows.append([group, count])
    report.append(table("Input-port buffers by port", ["port", "buffers"], rows))

    # Shared nets against endpoint pins
    rows = []
    for klass in present:
        chosen = [r for r in records if r["class"] == klass]
        single = sum(len(r["served"]) == 1 for r in chosen)
        shared = [r for r in chosen if len(r["served"]) > 1]
        fan = [len(r["served"]) for r in shared]
        rows.append([klass, len(chosen), single, len(shared),
                     f"{statistics.mean(fan):.1f}" if fan else "-", max(fan) if fan else "-"])
    report.append(table("Buffers at one endpoint and on shared nets",
                        ["class", "buffers", "one endpoint", "shared", "mean endpoints", "most"], rows))

    # Chains per endpoint
    rows = []
    for klass in present:
        chosen = [e for e in endpoints.values() if e["holds"] and endpoint_class(e, records) == klass]
        if not chosen:
            continue
        lengths = [len(e["holds"]) for e in chosen]
        rows.append([klass, len(chosen), f"{statistics.mean(lengths):.2f}", max(lengths),
                     f"{statistics.mean(float(e['hold_delay_ps']) for e in chosen):.1f}",
                     f"{statistics.median(e['bare'] for e in chosen):.1f}",
                     f"{statistics.median(e['slack'] for e in chosen):.1f}"])
    report.append(table("Endpoints with hold buffers on the worst path (binding session)",
                        ["class", "endpoints", "mean chain", "longest", "mean hold delay ps",
                         "median slack without ps", "median slack ps"], rows))

    # Mode and corner that bind
    rows = []
    for klass in present:
        chosen = [e for e in endpoints.values() if e["holds"] and endpoint_class(e, records) == klass]
        if chosen:
            modes_seen = Counter(e["mode"] for e in chosen)
            rows.append([klass] + [modes_seen[name] for name in names])
    report.append(table("Buffered endpoints by the session with the least hold slack", ["class"] + names, rows))

    # Input ports: capture clock against the mean
    port_ends = [e for e in endpoints.values() if e["holds"] and endpoint_class(e, records) == "input port"
                 and number(e["capture_mid_ps"]) is not None and e["mean"] is not None]
    if port_ends:
        gaps = [number(e["capture_mid_ps"]) - e["mean"] for e in port_ends]
        late = sum(g > 0 for g in gaps)
        report.append(f"Input ports: {len(port_ends)} buffered port registers; capture clock minus the mean "
                      f"arrival: median {statistics.median(gaps):.1f} ps, mean {statistics.mean(gaps):.1f} ps, "
                      f"range {min(gaps):.1f} to {max(gaps):.1f} ps; {late} later than the mean; "
                      f"late capture as timed minus the mean: median "
                      f"{statistics.median(e['capture'] - e['mean'] for e in port_ends):.1f} ps. "
                      f"Median slack without the buffers {statistics.median(e['bare'] for e in port_ends):.1f} ps, "
                      f"median data delay port to register "
                      f"{statistics.median(float(e['arrival_ps']) - float(e['hold_delay_ps']) - e['mean'] for e in port_ends):.1f} ps.\n")

    # Scan: neighbour skew and leaf
    scan_ends = [e for e in endpoints.values() if e["kind"] == "scan_in" and e["holds"] and e["neighbour"] != "-"
                 and e["launch"] is not None]
    if scan_ends:
        same_leaf = [e for e in scan_ends if e["leaf"] == e["neighbour_leaf"]]
        same_gate = [e for e in scan_ends if e["gate"] == e["neighbour_gate"]]
        skews = [e["capture"] - e["launch"] for e in scan_ends]
        nominal = [e["nominal"] for e in scan_ends if e["nominal"] is not None]
        if nominal:
            report.append(f"Scan inputs: nominal skew median {statistics.median(nominal):.1f} ps, "
                          f"range {min(nominal):.1f} to {max(nominal):.1f} ps.\n")
        report.append(f"Scan inputs: {len(scan_ends)} buffered SI pins with a register neighbour; "
                      f"neighbour on the same leaf {len(same_leaf)}, same clock gate {len(same_gate)}; "
                      f"capture minus launch clock median {statistics.median(skews):.1f} ps, "
                      f"range {min(skews):.1f} to {max(skews):.1f} ps; "
                      f"median slack without buffers {statistics.median(e['bare'] for e in scan_ends):.1f} ps.\n")
        rows = []
        for label, chosen in (("same leaf", same_leaf), ("other leaf, same gate",
                              [e for e in scan_ends if e["leaf"] != e["neighbour_leaf"] and e["gate"] == e["neighbour_gate"]]),
                              ("other gate", [e for e in scan_ends if e["gate"] != e["neighbour_gate"]])):
            if chosen:
                rows.append([label, len(chosen), sum(len(e["holds"]) for e in chosen),
                             f"{statistics.median(e['capture'] - e['launch'] for e in chosen):.1f}",
                             f"{statistics.median(e['bare'] for e in chosen):.1f}"])
        report.append(table("Scan inputs by neighbour's clock", ["neighbour", "SI pins", "buffers on paths",
                            "median skew ps", "median slack without ps"], rows))

    # Register to register: skew and own delay
    data_ends = [e for e in endpoints.values() if e["holds"] and endpoint_class(e, records) == "register to register"
                 and e["launch"] is not None]
    if data_ends:
        rows = []
        for label, test in (("skew > 20 ps", lambda s: s > 20), ("skew 0..20 ps", lambda s: 0 <= s <= 20),
                            ("skew < 0 ps", lambda s: s < 0)):
            chosen = [e for e in data_ends if test(e["capture"] - e["launch"])]
            if chosen:
                rows.append([label, len(chosen), sum(len(e["holds"]) for e in chosen),
                             f"{statistics.median(e['capture'] - e['launch'] for e in chosen):.1f}",
                             f"{statistics.median(float(e['arrival_ps']) - float(e['hold_delay_ps']) - e['launch'] for e in chosen):.1f}",
                             f"{statistics.median(e['bare'] for e in chosen):.1f}"])
        report.append(table("Register to register by skew as timed (late capture minus early launch)",
                            ["skew", "endpoints", "buffers on paths", "median skew ps", "median own delay ps",
                             "median slack without ps"], rows))
        nominal = [e["nominal"] for e in data_ends if e["nominal"] is not None]
        report.append(f"Register to register: nominal skew (capture minus launch, midway between early and late) "
                      f"median {statistics.median(nominal):.1f} ps, range {min(nominal):.1f} to {max(nominal):.1f} ps, "
                      f"over 10 ps at {sum(n > 10 for n in nominal)} of {len(nominal)} endpoints.\n")

    # Savings: buffers still needed when each endpoint keeps those nearest to it that cover its
    # deficit, under the present margin and under each change
    delays = {r["buffer"]: r["delay"] for r in records}

    def needed(adjust):
        keep = set()
        for pin, e in endpoints.items():
            deficit = args.margin - adjust(pin, e) - e["bare"]
            total_delay = 0.0
            for name in e["holds"]:
                if total_delay >= deficit:
                    break
                keep.add(name)
                total_delay += delays.get(name) or 0.0
        on_paths = {name for e in endpoints.values() for name in e["holds"]}
        return len(keep) + sum(1 for r in records if r["buffer"] not in on_paths)

    same_leaf_skew = statistics.median([e["capture"] - e["launch"] for e in scan_ends
                                        if e["leaf"] == e["neighbour_leaf"]] or [0.0])
    port_pins = {pin for pin, e in endpoints.items() if endpoint_class(e, records) == "input port"}
    changes = [
        ("as built", lambda pin, e: 0.0),
        ("port registers at the mean arrival", lambda pin, e: (number(e["capture_mid_ps"]) - e["mean"])
         if pin in port_pins and number(e["capture_mid_ps"]) is not None and e["mean"] is not None else 0.0),
        ("scan neighbours on one leaf", lambda pin, e: (e["capture"] - e["launch"] - same_leaf_skew)
         if e["kind"] == "scan_in" and e["neighbour"] != "-" and e["launch"] is not None
         and e["leaf"] != e["neighbour_leaf"] else 0.0),
        ("port minimum input delay 20 ps", lambda pin, e: 20.0 if pin in port_pins else 0.0),
        ("margin 5 ps", lambda pin, e: args.margin - 5.0),
        ("margin 0 ps", lambda pin, e: args.margin),
    ]
    base = needed(changes[0][1])
    rows = [[label, needed(adjust), base - needed(adjust)] for label, adjust in changes]
    report.append(table(f"Buffers needed with sign-off's extraction (model, repair margin {args.margin:g} ps)",
                        ["change", "needed", "saved"], rows))
    report.append(f"The model keeps, for each endpoint, the buffers nearest to it on its worst hold path until they "
                  f"cover margin minus slack without buffers; {total - len({n for e in endpoints.values() for n in e['holds']})} "
                  f"buffers on no worst path are always kept.\n")

    with open(f"{args.out}/hold_buffers.txt", "w") as handle:
        handle.write("\n".join(report))
    with open(f"{args.out}/hold_buffers.tsv", "w") as handle:
        handle.write("buffer\tstage\tclass\tunit\tlane_stage\tarea_um2\twire_um\tendpoints\n")
        for r in records:
            handle.write(f"{r['buffer']}\t{r['stage']}\t{r['class']}\t{r['unit']}\t{r['lane_stage']}\t"
                         f"{r['area']:.4f}\t{r['wire']:.3f}\t{len(r['served'])}\n")
    print("\n".join(report))
    return 0


# Class of an endpoint by its worst hold path: from a port, or else by the pin
def endpoint_class(endpoint, records):
    if endpoint["startpoint"] != "-" and "/" not in endpoint["startpoint"]:
        return "input port"
    return KIND_CLASS[endpoint["kind"]]


if __name__ == "__main__":
    sys.exit(main())
