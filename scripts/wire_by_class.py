#!/usr/bin/env python3
"""Routed signal wire of a DEF by net class: clock, hold buffers, scan and data."""

import argparse
import json
import re
import sys
from collections import defaultdict

CLASSES = ["clock", "hold", "scan", "data"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class ParseError(Exception):
    pass


# LEF: direction and use of every macro pin, and the names of routing layers and vias
def read_lef(path, lef):
    macro = pin = block = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if block:
                if words == ["END", block]:
                    block = None
            elif words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
            elif macro is None and words[0] in ("LAYER", "VIA") and len(words) > 1 and words[-1] != ";":
                block = words[1]
                lef["layers" if words[0] == "LAYER" else "vias"].add(block)
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                lef["pins"][macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                lef["pins"][macro][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None


# DEF: statements of the sections read here, each with the line that it starts on
def statements(path, sections):
    section = None
    tokens = []
    start = 0
    declared = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                    yield section, "begin", number, int(words[1])
                elif words[0] == "UNITS":
                    yield "UNITS", "units", number, words
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if tokens:
                    raise ParseError(f"line {start}: statement without ';' before END {section}")
                yield section, "end", number, None
                section = None
                continue
            for word in words:
                if len(word) > 1 and word.endswith(";"):
                    raise ParseError(f"line {number}: unparsed token {word!r}")
                if not tokens:
                    start = number
                if word == ";":
                    yield section, "statement", start, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if section is not None:
        raise ParseError(f"no END {section}")
    missing = [name for name in sections if name not in declared and name != "VIAS"]
    if missing:
        raise ParseError("no section " + ", ".join(missing))


def parse_routing(tokens, index, line, layers, names):
    """Wire of one routing option, until the next option or the end of the net"""
    length = 0
    layer = None
    last = None
    via_seen = False
    expect_layer = True
    while index < len(tokens) and tokens[index] != "+":
        word = tokens[index]
        if word == "NEW":
            expect_layer = True
            index += 1
            continue
        if expect_layer:
            if word not in names["layers"]:
                raise ParseError(f"net at line {line}: {word} is no layer of the LEF")
            layer, last, via_seen, expect_layer = word, None, False, False
            index += 1
            continue
        if word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ParseError(f"net at line {line}: bad RECT in the routing")
            index += 7
        elif word == "VIRTUAL":
            raise ParseError(f"net at line {line}: VIRTUAL points are not read")
        elif word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ParseError(f"net at line {line}: bad point {' '.join(values)}")
            if via_seen:
                raise ParseError(f"net at line {line}: a path that goes on after a via is not read")
            point = []
            for axis, value in enumerate(values[:2]):
                if value == "*":
                    if last is None:
                        raise ParseError(f"net at line {line}: '*' in the first point of a path")
                    point.append(last[axis])
                else:
                    point.append(int(value))
            if last is not None:
                if point[0] != last[0] and point[1] != last[1]:
                    raise ParseError(f"net at line {line}: diagonal segment on {layer}")
                step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                length += step
                layers[layer] += step
            last = point
            index = close + 1
        elif word in names["vias"]:
            if last is None:
                raise ParseError(f"net at line {line}: via {word} without a point")
            via_seen = True
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
        else:
            raise ParseError(f"net at line {line}: unparsed routing token {word!r}")
    return index, length


def parse_net(tokens, line, layers, names):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"line {line}: net statement does not begin with '- name'")
    net = {"name": tokens[1], "pins": [], "use": "SIGNAL", "length": 0, "routed": False}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) == 4 and values[2:] == ["+", "SYNTHESIZED"]:
            values = values[:2]
        if len(values) != 2:
            raise ParseError(f"net at line {line}: bad connection {' '.join(values)}")
        net["pins"].append(tuple(values))
        index = close + 1
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ParseError(f"net at line {line}: unparsed token {tokens[index]!r} in net {net['name']}")
        option = tokens[index + 1]
        if option not in NET_OPTIONS:
            raise ParseError(f"net at line {line}: net option {option} is not read")
        if option in ROUTING:
            index, length = parse_routing(tokens, index + 2, line, layers, names)
            net["length"] += length
            net["routed"] = True
        else:
            if index + 2 >= len(tokens):
                raise ParseError(f"net at line {line}: {option} without a value")
            if option == "USE":
                net["use"] = tokens[index + 2]
            index += 3
    return net


def read_def(path, lef):
    units = None
    masters = {}
    ports = {}
    nets = []
    layers = defaultdict(int)
    counts = {}
    names = {"layers": lef["layers"], "vias": set(lef["vias"])}
    vias = 0
    for section, kind, line, data in statements(path, ("VIAS", "COMPONENTS", "PINS", "NETS")):
        if kind == "units":
            if len(data) != 5 or data[1:3] != ["DISTANCE", "MICRONS"] or data[4] != ";":
                raise ParseError(f"line {line}: unparsed UNITS line")
            units = int(data[3])
        elif kind == "begin":
            counts[section] = data
        elif kind == "end":
            found = {"VIAS": vias, "COMPONENTS": len(masters), "PINS": len(ports), "NETS": len(nets)}[section]
            if found != counts[section]:
                raise ParseError(f"{section}: {found} statements, {counts[section]} declared")
        elif section == "VIAS":
            if len(data) < 2 or data[0] != "-":
                raise ParseError(f"line {line}: unparsed via")
            names["vias"].add(data[1])
            vias += 1
        elif section == "COMPONENTS":
            if len(data) < 3 or data[0] != "-":
                raise ParseError(f"line {line}: unparsed component")
            masters[data[1]] = data[2]
        elif section == "PINS":
            if len(data) < 2 or data[0] != "-":
                raise ParseError(f"line {line}: unparsed pin")
            direction = "INPUT"
            for index in range(2, len(data) - 2):
                if data[index] == "+" and data[index + 1] == "DIRECTION":
                    direction = data[index + 2]
            ports[data[1]] = direction
        else:
            nets.append(parse_net(data, line, layers, names))
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS line")
    return units, masters, ports, nets, layers


def classify(nets, masters, ports, lef_pins, hold_pattern):
    """Class of every net and the rule that gave it"""
    def pin_info(instance, pin):
        if instance == "PIN":
            direction = ports.get(pin)
            if direction is None:
                raise ParseError(f"net pin PIN {pin} is not in the PINS section")
            # A block input drives its net, a block output loads it
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction), "SIGNAL", None
        master = masters.get(instance)
        if master is None:
            raise ParseError(f"net pin of {instance}, which is not in COMPONENTS")
        info = lef_pins.get(master, {}).get(pin)
        if info is None:
            raise ParseError(f"pin {pin} of {master} ({instance}) is in no LEF")
        return info["direction"], info["use"], master

    # Drivers and loads of each net, and the input nets of each instance
    drivers = {}
    loads = {}
    inputs = defaultdict(list)
    for net in nets:
        name = net["name"]
        drivers[name] = []
        loads[name] = []
        for instance, pin in net["pins"]:
            direction, use, master = pin_info(instance, pin)
            entry = (instance, pin, use, master)
            if direction == "OUTPUT":
                drivers[name].append(entry)
            else:
                loads[name].append(entry)
                if master is not None:
                    inputs[instance].append(name)

    classes = {}

    # Clock: the tree's nets as CTS marks them, nets that load only clock pins, and behind
    # them the outputs of clock gates and of cells whose every input is a clock
    for net in nets:
        name = net["name"]
        if net["use"] == "CLOCK":
            classes[name] = ("clock", "USE CLOCK")
        elif loads[name] and all(use == "CLOCK" for _, _, use, _ in loads[name]):
            classes[name] = ("clock", "clock pins only")
    changed = True
    while changed:
        changed = False
        for net in nets:
            name = net["name"]
            if name in classes or len(drivers[name]) != 1:
                continue
            instance, pin, _, master = drivers[name][0]
            if master is None:
                continue
            if master.startswith("ICG") and pin == "GCLK":
                classes[name] = ("clock", "driven by a clock gate")
                changed = True
            elif inputs[instance] and all(classes.get(source, ("",))[0] == "clock" for source in inputs[instance]):
                classes[name] = ("clock", "driven by a clock tree cell")
                changed = True

    # Hold buffers come before scan, so a buffered SI connection counts as hold
    hold = re.compile(hold_pattern)

    def is_hold(entry):
        return entry[0] != "PIN" and hold.fullmatch(entry[0]) is not None

    # Scan loads: SI of the scan flops, the lockup latches and the scan_out port buffers
    # that the scan stitch adds, and the scan_out ports
    def scan_load(entry):
        instance, pin, _, master = entry
        if master is None:
            return pin.startswith("scan_out")
        return ((pin == "SI" and master.startswith("SDF"))
                or (pin == "D" and instance.startswith("scan_lockup_"))
                or (pin == "A" and re.fullmatch(r"scan_out_\w+_buffer_\d+", instance) is not None))

    for net in nets:
        name = net["name"]
        if name in classes:
            continue
        if any(is_hold(entry) for entry in drivers[name]):
            classes[name] = ("hold", "driven by a hold buffer")
        elif any(is_hold(entry) for entry in loads[name]):
            classes[name] = ("hold", "drives a hold buffer")
        elif loads[name] and all(scan_load(entry) for entry in loads[name]):
            classes[name] = ("scan", "scan loads only")
        elif any(scan_load(entry) for entry in loads[name]):
            classes[name] = ("data", "data with a scan load")
        else:
            classes[name] = ("data", "data")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF (repeat)")
    parser.add_argument("--hold-pattern", default=r"hold\d+",
                        help="instance names of hold buffers (default: %(default)s)")
    parser.add_argument("--expect-total", type=float,
                        help="sign-off's wire_length_um; the total must be within 1%% of it")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose wire_length_um the total must meet")
    parser.add_argument("--label", help="name of the layout in the report")
    args = parser.parse_args()

    try:
        lef = {"pins": defaultdict(dict), "layers": set(), "vias": set()}
        for path in args.lef:
            read_lef(path, lef)
        units, masters, ports, nets, layers = read_def(args.def_file, lef)
        classes = classify(nets, masters, ports, lef["pins"], args.hold_pattern)
        if args.signoff_report:
            with open(args.signoff_report) as report:
                figures = json.load(report).get("figures", {})
            if "wire_length_um" not in figures:
                raise ParseError(f"no wire_length_um in {args.signoff_report}")
            args.expect_total = float(figures["wire_length_um"])
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"wire_by_class: {args.def_file}: {error}", file=sys.stderr)
        return 1

    signal = [net for net in nets if net["use"] not in ("POWER", "GROUND")]
    unrouted = [net for net in signal if not net["routed"] and len(net["pins"]) > 1]
    per_class = {name: [0, 0] for name in CLASSES}
    per_rule = defaultdict(lambda: [0, 0])
    for net in signal:
        group, rule = classes[net["name"]]
        per_class[group][0] += 1
        per_class[group][1] += net["length"]
        per_rule[(group, rule)][0] += 1
        per_rule[(group, rule)][1] += net["length"]
    total = sum(length for _, length in per_class.values())

    print(f"# Generated by scripts/wire_by_class.py from {args.def_file}")
    if args.label:
        print(f"layout {args.label}")
    print(f"{'class':<28} {'nets':>8} {'wire um':>14} {'share':>7}")
    for group in CLASSES:
        count, length = per_class[group]
        print(f"{group:<28} {count:>8} {length / units:>14.3f} {100.0 * length / total if total else 0:>6.1f}%")
        for (rule_group, rule), (rule_count, rule_length) in sorted(per_rule.items()):
            if rule_group == group and rule != group:
                print(f"  {rule:<26} {rule_count:>8} {rule_length / units:>14.3f}")
    print(f"{'total':<28} {len(signal):>8} {total / units:>14.3f}")
    bare = sum(1 for net in signal if not net["routed"])
    print(f"nets without wire: {bare}, of which {len(unrouted)} with more than one pin")
    print("by layer: " + ", ".join(f"{layer} {length / units:.3f}" for layer, length in sorted(layers.items())))

    status = 0
    if unrouted:
        print(f"error: {len(unrouted)} nets with more than one pin have no routing, first {unrouted[0]['name']}")
        status = 1
    if total == 0:
        print("error: no routed signal wire")
        status = 1
    if args.expect_total is not None:
        difference = 100.0 * (total / units - args.expect_total) / args.expect_total
        verdict = "within" if abs(difference) <= 1.0 else "outside"
        print(f"total against sign-off's {args.expect_total:.3f} um: {difference:+.3f}%, {verdict} 1%")
        if abs(difference) > 1.0:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
