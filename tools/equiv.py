#!/usr/bin/env python3
"""Inputs of the equivalence check: a copy of the netlist without the given ports, and the job file."""
import argparse
import re
import sys


def strip_ports(source, target, ports, masters):
    with open(source) as handle:
        text = handle.read()

    # Physical cells without pins, such as taps, have no Liberty view
    for master in masters:
        pattern = re.compile(r"^\s*" + master.replace("*", r"\w*") + r"\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)
        text, count = pattern.subn("", text)
        print(f"equiv: {count} instances of {master} taken out")

    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equiv: {source} has no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: {source} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The removed outputs stay as wires, so that their drivers still have a net
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv: {source} declares no output {port}")

    with open(target, "w") as handle:
        handle.write(text)


def quote(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    lines = [
        "input_paths:",
        f"  - {quote([args.reference, args.boxes])}",
        f"  - {quote([args.candidate, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quote(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quote(args.clock)}",
    ]
    # Both clocks are free-running and unrelated, and the crossings are judged by the
    # sign-off's own crossing check, so the pulse guard is turned off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
        lines.append(f"constants: {{{pairs}}}")
    lines += [
        f"hints: {quote(args.hints)}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    with open(args.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip")
    strip.add_argument("source")
    strip.add_argument("target")
    strip.add_argument("--port", action="append", default=[])
    strip.add_argument("--drop", action="append", default=[], help="master of pinless cells, * allowed")

    job = commands.add_parser("job")
    job.add_argument("job")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--boxes", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)

    args = parser.parse_args()
    if args.command == "strip":
        strip_ports(args.source, args.target, args.port, args.drop)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
