#!/usr/bin/env python3
"""Clock gates of a routed layout and the share of flops behind one.

A flop counts as gated when the walk up its clock net, through the tree's buffers and
inverters, reaches a clock gate before the clock port.

usage: gated_flops.py LAYOUT.def
"""

import re
import sys

FLOP = re.compile(r"(SDF|DFF|ASYNC)")
OUTPUTS = {"Y", "GCLK"}


def read_def(path):
    masters = {}
    nets = []
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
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
                raise SystemExit(f"gated_flops: unparsed DEF statement: {' '.join(statement[:6])}")
            if section == "COMPONENTS":
                masters[statement[1].replace("\\", "")] = statement[2]
            else:
                pins = []
                for index, word in enumerate(statement):
                    if word == "+":
                        break
                    if word == "(" and index + 2 < len(statement):
                        pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                nets.append(pins)
            statement = []
    if not masters or not nets:
        raise SystemExit(f"gated_flops: no components or nets in {path}")
    return masters, nets


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    masters, nets = read_def(sys.argv[1])

    # Driver of the net on each input pin
    driver_of = {}
    for pins in nets:
        driver = None
        for inst, pin in pins:
            if inst == "PIN":
                driver = ("PIN", pin)
            elif pin in OUTPUTS and masters[inst].startswith(("BUF", "INV", "ICG")):
                driver = (inst, pin)
        for inst, pin in pins:
            if inst != "PIN":
                driver_of[(inst, pin)] = driver

    gates = sum(1 for master in masters.values() if master.startswith("ICG"))
    flops = 0
    gated = 0
    for inst, master in masters.items():
        if not FLOP.match(master):
            continue
        flops += 1
        node = driver_of.get((inst, "CLK"))
        for _ in range(64):
            if node is None:
                raise SystemExit(f"gated_flops: the clock of {inst} has no driver")
            source, pin = node
            if source == "PIN":
                break
            if masters[source].startswith("ICG"):
                gated += 1
                break
            node = driver_of.get((source, "A"))
        else:
            raise SystemExit(f"gated_flops: no end to the clock path of {inst}")
    if flops == 0:
        raise SystemExit("gated_flops: no flops")
    print(f"clock gates: {gates}")
    print(f"flops: {flops}, behind a clock gate: {gated} ({100.0 * gated / flops:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
