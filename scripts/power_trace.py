#!/usr/bin/env python3
"""Prepare a simulator's activity trace for the power script: pick the window, write names plain."""

import argparse
import re
import sys

WINDOW = re.compile(r"^POWER WINDOW (\d+) from_ps (\d+) to_ps (\d+) cycles (\d+)$")
ESCAPE = re.compile(r"\\(.)")
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
FORBIDDEN = set("/() \t")


def window(arguments):
    """Print the window that ends just before the first log line matching the label."""
    label = re.compile(arguments.label)
    last = None
    with open(arguments.log) as handle:
        for line in handle:
            found = WINDOW.match(line.strip())
            if found:
                last = found
            elif label.search(line):
                if last is None:
                    sys.exit(f"power_trace: no window ahead of '{arguments.label}' in {arguments.log}")
                print(last.group(2), last.group(3), last.group(4))
                return
    sys.exit(f"power_trace: no line '{arguments.label}' in {arguments.log}")


def plain(arguments):
    """Copy the trace with escaped names written plain, and note its length and clock."""
    scope = arguments.scope.split("/")
    path = []
    duration = None
    clock = None
    escaped = 0
    number = 0
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for number, line in enumerate(source, 1):
            text = line.strip()

            # read_saif matches no instance whose name keeps its backslashes, so a cell such as
            # u_cache.u_arbiter.fill_gap$_DFF_P_ went unannotated. A name that would hold the
            # divider or a parenthesis once plain is refused instead of being cut apart.
            if "\\" in line:
                characters = set(ESCAPE.findall(line))
                if characters & FORBIDDEN:
                    sys.exit(f"power_trace: {arguments.input}:{number}: escaped {sorted(characters & FORBIDDEN)} "
                             "cannot be written plain")
                line = ESCAPE.sub(r"\1", line)
                escaped += 1
            target.write(line)

            if text.startswith("(DURATION "):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE "):
                path.append(text.split(None, 1)[1])
            elif text == "(NET":
                path.append(None)
            elif text == ")":
                if path:
                    path.pop()
            elif path and path[-1] is None and [name for name in path if name] == scope:
                net = NET.match(text)
                if net and net.group(1) == arguments.clock:
                    clock = int(net.group(5))

    if duration is None or duration <= 0:
        sys.exit(f"power_trace: {arguments.input} ({number} lines) gives no duration")
    if not clock:
        sys.exit(f"power_trace: {arguments.input} has no toggling net {arguments.clock} in {arguments.scope}")
    with open(arguments.summary, "w") as handle:
        handle.write(f"duration_ps {duration:.0f}\n")
        handle.write(f"period_ps {2.0 * duration / clock:.3f}\n")
    print(f"power_trace: {duration / 1000.0:.1f} ns, {clock} edges of {arguments.clock}, "
          f"{escaped} lines with escaped names written plain to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window_command = commands.add_parser("window", help=window.__doc__)
    window_command.add_argument("--log", required=True)
    window_command.add_argument("--label", required=True)
    window_command.set_defaults(handler=window)

    plain_command = commands.add_parser("plain", help=plain.__doc__)
    plain_command.add_argument("--input", required=True)
    plain_command.add_argument("--output", required=True)
    plain_command.add_argument("--summary", required=True)
    plain_command.add_argument("--scope", required=True)
    plain_command.add_argument("--clock", default="clk")
    plain_command.set_defaults(handler=plain)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
