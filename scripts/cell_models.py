#!/usr/bin/env python3
"""Write zero-delay Verilog models of a netlist's standard cells from their Liberty."""

import argparse
import fnmatch
import re
import sys

import liberty_cells

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def used_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS


def port_list(pin_list):
    lines = []
    for name, direction, _ in pin_list:
        kind = "output" if direction == "output" else "input"
        lines.append(f"  {kind} wire {name}")
    return "(\n" + ",\n".join(lines) + "\n)" if lines else "()"


def clock_edge(expression):
    expression = expression.strip()
    if expression.startswith("!"):
        return "negedge", expression[1:].strip()
    return "posedge", expression


def sequential_body(cell, name):
    """State of a flop, a latch or a clock gate, as Verilog lines."""
    body = []
    for flop in cell.children("ff"):
        state, complement = flop.args
        for unhandled in ("clear", "preset"):
            if unhandled in flop.attributes:
                raise ValueError(f"{name}: {unhandled} on a flop is not handled")
        edge, clock = clock_edge(flop.attributes["clocked_on"])
        next_state = liberty_cells.verilog_expression(flop.attributes["next_state"])
        # Flops update in the NBA region, so every gated clock has settled before any
        # state changes and no zero-delay race opens between clock branches.
        body += [f"  reg {state};",
                 f"  wire {complement} = ~{state};",
                 f"  always @({edge} {clock}) {state} <= {next_state};"]
    for latch in cell.children("latch"):
        state, complement = latch.args
        enable = liberty_cells.verilog_expression(latch.attributes["enable"])
        data = liberty_cells.verilog_expression(latch.attributes["data_in"])
        body += [f"  reg {state};",
                 f"  wire {complement} = ~{state};",
                 f"  always_latch if ({enable}) {state} = {data};"]
    gate_type = cell.attributes.get("clock_gating_integrated_cell")
    if gate_type is not None:
        if gate_type != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate type {gate_type} is not handled")
        clock = None
        enables = []
        for pin in cell.children("pin"):
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                clock = pin.args[0]
            if pin.attributes.get("clock_gate_enable_pin") == "true":
                enables.append(pin.args[0])
            if pin.attributes.get("clock_gate_test_pin") == "true":
                enables.append(pin.args[0])
        if clock is None or not enables:
            raise ValueError(f"{name}: clock gate pins not found")
        body += ["  reg IQ;",
                 f"  always_latch if (!{clock}) IQ = {' | '.join(enables)};"]
    return body


def model(cell):
    name = cell.args[0]
    pin_list = liberty_cells.pins(cell)
    lines = [f"module {name} {port_list(pin_list)};"]
    lines += sequential_body(cell, name)
    for pin, direction, function in pin_list:
        if direction != "output":
            continue
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty_cells.verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--external", nargs="*", default=[],
                        help="cell name patterns modelled elsewhere (macros)")
    parser.add_argument("--physical", nargs="*", default=[],
                        help="cell name patterns with no logic (taps, fill), written empty")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    def matches(cell, patterns):
        return any(fnmatch.fnmatch(cell, pattern) for pattern in patterns)

    used = used_cells(arguments.netlist)
    physical = sorted(cell for cell in used if matches(cell, arguments.physical))
    wanted = {cell for cell in used
              if not matches(cell, arguments.external) and cell not in physical}
    cells = liberty_cells.read_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"cell_models: no Liberty for {len(missing)} cells, such as {missing[:5]}")

    with open(arguments.output, "w") as handle:
        handle.write("// Zero-delay models written from Liberty functions\n")
        for name in sorted(cells):
            handle.write(model(cells[name]))
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
    print(f"cell_models: {len(cells)} cells and {len(physical)} physical cells written to {arguments.output}")


if __name__ == "__main__":
    main()
