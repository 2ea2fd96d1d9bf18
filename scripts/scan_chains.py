#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the shift simulation's expectations."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
MODULE = re.compile(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", re.S)
REPORT = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)", re.M)
PIN = r"{}\s+(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)"
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def net_name(text):
    return text.strip()


def read_models(paths):
    """Output pins of every cell, and the one-input cells that buffer or invert."""
    outputs = {}
    passes = {}
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read()
    for name, ports, body in MODULE.findall(text):
        outputs[name] = set(re.findall(PIN.format("output"), ports))
        inputs = re.findall(PIN.format("input"), ports)
        assigns = re.findall(r"assign\s+(\w+)\s*=\s*(.*?);", body)
        if len(inputs) == 1 and len(assigns) == 1 and "reg" not in body:
            pin, expression = assigns[0]
            expression = expression.replace(" ", "").strip("()")
            if expression == inputs[0]:
                passes[name] = (inputs[0], pin, 0)
            elif expression in (f"~{inputs[0]}", f"~({inputs[0]})"):
                passes[name] = (inputs[0], pin, 1)
    return outputs, passes


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    sinks = {}
    connections = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if cell not in outputs:
            sys.exit(f"scan_chains: no model for cell {cell} of {name}")
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        connections[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                sinks.setdefault(net, []).append((name, pin))
    for target, source in ASSIGN.findall(text):
        sinks.setdefault(net_name(source), []).append((f"assign {net_name(target)}", net_name(target)))
    return connections, sinks


def next_elements(net, connections, sinks, passes, chain):
    """Scan elements reached from a net through buffers and inverters, with inversions."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("out", None, inversions))
        elif current.startswith("scan_out["):
            found.append(("other", current, inversions))
        for name, pin in sinks.get(current, []):
            if name.startswith("assign "):
                pending.append((pin, inversions))
                continue
            cell, pins = connections[name]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inversions))
            elif name.startswith("scan_lockup") and pin == "D":
                found.append(("lockup", name, inversions))
            elif cell in passes and pin == passes[cell][0]:
                output = pins.get(passes[cell][1])
                if output is not None:
                    pending.append((output, inversions + passes[cell][2]))
    return found


def trace(chain, connections, sinks, passes):
    net = f"scan_in[{chain}]"
    flops = 0
    lockups = 0
    inverters = 0
    visited = set()
    while True:
        found = next_elements(net, connections, sinks, passes, chain)
        if len(found) != 1:
            where = f"after {flops} flops" if flops else "at scan_in"
            names = ", ".join(str(item[1]) for item in found[:4]) or "nothing"
            raise ValueError(f"chain {chain} {where}: net {net} reaches {len(found)} scan elements ({names})")
        kind, name, inversions = found[0]
        inverters += inversions
        if kind == "other":
            raise ValueError(f"chain {chain} ends at {name} after {flops} flops")
        if kind == "out":
            return flops, lockups, inverters
        if name in visited:
            raise ValueError(f"chain {chain}: loop at {name}")
        visited.add(name)
        cell, pins = connections[name]
        if kind == "flop":
            flops += 1
            net = pins.get("QN")
        else:
            lockups += 1
            net = pins.get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no output net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--report", required=True, help="the stitcher's chain report")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", required=True, help="expectations for the harness")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        lengths = {int(chain): int(length) for chain, length in REPORT.findall(handle.read())}
    if sorted(lengths) != list(range(arguments.chains)):
        sys.exit(f"scan_chains: the report lists chains {sorted(lengths)}, not 0 to {arguments.chains - 1}")

    outputs, passes = read_models(arguments.models)
    connections, sinks = read_netlist(arguments.netlist, outputs)

    failures = 0
    plusargs = []
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'lockups':>7} {'inverters':>9} {'output':>9}")
    for chain in range(arguments.chains):
        try:
            flops, lockups, inverters = trace(chain, connections, sinks, passes)
        except ValueError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        # Every scan flop stores its selected input inverted (QN only), so the chain's
        # output is inverted when flops plus extra inverters on the path are odd.
        inverted = (flops + inverters) % 2
        print(f"{chain:>5} {lengths[chain]:>7} {flops:>7} {lockups:>7} {inverters:>9} "
              f"{'inverted' if inverted else 'true':>9}")
        if flops != lengths[chain]:
            print(f"FAIL chain {chain}: {flops} flops in the netlist, {lengths[chain]} in the report")
            failures += 1
        plusargs.append(f"+length{chain}={lengths[chain]} +invert{chain}={inverted}")

    if failures:
        sys.exit(f"scan_chains: {failures} chains failed")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print(f"scan_chains: {arguments.chains} chains traced, expectations in {arguments.plusargs}")


if __name__ == "__main__":
    main()
