#!/usr/bin/env python3
"""Threshold mix of a placed or routed DEF: SLVT share of cells, and LVT flops and clock buffers.

Usage: check_vt.py DEF [MAX_SLVT_SHARE]
"""
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clone)|^cts")


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL vt: {path} has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        raise SystemExit(f"FAIL vt: read {len(found)} of {section.group(1)} components")
    return found


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.32
    cells = [(name, master) for name, master in components(sys.argv[1])
             if master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) and not PHYSICAL.match(master)]
    if not cells:
        raise SystemExit("FAIL vt: no standard cells found")
    slvt = sum(1 for _, master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    failures = 0

    ok = share <= limit
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} slvt_share: {slvt} of {len(cells)} cells, {100 * share:.1f}% (at most {100 * limit:.0f}%)")

    wrong = [f"{name} ({master})" for name, master in cells
             if (SEQUENTIAL.match(master) or CLOCK_BUFFER.match(name)) and not master.endswith("_L")]
    ok = not wrong
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} lvt_sequential: {len(wrong)} flops, latches, gates or clock buffers not LVT"
          + (f", such as {', '.join(wrong[:3])}" if wrong else ""))

    print(f"{2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
