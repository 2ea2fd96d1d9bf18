#!/usr/bin/env python3
"""Applies the foundry's late kit update to the installed ASAP7 kit.

Writes Liberty without the banned cells, the flow's layer RC and the OpenRCX rules with
the wire capacitance of M1 to M7 raised by the update's factor, and a record of both.

In the OpenRCX rules, every row of an OVER, UNDER, OVERUNDER or DIAGUNDER table holds
spacing, coupling capacitance, fringe capacitance and resistance per unit length, so we
scale the second and third column of the tables of wires on Metal 1 to 7. RESOVER tables
hold two spacings and a resistance and stay as they are, as do widths and every table of
Metal 8 and up. On the installed rules that scales 1229 coupling and 1821 fringe values in
2005 rows of 210 tables; update.txt gives the counts per layer.

Usage: kit_update.py --platform DIR --layer-rc FILE --out DIR [--jobs N] LIBRARY...
"""
import argparse
import gzip
import hashlib
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

FACTOR = 1.1
SCALED_LAYERS = range(1, 8)
KEPT_LAYERS = (8, 9)
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VTS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
LIBRARY_NAME = re.compile(r"^asap7sc7p5t_(%s)_(%s)_(%s)_nldm_\d+\.lib(\.gz)?$"
                          % ("|".join(FAMILIES), "|".join(VTS), "|".join(CORNERS)))

# Bans that must find cells in each library of a family
REQUIRED = {
    "INVBUF": ("inverter xp33", "inverter xp67", "buffer xp67"),
    "AO": ("AOI333",),
    "OA": ("OAI333",),
}
REQUIRED_SLVT = {"SEQ": ("SLVT flip-flop",)}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]|"|/\*', re.S)
HEADER = re.compile(r'(\w+)\s*\(\s*"?([^()"]*?)"?\s*\)\s*$')
WEAK_DRIVE = re.compile(r"xp(33|67)_")


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


def number(value):
    return "%.9g" % value


# Liberty groups
def groups(text, begin, end, depth):
    """Groups at the given brace depth within text[begin:end], as (kind, name, start, open, close)."""
    found = []
    level = 0
    opened = []
    for match in TOKEN.finditer(text, begin, end):
        token = match.group()
        if token == "{":
            level += 1
            opened.append(match.start())
        elif token == "}":
            if level == 0:
                fail("unbalanced '}' at offset %d" % match.start())
            brace = opened.pop()
            if level == depth:
                line_start = text.rfind("\n", begin, brace) + 1
                header = HEADER.search(text, line_start, brace)
                if not header:
                    fail("group without a header at offset %d: %r" % (brace, text[line_start:brace + 1]))
                found.append((header.group(1), header.group(2), line_start, brace, match.start()))
            level -= 1
        elif token in ('"', "/*"):
            fail("unterminated %s at offset %d" % ("string" if token == '"' else "comment", match.start()))
    if level != 0:
        fail("%d groups left open at the end" % level)
    return found


def top_text(text, begin, end):
    """Body of a group without its nested groups."""
    parts = []
    position = begin
    for _, _, start, _, close in groups(text, begin, end, 1):
        parts.append(text[position:start])
        position = close + 1
    parts.append(text[position:end])
    return "".join(parts)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def inverter_or_buffer(text, open_brace, close_brace):
    inputs = []
    outputs = []
    for kind, name, _, pin_open, pin_close in groups(text, open_brace + 1, close_brace, 1):
        if kind != "pin":
            continue
        body = top_text(text, pin_open + 1, pin_close)
        direction = attribute(body, "direction")
        if direction == "input":
            inputs.append(name)
        elif direction == "output":
            outputs.append((name, (attribute(body, "function") or "").replace(" ", "")))
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0][1]
    if function in ("!%s" % inputs[0], "(!%s)" % inputs[0]):
        return "inverter"
    if function in (inputs[0], "(%s)" % inputs[0]):
        return "buffer"
    return None


def flip_flop(text, open_brace, close_brace):
    if not re.search(r"\bff(_bank)?\s*\(", text[open_brace:close_brace]):
        return False
    return any(kind in ("ff", "ff_bank") for kind, _, _, _, _ in groups(text, open_brace + 1, close_brace, 1))


def ban(text, name, open_brace, close_brace, vt):
    """The ban that a cell falls under, or None."""
    if name.startswith(("AOI333", "OAI333")):
        return name[:6]
    drive = WEAK_DRIVE.search(name)
    if drive:
        kind = inverter_or_buffer(text, open_brace, close_brace)
        if kind:
            return "%s xp%s" % (kind, drive.group(1))
    if vt == "SLVT" and flip_flop(text, open_brace, close_brace):
        return "SLVT flip-flop"
    return None


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def update_library(source, target, source_label):
    """Writes one Liberty file without its banned cells; returns [(cell, ban)]."""
    name = os.path.basename(source)
    family, vt, corner = LIBRARY_NAME.match(name).group(1, 2, 3)
    text = read_library(source)
    try:
        libraries = groups(text, 0, len(text), 1)
        if [kind for kind, *_ in libraries] != ["library"]:
            fail("expected one library group, found %s" % [kind for kind, *_ in libraries])
        _, _, _, library_open, library_close = libraries[0]
        cells = [group for group in groups(text, library_open + 1, library_close, 1) if group[0] == "cell"]
    except KitError as error:
        fail("%s: %s" % (source, error))
    if not cells:
        fail("%s: no cells" % source)

    removed = []
    spans = []
    for _, cell, start, open_brace, close_brace in cells:
        reason = ban(text, cell, open_brace, close_brace, vt)
        if reason:
            removed.append((cell, reason))
            line_end = text.find("\n", close_brace)
            spans.append((start, len(text) if line_end < 0 else line_end + 1))

    wanted = REQUIRED.get(family, ()) + (REQUIRED_SLVT.get(family, ()) if vt == "SLVT" else ())
    found = {reason for _, reason in removed}
    missing = [reason for reason in wanted if reason not in found]
    if missing:
        fail("%s: no cell matches the ban on %s" % (source, ", ".join(missing)))

    parts = ["/* Generated by scripts/kit_update.py from %s: the late kit update removes %d cells"
             " (%s). Do not edit. */\n" % (source_label, len(removed), " ".join(cell for cell, _ in removed) or "none")]
    position = 0
    for start, end in spans:
        parts.append(text[position:start])
        position = end
    parts.append(text[position:])
    data = "".join(parts).encode("latin-1")
    temporary = target + ".tmp"
    if target.endswith(".gz"):
        with open(temporary, "wb") as handle:
            handle.write(gzip.compress(data, compresslevel=6, mtime=0))
    else:
        with open(temporary, "wb") as handle:
            handle.write(data)
    os.replace(temporary, target)
    return name, family, vt, corner, len(cells), removed


# Layer RC of the flow
def scale_rc_line(line, report):
    words = line.split()
    if not words or words[0] not in ("set_layer_rc", "set_wire_rc") or "-capacitance" not in words:
        return line
    index = words.index("-capacitance") + 1
    if words[0] == "set_layer_rc":
        if "-layer" not in words:
            return line
        layer = words[words.index("-layer") + 1]
        match = re.fullmatch(r"M(\d+)", layer)
        if not match or int(match.group(1)) not in SCALED_LAYERS:
            report.append((layer, words[index], words[index], "unchanged"))
            return line
    else:
        kinds = [word[1:] for word in words if word in ("-signal", "-clock")]
        layer = "set_wire_rc -" + "/".join(kinds or ["all"])
    old = words[index]
    words[index] = number(float(old) * FACTOR)
    report.append((layer, old, words[index], "x%g" % FACTOR))
    indent = line[:len(line) - len(line.lstrip())]
    return indent + " ".join(words) + "\n"


def update_layer_rc(flow_rc, platform_rc, target, labels):
    report = []
    lines = []
    sourced = False
    with open(flow_rc) as handle:
        flow_lines = handle.readlines()
    for line in flow_lines:
        if re.match(r"\s*source\s+\S*setRC\.tcl\s*$", line):
            sourced = True
            lines.append("# From %s\n" % labels[1])
            with open(platform_rc) as handle:
                lines.extend(scale_rc_line(platform_line, report) for platform_line in handle)
            lines.append("\n# From %s\n" % labels[0])
        else:
            lines.append(scale_rc_line(line, report))
    if not sourced:
        fail("%s does not source the platform's setRC.tcl" % flow_rc)
    layers = {layer for layer, _, _, action in report if action != "unchanged"}
    missing = ["M%d" % layer for layer in SCALED_LAYERS if "M%d" % layer not in layers]
    if missing:
        fail("layer RC: no capacitance found for %s" % " ".join(missing))
    header = ("# Generated by scripts/kit_update.py from %s and %s: capacitance of M1 to M7 x%g,"
              " M8 and M9 unchanged. Do not edit.\n" % (labels[0], labels[1], FACTOR))
    write_text(target, header + "".join(lines))
    return report


# OpenRCX rules
def update_rules(source, target, label):
    with open(source) as handle:
        lines = handle.readlines()
    counts = {}
    output = []
    metal = None
    kind = None
    rows = 0
    for number_line, line in enumerate(lines, 1):
        words = line.split()
        where = "%s:%d" % (source, number_line)
        if rows:
            if len(words) != 4:
                fail("%s: expected four values in a table row: %r" % (where, line))
            try:
                values = [float(word) for word in words]
            except ValueError:
                fail("%s: not a number in a table row: %r" % (where, line))
            rows -= 1
            entry = counts[metal]
            if kind == "RESOVER" or metal not in SCALED_LAYERS:
                entry["kept"] += 1
                output.append(line)
                continue
            entry["rows"] += 1
            entry["coupling"] += values[1] != 0
            entry["fringe"] += values[2] != 0
            words[1] = number(values[1] * FACTOR)
            words[2] = number(values[2] * FACTOR)
            output.append(" ".join(words) + "\n")
            continue

        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b", line)
        if header:
            metal = int(header.group(1))
            kind = header.group(2)
            if kind == "OVER" and " UNDER " in line:
                kind = "OVERUNDER"
        elif words[:1] == ["DIST"]:
            match = re.match(r"DIST count (\d+) width \S+\s*$", line)
            if not match or metal is None:
                fail("%s: unparsed table start: %r" % (where, line))
            rows = int(match.group(1))
            entry = counts.setdefault(metal, {"tables": 0, "scaled": 0, "rows": 0, "coupling": 0, "fringe": 0,
                                              "kept": 0})
            entry["tables"] += 1
            entry["scaled"] += kind != "RESOVER" and metal in SCALED_LAYERS
        elif words and words[0] not in ("Extraction", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel",
                                        "END", "WIDTH"):
            fail("%s: unparsed line: %r" % (where, line))
        output.append(line)
    if rows:
        fail("%s: the last table is cut short" % source)
    missing = [layer for layer in list(SCALED_LAYERS) + list(KEPT_LAYERS) if not counts.get(layer, {}).get("tables")]
    if missing:
        fail("%s: no tables for Metal %s" % (source, " ".join(map(str, missing))))
    header = ("# Generated by scripts/kit_update.py from %s: coupling and fringe capacitance of"
              " Metal 1 to 7 x%g, resistance, spacing and Metal 8 and up unchanged. Do not edit.\n"
              % (label, FACTOR))
    write_text(target, header + "".join(output))
    return counts


def write_text(target, text):
    temporary = target + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, target)


# Platform's library lists
def platform_libraries(platform):
    """Standard-cell Liberty names of the WC, TC and BC NLDM lists in every Vt."""
    with open(os.path.join(platform, "config.mk")) as handle:
        text = handle.read().replace("\\\n", " ")
    names = set()
    for corner in ("WC", "TC", "BC"):
        match = re.search(r"^export\s+%s_NLDM_LIB_FILES_T\s*=(.*)$" % corner, text, re.M)
        if not match:
            fail("platform config.mk has no %s_NLDM_LIB_FILES_T" % corner)
        for word in match.group(1).split():
            for tag in ("L", "R", "SL"):
                names.add(os.path.basename(word).replace("PLACEHOLDER", tag))
    return names


def digest(paths, options):
    hasher = hashlib.sha256(options.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Applies the late kit update to the installed ASAP7 kit.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    library_dir = os.path.join(platform, "lib", "NLDM")
    platform_rc = os.path.join(platform, "setRC.tcl")
    rules = os.path.join(platform, "rcx_patterns.rules")
    flow_rc = os.path.abspath(args.layer_rc)
    out = os.path.abspath(args.out)
    record = os.path.join(out, "update.txt")

    bad = [name for name in args.libraries if not LIBRARY_NAME.match(name)]
    if bad:
        fail("not a standard-cell Liberty name: %s" % " ".join(bad))
    expected = platform_libraries(platform)
    given = set(args.libraries)
    if given != expected:
        fail("the libraries given differ from the platform's lists: missing %s, extra %s"
             % (" ".join(sorted(expected - given)) or "none", " ".join(sorted(given - expected)) or "none"))
    sources = [os.path.join(library_dir, name) for name in sorted(given)]
    inputs = [os.path.abspath(__file__), flow_rc, platform_rc, rules] + sources
    for path in inputs:
        if not os.path.isfile(path):
            fail("missing input %s" % path)

    # Content digest, so that a touched but unchanged input does not rebuild the kit
    stamp = "input digest sha256 %s" % digest(inputs, "factor %g" % FACTOR)
    outputs = [os.path.join(out, "lib", os.path.basename(path)) for path in sources]
    outputs += [os.path.join(out, name) for name in ("layer_rc.tcl", "rcx_patterns.rules", "removed_cells.txt")]
    if os.path.isfile(record) and all(os.path.isfile(path) for path in outputs):
        with open(record) as handle:
            if stamp in handle.read():
                print("kit: %s is up to date" % out)
                return 0

    if os.path.exists(record):
        os.remove(record)
    os.makedirs(os.path.join(out, "lib"), exist_ok=True)
    report = []
    report.append("# Generated by scripts/kit_update.py from %s and %s. Do not edit." % (platform, flow_rc))
    report.append(stamp)
    report.append("")
    report.append("Flip-flops are the cells with an ff or ff_bank group in their Liberty. Latches (DHL, DLL)")
    report.append("and clock gates (ICG) have latch or statetable groups and stay in the SLVT library.")
    report.append("Inverters and buffers are the xp33 and xp67 cells with one input, one output and the")
    report.append("function A or !A (INVxp33, INVxp67, HB1xp67 to HB4xp67). The kit has no xp33 buffer.")
    report.append("")

    # Liberty
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(update_library, path, os.path.join(out, "lib", os.path.basename(path)), path)
                   for path in sources]
        results = [future.result() for future in futures]
    total = 0
    report.append("Liberty: cells removed per file (of cells in the file)")
    listing = ["# Generated by scripts/kit_update.py from the Liberty in %s. Do not edit." % library_dir,
               "# file cell ban"]
    for name, family, vt, corner, count, removed in results:
        total += len(removed)
        report.append("  %-48s %3d of %3d  %s" % (name, len(removed), count, " ".join(cell for cell, _ in removed)))
        listing.extend("%s %s %s" % (name, cell, reason.replace(" ", "_")) for cell, reason in removed)
    report.append("  %d cells removed from %d files" % (total, len(results)))
    write_text(os.path.join(out, "removed_cells.txt"), "\n".join(listing) + "\n")

    # Layer RC
    rc_report = update_layer_rc(flow_rc, platform_rc, os.path.join(out, "layer_rc.tcl"), (flow_rc, platform_rc))
    report.append("")
    report.append("Layer RC (layer_rc.tcl): capacitance per unit length")
    for layer, old, new, action in rc_report:
        report.append("  %-24s %-12s -> %-12s %s" % (layer, old, new, action))
    report.append("  M8 and M9: the flow sets no capacitance, so they keep the tool's values")

    # Extraction rules
    counts = update_rules(rules, os.path.join(out, "rcx_patterns.rules"), rules)
    report.append("")
    report.append("Extraction rules (rcx_patterns.rules): tables and rows scaled, non-zero values scaled, rows kept")
    report.append("  %-9s %6s %6s %6s %9s %7s %5s  %s"
                  % ("layer", "tables", "scaled", "rows", "coupling", "fringe", "kept", "factor"))
    for metal in sorted(counts):
        entry = counts[metal]
        report.append("  Metal %-3d %6d %6d %6d %9d %7d %5d  %s" % (
            metal, entry["tables"], entry["scaled"], entry["rows"], entry["coupling"], entry["fringe"], entry["kept"],
            "x%g" % FACTOR if metal in SCALED_LAYERS else "unchanged"))

    text = "\n".join(report) + "\n"
    print(text, end="")
    write_text(record, text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print("kit_update: ERROR: %s" % error, file=sys.stderr)
        sys.exit(1)
