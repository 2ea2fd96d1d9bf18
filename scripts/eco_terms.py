"""Nets of a gate-level netlist that compute a product of register outputs.

A metal-only patch should load nets that the base already has. This lists every net whose
cone, back to the given registers, reads nothing else, and names the net's function when it
is an AND of register values (or the complement of one). Functions are evaluated from the
Liberty files' function strings over every combination of the registers, so the registers
should be few (16 at most). Flip-flops end a cone at their Q or QN.

Usage: eco_terms.py NETLIST.v --liberty LIB [--liberty LIB ...] REGISTER [REGISTER ...]
Exits 1 when a register is not in the netlist or a cell's function can't be read.
"""

import argparse
import gzip
import re
import sys

SEQUENTIAL = ("SDF", "DFF", "ICG", "DLL", "DHL")


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;"
                                   r"[^{}]*?function\s*:\s*\"([^\"]*)\"", body, re.S):
                functions.setdefault(match.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S)
    return [(master, name.lstrip("\\"), dict((pin, net.strip()) for pin, net in
             re.findall(r"\.(\w+)\(([^()]*)\)", body))) for master, name, body in instances]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("registers", nargs="+", help="flip-flop instance names")
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()
    if len(args.registers) > 16:
        print("eco_terms: at most 16 registers", file=sys.stderr)
        return 1

    functions = liberty_functions(args.liberty)
    drivers = {}
    for master, name, pins in read_netlist(args.netlist):
        for pin, net in pins.items():
            if master.startswith(SEQUENTIAL):
                if pin in ("Q", "QN"):
                    drivers[net] = ("register", name, pin, master)
            elif pin in functions.get(master, {}):
                drivers[net] = ("gate", name, pins, master, pin)

    count = len(args.registers)
    patterns = 1 << count
    mask = (1 << patterns) - 1
    values = {}
    for index, register in enumerate(args.registers):
        value = 0
        for pattern in range(patterns):
            if (pattern >> index) & 1:
                value |= 1 << pattern
        values[register] = value
    found = {name for kind, name, *rest in drivers.values() if kind == "register"}
    missing = [register for register in args.registers if register not in found]
    if missing:
        print(f"eco_terms: not in the netlist: {', '.join(missing)}", file=sys.stderr)
        return 1

    memo = {}

    def evaluate(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = drivers.get(net)
        if driver is None or depth > 16:
            return None
        if driver[0] == "register":
            _, name, pin, _ = driver
            if name not in values:
                return None
            result = values[name] ^ mask if pin == "QN" else values[name]
        else:
            _, name, pins, master, output = driver
            expression = functions[master][output]
            scope = {}
            for pin, input_net in pins.items():
                if pin != output and re.search(r"\b" + pin + r"\b", expression):
                    value = evaluate(input_net, depth + 1)
                    if value is None:
                        return None
                    scope[pin] = value
            python = expression.replace("*", "&").replace("+", "|")
            python = re.sub(r"!\s*(\w+|\()", lambda found: "MASK^" + found.group(1), python)
            try:
                result = eval(python, {"MASK": mask, "__builtins__": {}}, scope) & mask
            except Exception as error:
                print(f"eco_terms: can't evaluate {master} {output} = {expression}: {error}", file=sys.stderr)
                sys.exit(1)
        memo[net] = result
        return result

    def product(value):
        literals = []
        term = mask
        for register in args.registers:
            bits = values[register]
            if value & ~bits & mask == 0:
                literals.append(f"{register}=1")
                term &= bits
            elif value & bits == 0:
                literals.append(f"{register}=0")
                term &= ~bits & mask
        return literals if term == value and literals else None

    print("# net, driver, master: function over the registers")
    for net in sorted(drivers):
        if drivers[net][0] != "gate":
            continue
        value = evaluate(net)
        if value is None or value in (0, mask):
            continue
        literals = product(value)
        if literals:
            described = "AND(" + ", ".join(literals) + ")"
        else:
            literals = product(value ^ mask)
            if not literals:
                continue
            described = "NOT AND(" + ", ".join(literals) + ")"
        print(f"{net} {drivers[net][1]} {drivers[net][3]}: {described}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
