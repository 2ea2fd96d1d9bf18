"""Compare two GDS files layer by layer, for a metal-only change.

Each layer's shapes are flattened from the top cell down and XORed. A layer is held when the
XOR is empty. The cells' own layouts are compared too, so a changed cell shows on its layers.
Layer names come from KLayout layer properties when given. Every layer that --may-change does
not name must be held. Exits 1 when one differs, 2 when a file can't be read.
"""

import argparse
import re
import sys

import klayout.db as kdb


def read_map(path):
    """Layer names from KLayout layer properties (<name>19 / 0 M1 drawing</name>)."""
    names = {}
    if not path:
        return names
    with open(path) as handle:
        text = handle.read()
    for layer, datatype, name, purpose in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", text):
        names[(int(layer), int(datatype))] = f"{name}.{purpose}"
    if not names:
        print(f"gds_layer_diff: no layer names read from {path}", file=sys.stderr)
        sys.exit(2)
    return names


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # klayout raises its own RuntimeError subclasses
        print(f"gds_layer_diff: can't read {path}: {error}", file=sys.stderr)
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_layer_diff: {path} has {len(tops)} top cells", file=sys.stderr)
        sys.exit(2)
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--map", help="KLayout layer properties (.lyp) for the layer names")
    parser.add_argument("--may-change", default="", help="comma-separated layer names that may differ")
    args = parser.parse_args()

    names = read_map(args.map)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    may_change = {name for name in args.may_change.split(",") if name}
    seen = set()
    failed = []
    print(f"{'layer':<16} {'shapes before':>14} {'shapes after':>13} {'xor area um2':>13}  verdict")
    for layer, datatype in sorted(keys):
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            region = kdb.Region()
            if index is not None:
                region = kdb.Region(top.begin_shapes_rec(index))
            regions.append(region)
        xor = regions[0] ^ regions[1]
        area = xor.area() * before.dbu * before.dbu
        short = name.split(".")[0]
        seen.add(short)
        if xor.is_empty():
            verdict = "held"
        elif short in may_change:
            verdict = "changed"
        else:
            verdict = "changed, must be held"
            failed.append(name)
        print(f"{name:<16} {regions[0].count():>14} {regions[1].count():>13} {area:>13.4f}  {verdict}")

    unknown = may_change - seen
    if unknown:
        print(f"gds_layer_diff: FAIL, layers allowed to change are in neither file: {', '.join(sorted(unknown))}")
        return 1
    if failed:
        print(f"gds_layer_diff: FAIL, changed layers that must be held: {', '.join(failed)}")
        return 1
    print(f"gds_layer_diff: PASS, only {', '.join(sorted(may_change)) or 'no layer'} may change, and every other layer is held")
    return 0

if __name__ == "__main__":
    sys.exit(main())
