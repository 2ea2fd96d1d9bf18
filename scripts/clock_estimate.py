#!/usr/bin/env python3
"""Clock nets of a routed layout: estimated wires against the extracted ones.

Reads the tables that scripts/clock_estimate.tcl writes, the routed DEF and sign-off's SPEF
of the same layout, and writes per-pin slews, per-net routed length by layer and vias, and
the per-um resistance and capacitance of the estimate and of the extraction.

Usage: clock_estimate.py --tables DIR --def FILE --spef FILE [--out DIR]
"""
import argparse
import math
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
HORIZONTAL = {"M2", "M4", "M6"}
FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_table(path):
    if not os.path.isfile(path):
        fail("missing table %s" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail("empty table %s" % path)
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
        rows.append(dict(zip(header, fields)))
    return rows


def percentiles(values, points=(0, 5, 25, 50, 75, 95, 100)):
    ordered = sorted(values)
    return [ordered[int(round(point / 100.0 * (len(ordered) - 1)))] for point in points]


# DEF wiring of the clock nets
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def def_vias(text):
    """Cut layer of each via defined in the DEF's VIAS section."""
    cuts = {}
    for name, layers in re.findall(r"^\s*-\s+(\S+).*?\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", text, re.M):
        cuts[name] = layers
    return cuts


def via_cut(name, defined):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match and int(match.group(2)) == int(match.group(1)) + 1:
        return "V%s" % match.group(1)
    if name in defined:
        return defined[name]
    fail("via %s: unknown cut layer" % name)


def parse_wiring(net, text, defined, dbu):
    """Length per layer in um, vias per cut and patch count of one net's routing."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS + ["V7", "V8"], 0)
    patches = 0
    for statement in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
        tokens = statement.split()
        if not tokens:
            fail("net %s: empty wiring statement" % net)
        layer = tokens[0]
        if layer not in lengths:
            fail("net %s: wire on layer %s" % (net, layer))
        rest = statement.split(None, 1)[1] if len(tokens) > 1 else ""
        rest = re.sub(r"^\s*TAPER\b", "", rest).strip()
        points = []
        position = 0
        while True:
            match = POINT.match(rest, position)
            if not match:
                break
            x, y = match.group(1), match.group(2)
            if x == "*":
                x = points[-1][0] if points else fail("net %s: '*' without a point before it" % net)
            if y == "*":
                y = points[-1][1] if points else fail("net %s: '*' without a point before it" % net)
            points.append((int(x), int(y)))
            position = match.end()
            while position < len(rest) and rest[position].isspace():
                position += 1
        tail = rest[position:].strip()
        if not points:
            fail("net %s: wiring without a point: %r" % (net, statement.strip()))
        for first, second in zip(points, points[1:]):
            if first[0] != second[0] and first[1] != second[1]:
                fail("net %s: diagonal wire on %s" % (net, layer))
            lengths[layer] += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / dbu
        if tail == "" or tail == ";":
            continue
        match = re.fullmatch(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)\s*;?", tail)
        if match:
            patches += 1
            continue
        match = re.fullmatch(r"(\S+)\s*;?", tail)
        if match and len(points) == 1:
            vias[via_cut(match.group(1), defined)] += 1
            continue
        fail("net %s: unparsed wiring %r" % (net, statement.strip()))
    return lengths, vias, patches


def read_def(path, wanted):
    if not os.path.isfile(path):
        fail("missing DEF %s" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        fail("%s: no UNITS DISTANCE MICRONS" % path)
    dbu = float(units.group(1))
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    defined = def_vias(vias_section.group(1)) if vias_section else {}
    nets_section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets_section:
        fail("%s: no NETS section" % path)
    body = nets_section.group(2)
    result = {}
    count = 0
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        count += 1
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        statement = match.group(2)
        header, _, wiring = statement.partition("+ ROUTED")
        for keyword in re.findall(r"\+\s*(\S+)", header):
            if keyword not in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                fail("net %s: unparsed DEF keyword + %s" % (name, keyword))
        wiring = "+ ROUTED" + wiring if wiring else ""
        if re.search(r"\+\s*(?!ROUTED)\w+", wiring):
            fail("net %s: unparsed DEF keyword in its wiring" % name)
        result[name] = parse_wiring(name, wiring, defined, dbu)
    if count != int(nets_section.group(1)):
        fail("%s: %d nets read, the NETS section says %s" % (path, count, nets_section.group(1)))
    missing = sorted(wanted - set(result))
    if missing:
        fail("%d clock nets not in the DEF, first %s" % (len(missing), missing[0]))
    return result


# SPEF of the clock nets: total, ground and coupling capacitance in fF, resistance in ohm
def read_spef(path, wanted):
    if not os.path.isfile(path):
        fail("missing SPEF %s" % path)
    names = {}
    nets = {}
    scale_c = scale_r = None
    current = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if current is None:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) != 3:
                        fail("%s:%d: unparsed %r" % (path, number, line))
                    name = names.get(fields[1], fields[1])
                    if name in wanted:
                        current = nets.setdefault(name, {"total": float(fields[2]) * scale_c, "ground": 0.0,
                                                         "coupling": 0.0, "resistance": 0.0, "segments": 0})
                    else:
                        current = False
                    section = None
                    continue
                if line.startswith("*C_UNIT"):
                    scale_c = {"PF": 1e3, "FF": 1.0}.get(line.split()[2]) * float(line.split()[1])
                elif line.startswith("*R_UNIT"):
                    scale_r = {"OHM": 1.0, "KOHM": 1e3}.get(line.split()[2]) * float(line.split()[1])
                elif line[0] == "*" and line[1].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.replace("\\", "")
                elif line.startswith("*PORTS"):
                    section = "*PORTS"
                elif section == "*PORTS" and re.fullmatch(r"\S+ [IOB]", line):
                    pass
                elif not line.startswith("*") and not line.startswith('"'):
                    fail("%s:%d: unparsed %r" % (path, number, line))
                continue
            if line == "*END":
                current = None
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                continue
            if current is False:
                if line[0] not in "*0123456789":
                    fail("%s:%d: unparsed %r" % (path, number, line))
                continue
            fields = line.split()
            if section == "*CONN" and fields[0] in ("*I", "*P"):
                continue
            if section == "*CAP" and len(fields) == 3:
                current["ground"] += float(fields[2]) * scale_c
            elif section == "*CAP" and len(fields) == 4:
                current["coupling"] += float(fields[3]) * scale_c
            elif section == "*RES" and len(fields) == 4:
                current["resistance"] += float(fields[3]) * scale_r
                current["segments"] += 1
            else:
                fail("%s:%d: unparsed %r" % (path, number, line))
    if scale_c is None or scale_r is None:
        fail("%s: no *C_UNIT or *R_UNIT" % path)
    return nets


def fit(rows, target, layers, weights=None):
    """Non-negative per-um values of each layer that best give target from the lengths."""
    matrix = numpy.array([[row["lengths"][layer] for layer in layers] for row in rows])
    values = numpy.array([target(row) for row in rows])
    if weights is not None:
        matrix = matrix * weights[:, None]
        values = values * weights
    active = list(range(len(layers)))
    while True:
        solution = numpy.zeros(len(layers))
        solution[active] = numpy.linalg.lstsq(matrix[:, active], values, rcond=None)[0]
        negative = [index for index in active if solution[index] < 0]
        if not negative:
            return dict(zip(layers, solution))
        active.remove(negative[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    out = args.out or args.tables

    wire_rc = {row["item"]: (float(row["resistance_ohm_per_um"]), float(row["capacitance_ff_per_um"]))
               for row in read_table(os.path.join(args.tables, "wire_rc.tsv"))}
    nets = {row["net"]: row for row in read_table(os.path.join(args.tables, "nets.tsv"))}
    pins = read_table(os.path.join(args.tables, "pins.tsv"))
    caps = {row["net"]: row for row in read_table(os.path.join(args.tables, "wire_caps.tsv"))}
    if set(caps) != set(nets):
        fail("wire_caps.tsv and nets.tsv name different nets")
    labels = [key[len("slew_"):-len("_ps")] for key in pins[0] if key.startswith("slew_")]
    if "estimated" not in labels or "routed" not in labels:
        fail("pins.tsv has no estimated or routed slews")

    loaded = {name for name, row in nets.items() if int(row["fanout"]) > 0}
    wiring = read_def(args.def_file, loaded)
    extracted = read_spef(args.spef, loaded)

    # Per net
    h_res, h_cap = wire_rc["M4"]
    v_res, v_cap = wire_rc["M5"]
    rows = []
    for name in sorted(loaded):
        if name not in extracted:
            fail("net %s has no SPEF entry" % name)
        spef = extracted[name]
        if abs(spef["ground"] + spef["coupling"] - spef["total"]) > 1e-3 * max(spef["total"], 1e-3):
            fail("net %s: SPEF capacitance %.4f fF is not its parts' sum" % (name, spef["total"]))
        routed_cap = float(caps[name]["routed_ff"])
        if abs(routed_cap - spef["total"]) > max(0.01 * spef["total"], 0.01):
            fail("net %s: timing read %.3f fF, the SPEF gives %.3f fF, so it is not annotated"
                 % (name, routed_cap, spef["total"]))
        lengths, vias, patches = wiring[name]
        steiner_h = float(caps[name]["steiner_h_ff"])
        steiner_v = float(caps[name]["steiner_v_ff"])
        steiner = steiner_h + steiner_v
        scale = float(caps[name]["kind_ff"]) / steiner if steiner > 0.05 else 1.0
        if abs(scale - 1.0) < 0.01:
            kind, (net_h_res, net_v_res) = "clock", (h_res, v_res)
        elif abs(scale - 2.0) < 0.02:
            kind, (net_h_res, net_v_res) = "signal", (wire_rc["signal"][0], wire_rc["signal"][0])
        else:
            fail("net %s: estimated as neither a clock nor a signal net" % name)
        net_h_cap, net_v_cap = (h_cap, v_cap) if kind == "clock" else (wire_rc["signal"][1],) * 2
        expected = net_h_cap * steiner_h + net_v_cap * steiner_v
        if abs(expected - float(caps[name]["estimated_ff"])) > max(0.02 * expected, 0.01):
            fail("net %s: estimated %.3f fF, its Steiner lengths give %.3f fF"
                 % (name, float(caps[name]["estimated_ff"]), expected))
        via_resistance = sum(count * wire_rc[cut][0] for cut, count in vias.items() if cut in wire_rc)
        rows.append({
            "net": name, "info": nets[name], "lengths": lengths, "vias": vias, "patches": patches,
            "routed": sum(lengths.values()), "steiner": steiner,
            "steiner_h": steiner_h, "steiner_v": steiner_v, "hpwl": float(nets[name]["hpwl_um"]),
            "estimated_cap": float(caps[name]["estimated_ff"]),
            "estimated_res": net_h_res * steiner_h + net_v_res * steiner_v, "kind": kind,
            "via_resistance": via_resistance, **spef,
        })
    routed_rows = [row for row in rows if row["routed"] > 0]

    with open(os.path.join(out, "net_wires.tsv"), "w") as handle:
        handle.write("# Generated by scripts/clock_estimate.py\n")
        handle.write("\t".join(["net", "kind", "driver", "fanout", "rule", "hpwl_um", "steiner_um", "routed_um"]
                               + ["%s_um" % layer for layer in LAYERS] + CUTS + ["patches", "spef_ff",
                               "ground_ff", "coupling_ff", "spef_ohm", "via_ohm", "estimated_ff",
                               "estimated_ohm"]) + "\n")
        for row in rows:
            info = row["info"]
            handle.write("\t".join([row["net"], row["kind"], info["driver_cell"], info["fanout"], info["nondefault"],
                                    "%.2f" % row["hpwl"], "%.2f" % row["steiner"], "%.2f" % row["routed"]]
                                   + ["%.2f" % row["lengths"][layer] for layer in LAYERS]
                                   + [str(row["vias"][cut]) for cut in CUTS]
                                   + [str(row["patches"])]
                                   + ["%.3f" % row[key] for key in ("total", "ground", "coupling",
                                                                      "resistance", "via_resistance",
                                                                      "estimated_cap", "estimated_res")])
                         + "\n")

    report = []
    say = report.append

    kinds = (("trunk nets, priced as clock", [row for row in routed_rows if row["kind"] == "clock"]),
             ("leaf nets, priced as signal", [row for row in routed_rows if row["kind"] == "signal"]))

    # Per-um values
    say("Per-um values, ohm/um and fF/um")
    say("  estimate, set_wire_rc -clock -layers {M4 M5}: horizontal (M4) %.2f ohm %.4f fF, "
        "vertical (M5) %.2f ohm %.4f fF, mean %.2f ohm %.4f fF"
        % (h_res, h_cap, v_res, v_cap, *wire_rc["clock_average"]))
    say("  estimate of nets priced as signal (set_wire_rc -signal): %.2f ohm %.4f fF" % wire_rc["signal"])
    groups = kinds + (("nondefault rule", [row for row in routed_rows if row["info"]["nondefault"] != "-"]),
                      ("default rule", [row for row in routed_rows if row["info"]["nondefault"] == "-"]))
    fitted = {}
    for label, subset in groups:
        if len(subset) < 3 * len(FIT_LAYERS):
            say("  extracted, %s: %d nets, too few to fit by layer" % (label, len(subset)))
            continue
        total = fit(subset, lambda row: row["total"], FIT_LAYERS)
        ground = fit(subset, lambda row: row["ground"], FIT_LAYERS)
        resistance = fit(subset, lambda row: row["resistance"] - row["via_resistance"], FIT_LAYERS)
        fitted[label] = total
        say("  extracted, %s (%d nets), by layer, least squares over the nets' routed lengths:"
            % (label, len(subset)))
        for layer in FIT_LAYERS:
            length = sum(row["lengths"][layer] for row in subset)
            say("    %s: %6.2f ohm, %.4f fF with coupling, %.4f fF without (%8.1f um); layer table %.2f ohm %.4f fF"
                % (layer, resistance[layer], total[layer], ground[layer], length, *wire_rc[layer]))
        length = sum(row["routed"] for row in subset)
        say("    whole nets: %.4f fF/um with coupling, %.4f fF/um without, %.2f ohm/um with vias, "
            "%.2f ohm/um without, over %.0f um routed"
            % (sum(row["total"] for row in subset) / length, sum(row["ground"] for row in subset) / length,
               sum(row["resistance"] for row in subset) / length,
               sum(row["resistance"] - row["via_resistance"] for row in subset) / length, length))

    # Layers, vias and detours
    for label, subset in kinds + (("all clock nets", routed_rows),):
        say("")
        say("Routed wire, %s (%d nets)" % (label, len(subset)))
        routed_total = sum(row["routed"] for row in subset)
        steiner_total = sum(row["steiner"] for row in subset)
        say("  " + "  ".join("%s %.0f um (%.1f%%)" % (layer, sum(row["lengths"][layer] for row in subset),
                                                     100.0 * sum(row["lengths"][layer] for row in subset) / routed_total)
                             for layer in LAYERS[1:]))
        say("  routed %.0f um, Steiner %.0f um (routed/Steiner %.3f), HPWL %.0f um"
            % (routed_total, steiner_total, routed_total / steiner_total, sum(row["hpwl"] for row in subset)))
        detours = [row["routed"] / row["steiner"] for row in subset if row["steiner"] > 5.0]
        say("  routed/Steiner per net over 5 um, percentiles 0 5 25 50 75 95 100: %s"
            % " ".join("%.3f" % value for value in percentiles(detours)))
        say("  vias " + "  ".join("%s %d" % (cut, sum(row["vias"][cut] for row in subset)) for cut in CUTS)
            + ", %.2f V1 per load" % (sum(row["vias"]["V1"] for row in subset)
                                      / sum(int(row["info"]["fanout"]) for row in subset)))
        via_total = sum(row["via_resistance"] for row in subset)
        wire_total = sum(row["resistance"] for row in subset)
        say("  vias give %.0f of %.0f ohm summed over the segments (%.1f%%)"
            % (via_total, wire_total, 100.0 * via_total / wire_total))
        say("  extracted / estimated: C %.3f with coupling, %.3f without; R %.3f with vias, %.3f without"
            % (sum(row["total"] for row in subset) / sum(row["estimated_cap"] for row in subset),
               sum(row["ground"] for row in subset) / sum(row["estimated_cap"] for row in subset),
               wire_total / sum(row["estimated_res"] for row in subset),
               (wire_total - via_total) / sum(row["estimated_res"] for row in subset)))
        horizontal = sum(row["lengths"][layer] for row in subset for layer in HORIZONTAL)
        vertical = routed_total - horizontal
        steiner_h = sum(row["steiner_h"] for row in subset)
        steiner_v = sum(row["steiner_v"] for row in subset)
        if label in fitted and steiner_h > 0 and steiner_v > 0:
            cap_h = sum(fitted[label][layer] * row["lengths"][layer] for row in subset for layer in FIT_LAYERS
                        if layer in HORIZONTAL)
            cap_v = sum(fitted[label][layer] * row["lengths"][layer] for row in subset for layer in FIT_LAYERS
                        if layer not in HORIZONTAL)
            say("  per Steiner um: horizontal %.3f um routed, %.4f fF; vertical %.3f um routed, %.4f fF; "
                "%.2f ohm with vias over both"
                % (horizontal / steiner_h, cap_h / steiner_h, vertical / steiner_v, cap_v / steiner_v,
                   wire_total / steiner_total))

    # Slews per pin
    by_net = {row["net"]: row for row in rows}
    with open(os.path.join(out, "pin_slews.tsv"), "w") as handle:
        handle.write("# Generated by scripts/clock_estimate.py\n")
        handle.write("\t".join(["pin", "net", "direction"] + ["%s_ps" % label for label in labels]
                               + ["routed_over_%s" % label for label in labels if label != "routed"]) + "\n")
        for pin in pins:
            slews = {label: float(pin["slew_%s_ps" % label]) for label in labels}
            handle.write("\t".join([pin["pin"], pin["net"], pin["direction"]]
                                   + ["%.2f" % slews[label] for label in labels]
                                   + ["%.4f" % (slews["routed"] / slews[label]) for label in labels
                                      if label != "routed"]) + "\n")
    say("")
    say("Slew at every clock-net pin, routed over estimated (%d pins); percentiles 0 5 25 50 75 95 99 100"
        % len(pins))
    kind_of = {row["net"]: row["kind"] for row in rows}
    steiner_of = {row["net"]: row["steiner"] for row in rows}
    for label in labels:
        if label == "routed":
            continue
        selections = (("all pins", lambda pin: True),
                      ("routed >= 30 ps", lambda pin: float(pin["slew_routed_ps"]) >= 30.0),
                      ("%s >= 40 ps" % label, lambda pin: float(pin["slew_%s_ps" % label]) >= 40.0),
                      ("nets of 40 um or more", lambda pin: steiner_of.get(pin["net"], 0.0) >= 40.0))
        for kind in ("clock", "signal"):
            for selection, chosen in selections:
                ratios = [float(pin["slew_routed_ps"]) / float(pin["slew_%s_ps" % label]) for pin in pins
                          if kind_of.get(pin["net"]) == kind and chosen(pin)]
                if len(ratios) < 2:
                    continue
                mean = sum(ratios) / len(ratios)
                deviation = math.sqrt(sum((ratio - mean) ** 2 for ratio in ratios) / len(ratios))
                say("  %-9s %-6s %-22s %5d pins: mean %.3f sd %.3f, %s"
                    % (label, "trunk" if kind == "clock" else "leaf", selection, len(ratios), mean, deviation,
                       " ".join("%.3f" % value for value in percentiles(ratios, (0, 5, 25, 50, 75, 95, 99, 100)))))
        top = sorted(pins, key=lambda pin: float(pin["slew_%s_ps" % label]), reverse=True)[0]
        say("  %-9s largest %.1f ps at %s (routed %.1f ps)"
            % (label, float(top["slew_%s_ps" % label]), top["pin"], float(top["slew_routed_ps"])))
    top = sorted(pins, key=lambda pin: float(pin["slew_routed_ps"]), reverse=True)[0]
    say("  routed    largest %.1f ps at %s" % (float(top["slew_routed_ps"]), top["pin"]))
    unloaded = sorted(set(nets) - loaded)
    if unloaded:
        say("  nets without loads, not compared: %s" % " ".join(unloaded))

    def pin_table(title, chosen):
        say("")
        say(title)
        say("  %-36s %-26s %6s %6s %6s %6s %7s %7s %5s %4s %s"
            % ("pin", "net", "est", "corr", "routed", "ratio", "Steiner", "routed", "M2M3", "fan", "driver"))
        for pin in chosen:
            row = by_net[pin["net"]]
            info = row["info"]
            corrected = float(pin["slew_corrected_ps"]) if "corrected" in labels else float("nan")
            say("  %-36s %-26s %6.1f %6.1f %6.1f %6.3f %7.1f %7.1f %5.1f %4s %s"
                % (pin["pin"][-36:], pin["net"][-26:], float(pin["slew_estimated_ps"]), corrected,
                   float(pin["slew_routed_ps"]), float(pin["slew_routed_ps"]) / float(pin["slew_estimated_ps"]),
                   row["steiner"], row["routed"], row["lengths"]["M2"] + row["lengths"]["M3"], info["fanout"],
                   info["driver_cell"]))

    compared = [pin for pin in pins if pin["net"] in by_net]
    worst_ratio = sorted([pin for pin in compared if float(pin["slew_routed_ps"]) >= 30.0],
                         key=lambda pin: float(pin["slew_routed_ps"]) / float(pin["slew_estimated_ps"]), reverse=True)
    pin_table("Worst 20 pins by routed/estimated, of those routed at 30 ps or more (um)", worst_ratio[:20])
    worst_routed = sorted(compared, key=lambda pin: float(pin["slew_routed_ps"]), reverse=True)
    pin_table("Worst 20 pins by routed slew (um)", worst_routed[:20])

    text = "\n".join(report) + "\n"
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print("FAIL clock_estimate: %s" % error, file=sys.stderr)
        sys.exit(1)
