#!/usr/bin/env python3
"""CI gate on the layout flow, run by make gate."""
import argparse
import json
import os
import re
import subprocess
import sys

# Stage logs in flow order, with the database that each stage leaves
STAGES = [
    ("place", ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
               "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"],
     "3_place.odb"),
    ("cts", ["4_1_cts"], "4_cts.odb"),
    ("grt", ["5_1_grt"], "5_1_grt.odb"),
    ("route", ["5_2_route", "5_3_fillcell"], "5_route.odb"),
    ("final", ["6_1_fill", "6_report"], "6_final.odb"),
]
STAGE_NAMES = [name for name, _, _ in STAGES]

# Metrics that carry the flow's own latest timing, by stage reached
TIMING_METRICS = {
    "place": ("3_5_place_dp", "detailedplace"),
    "cts": ("4_1_cts", "cts"),
    "grt": ("5_1_grt", "globalroute"),
    "route": ("5_1_grt", "globalroute"),
    "final": ("6_report", "finish"),
}

NOT_FOUND = re.compile(r"^\[WARNING (STA-\d+)\] (.* not found\.|.* does nothing: .*)$")
WARNING = re.compile(r"^\[WARNING ([A-Z]+-\d+)\] (.*)$")
ERROR = re.compile(r"^\[ERROR ([A-Z]+-\d+)\] (.*)$|^Error: (.*)$")
CHECK_SETUP = re.compile(r"^Warning: There (?:are|is) (\d+) (.+?)\.$")
QUIET = re.compile(r"^(generated-by: .*|read \S+.*|wrote \S+.*|\[INFO [A-Z]+-\d+\] .*)$")


class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.passed = 0
        self.failed = 0
        self.open = 0

    def judge(self, ok, key, text, pendable=False):
        if ok:
            if pendable and key in self.pending:
                self.failed += 1
                print(f"FAIL {key}: {text}, but signoff/pending still lists it; remove the row")
                return
            self.passed += 1
            print(f"PASS {key}: {text}")
        elif pendable and key in self.pending:
            self.open += 1
            self.used.add(key)
            print(f"OPEN {key}: {text} (signoff/pending: {self.pending[key]})")
        else:
            self.failed += 1
            print(f"FAIL {key}: {text}")


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def read_metrics(path):
    with open(path) as handle:
        return json.load(handle)


def log_finished(path):
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    return any(line.startswith("Elapsed time:") for line in lines[-5:]), lines


def parse_session(text):
    """Sorts every line of a measurement session; returns the findings and the lines it could not read."""
    found = {"unmatched": [], "check_setup": [], "errors": [], "warnings": [], "gate": [], "unparsed": []}
    section = None
    listing = None
    for line in text.splitlines():
        if not line.strip():
            continue
        if line.startswith("gate "):
            word = line.split()[1]
            if word in ("sdc", "check_setup"):
                section = None if line.split()[2] == "end" else word
                listing = None
            else:
                found["gate"].append(line.split()[1:])
            continue
        match = NOT_FOUND.match(line)
        if match and section == "sdc":
            found["unmatched"].append(line)
            continue
        match = ERROR.match(line)
        if match:
            found["errors"].append(line)
            continue
        match = WARNING.match(line)
        if match:
            found["warnings"].append(line)
            continue
        match = CHECK_SETUP.match(line)
        if match and section == "check_setup":
            listing = [int(match.group(1)), match.group(2), []]
            found["check_setup"].append(listing)
            continue
        if line.startswith("  ") and listing is not None:
            listing[2].append(line.strip())
            continue
        if QUIET.match(line):
            continue
        found["unparsed"].append(line)
    return found


def run_session(pnr, script, database, sdc, layout):
    environment = dict(os.environ, GATE_DB=database, GATE_SDC=sdc, GATE_LAYOUT="1" if layout else "0")
    result = subprocess.run([pnr, "-exit", "-no_init", script], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="the flow's WORK_HOME")
    parser.add_argument("--stage", required=True, choices=STAGE_NAMES)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--pnr", help="the place-and-route binary that runs scripts/flow_gate.tcl")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the first is the flow's mode")
    parser.add_argument("--session", action="append", default=[], help="MODE=LOG of a session run before")
    parser.add_argument("--keep", help="folder for the session logs")
    parser.add_argument("--design", default="belfry_ahf")
    parser.add_argument("--timing-variant", default="base",
                        help="the flow variant whose final report gives the slack (eco: the ECO stage on the routed layout)")
    args = parser.parse_args()

    gate = Gate(read_pending(args.pending))
    platform_path = os.path.join("asap7", args.design, "base")
    logs = os.path.join(args.work, "logs", platform_path)
    reports = os.path.join(args.work, "reports", platform_path)
    results = os.path.join(args.work, "results", platform_path)
    reached = STAGE_NAMES.index(args.stage)
    routed = reached >= STAGE_NAMES.index("route")

    # Every stage up to the one asked for has finished without an error
    for name, steps, _ in STAGES[:reached + 1]:
        for step in steps:
            log = os.path.join(logs, f"{step}.log")
            metrics = os.path.join(logs, f"{step}.json")
            if not os.path.exists(log):
                gate.judge(False, f"stage {step}", f"{log} is missing")
                continue
            finished, lines = log_finished(log)
            errors = [line for line in lines if ERROR.match(line)]
            # Steps that run no timing session (the GDS merge, fill) write no metrics
            count = 0
            if os.path.exists(metrics):
                counts = [value for key, value in read_metrics(metrics).items()
                          if key == "flow__errors__count" or key.endswith("__flow__errors__count")]
                count = counts[0] if len(counts) == 1 else None
            unmatched = [line for line in lines if NOT_FOUND.match(line)]
            ok = finished and not errors and count == 0 and not unmatched
            detail = "finished, no error" if ok else (
                f"finished {finished}, {len(errors)} error lines, errors metric {count}, "
                f"{len(unmatched)} constraints that match nothing"
                + (f"; first: {(errors + unmatched)[0][:160]}" if errors or unmatched else ""))
            gate.judge(ok, f"stage {step}", detail)

    # Measurement sessions, one a mode; the first mode also measures the layout
    sessions = {}
    for item in args.session:
        mode, _, path = item.partition("=")
        if not os.path.exists(path):
            gate.judge(False, f"session {mode}", f"{path} is missing")
            continue
        with open(path) as handle:
            sessions[mode] = (0, handle.read())
    if not args.session:
        database = os.path.join(results, STAGES[reached][2])
        if not args.pnr or not args.sdc:
            gate.judge(False, "session", "neither --pnr with --sdc nor --session was given")
        elif not os.path.exists(database):
            gate.judge(False, "session", f"{database} is missing")
        else:
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_gate.tcl")
            for index, item in enumerate(args.sdc):
                mode, _, sdc = item.partition("=")
                try:
                    sessions[mode] = run_session(args.pnr, script, database, sdc, index == 0)
                except subprocess.TimeoutExpired:
                    gate.judge(False, f"session {mode}", "timed out after 20 minutes")
                    continue
                if args.keep:
                    os.makedirs(args.keep, exist_ok=True)
                    with open(os.path.join(args.keep, f"gate_{mode}.log"), "w") as handle:
                        handle.write(sessions[mode][1])

    layout = None
    for index, (mode, (status, text)) in enumerate(sessions.items()):
        found = parse_session(text)
        words = [entry[0] for entry in found["gate"]]
        complete = status == 0 and words and words[-1] == "done"
        gate.judge(complete and not found["errors"] and not found["unparsed"], f"session {mode}",
                   "ran to its end" if complete and not found["errors"] and not found["unparsed"] else
                   f"exit {status}, finished {bool(complete)}, {len(found['errors'])} errors, "
                   f"{len(found['unparsed'])} unparsed lines"
                   + (f"; first: {(found['errors'] + found['unparsed'])[0][:160]}"
                      if found["errors"] or found["unparsed"] else ""))
        for line in found["warnings"]:
            print(f"note: {mode}: {line[:200]}")
        gate.judge(not found["unmatched"], f"constraints_matched {mode}",
                   "every name in the SDC matches" if not found["unmatched"] else
                   f"{len(found['unmatched'])} names match nothing; first: {found['unmatched'][0][:160]}")
        unconstrained = [entry for entry in found["check_setup"] if "unconstrained" in entry[1]]
        others = [entry for entry in found["check_setup"] if "unconstrained" not in entry[1]]
        gate.judge(not unconstrained, f"unconstrained_endpoints {mode}",
                   "none" if not unconstrained else
                   f"{unconstrained[0][0]} endpoints, such as {', '.join(unconstrained[0][2][:5])}")
        gate.judge(not others, f"check_setup {mode}",
                   "clean" if not others else "; ".join(f"{count} {what}" for count, what, _ in others))
        if index == 0:
            layout = found["gate"]

    if layout is None:
        gate.judge(False, "layout", "no session measured the layout")
    else:
        entries = {}
        for entry in layout:
            entries.setdefault(entry[0], []).append(entry[1:])

        def single(word):
            values = entries.get(word, [])
            if len(values) != 1 or len(values[0]) != 1 or not values[0][0].isdigit():
                return None
            return int(values[0][0])

        count = single("macro_count")
        bad = [" ".join(entry) for entry in entries.get("macro_bad", [])]
        gate.judge(count == 16 and not bad, "macros",
                   f"{count} macros, all fixed, inside the core, apart and with pins on tracks" if count == 16
                   and not bad else f"{count} macros of 16; {len(bad)} faults, such as {'; '.join(bad[:3])}")

        floating = single("supply_floating_count")
        grids = entries.get("supply_grid", [])
        broken = [entry[0] for entry in grids if entry[1:] != ["1"]]
        names = [" ".join(entry) for entry in entries.get("supply_floating", [])]
        gate.judge(floating == 0 and len(grids) >= 2 and not broken, "supplies",
                   f"every supply pin on its net, {len(grids)} supply nets in one piece"
                   if floating == 0 and len(grids) >= 2 and not broken else
                   f"{floating} supply pins on no net ({', '.join(names[:4]) or 'none'}); "
                   f"{len(grids)} supply nets, {len(broken)} of them broken ({', '.join(broken) or 'none'})")

        unrouted = single("nets_unrouted")
        wired = single("nets_routed")
        if unrouted is None or wired is None:
            gate.judge(False, "routing", "the session gave no net counts")
        elif routed:
            names = [entry[0] for entry in entries.get("unrouted", [])]
            gate.judge(unrouted == 0 and wired > 0, "routing",
                       f"{wired} nets routed, none left" if unrouted == 0 and wired > 0 else
                       f"{unrouted} nets unrouted, such as {', '.join(names[:5])}")
        else:
            print(f"note: routing is not judged before detailed routing ({unrouted} nets have no wire yet)")

    # Router violations, from the router's own report
    if routed:
        path = os.path.join(reports, "5_route_drc.rpt")
        if not os.path.exists(path):
            gate.judge(False, "flow_drc", f"{path} is missing")
        else:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle if line.strip()]
            violations = sum(1 for line in lines if line.startswith("violation type:"))
            strays = [line for line in lines if not line.startswith(("violation type:", " ", "\t"))]
            metrics_path = os.path.join(logs, "5_2_route.json")
            metric = None
            if os.path.exists(metrics_path):
                route_metrics = read_metrics(metrics_path)
                metric = route_metrics.get("detailedroute__route__drc_errors")
                uncounted = route_metrics.get("detailedroute__route__drc_errors_not_counted", 0)
                if isinstance(metric, int) and uncounted:
                    print(f"note: the router left {uncounted} violations out of its count")
                    metric += uncounted
            if strays:
                gate.judge(False, "flow_drc", f"unparsed line in {path}: {strays[0][:160]}")
            elif metric is None:
                gate.judge(False, "flow_drc", f"{metrics_path} gives no detailedroute__route__drc_errors")
            elif metric != violations:
                gate.judge(False, "flow_drc", f"the report lists {violations} violations and the metric says {metric}")
            else:
                gate.judge(violations == 0, "flow_drc", f"{violations} router DRC violations", pendable=True)
    else:
        print("note: router DRC is not judged before detailed routing")

    # Slack as the flow reports it at the latest stage that times the design. The ECO stage on the
    # routed layout writes its own final report, which then stands for the layout.
    step, prefix = TIMING_METRICS[args.stage]
    timing_logs = logs
    if args.timing_variant != "base":
        if args.stage != STAGE_NAMES[-1]:
            gate.judge(False, "flow_setup_slack", f"--timing-variant {args.timing_variant} needs the last stage")
        timing_logs = os.path.join(args.work, "logs", "asap7", args.design, args.timing_variant)
    metrics_path = os.path.join(timing_logs, f"{step}.json")
    if not os.path.exists(metrics_path):
        gate.judge(False, "flow_setup_slack", f"{metrics_path} is missing")
    else:
        metrics = read_metrics(metrics_path)
        checks = [("setup", "flow_setup_slack", True)]
        checks.append(("hold", "flow_hold_slack", reached >= STAGE_NAMES.index("cts")))
        for kind, key, judged in checks:
            worst = metrics.get(f"{prefix}__timing__{kind}__ws")
            total = metrics.get(f"{prefix}__timing__{kind}__tns")
            if not isinstance(worst, (int, float)) or not isinstance(total, (int, float)):
                gate.judge(False, key, f"{metrics_path} gives no {prefix}__timing__{kind}__ws and __tns")
            elif not judged:
                print(f"note: {kind} slack is not judged before the clock tree ({worst:.1f} ps with ideal clocks)")
            else:
                gate.judge(worst >= 0, key, f"worst {kind} slack {worst:.1f} ps, total {total:.1f} ps at {step}"
                           + ("" if args.timing_variant == "base" else f" of the {args.timing_variant} stage"),
                           pendable=True)

    print(f"{gate.passed} passed, {gate.failed} failed, {gate.open} open")
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
