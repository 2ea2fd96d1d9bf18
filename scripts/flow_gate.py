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

# Steps of the ECO stage on the base's final layout, with the figures that each writes. The final
# report is the stock flow's and is judged as its stages are.
ECO_STEPS = [
    ("eco_1_swap", "eco_1_swap.txt"),
    ("eco_2_repair", "eco_2_repair.txt"),
    ("eco_2b_shift", "eco_2b_shift.txt"),
    ("eco_3_route", "eco_3_route.txt"),
    ("6_report", None),
    ("eco_4_summary", "eco_4_summary.txt"),
]
CORNERS = ("slow", "fast")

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


def start_session(pnr, script, database, sdc, libraries, spef, layout, keep):
    environment = dict(os.environ, GATE_DB=database, GATE_SDC=sdc, GATE_LAYOUT="1" if layout else "0",
                       GATE_SLOW_LIBS=libraries["slow"], GATE_FAST_LIBS=libraries["fast"], GATE_SPEF=spef or "")
    # Sign-off reads the constraints without the flow's free scan enable
    environment.pop("FLOW_SCAN_FREE", None)
    return subprocess.Popen([pnr, "-exit", "-no_init", script], env=environment, stdout=keep,
                            stderr=subprocess.STDOUT, text=True)


def judge_stage_log(gate, key, log, metrics):
    """A stage of the stock flow: its log ends with the time line, and neither the log nor its
    metrics count an error or a constraint that matches nothing."""
    if not os.path.exists(log):
        gate.judge(False, key, f"{log} is missing")
        return
    finished, lines = log_finished(log)
    errors = [line for line in lines if ERROR.match(line)]
    # Steps that run no timing session (the GDS merge, fill) write no metrics
    count = 0
    if os.path.exists(metrics):
        counts = [value for name, value in read_metrics(metrics).items()
                  if name == "flow__errors__count" or name.endswith("__flow__errors__count")]
        count = counts[0] if len(counts) == 1 else None
    unmatched = [line for line in lines if NOT_FOUND.match(line)]
    ok = finished and not errors and count == 0 and not unmatched
    detail = "finished, no error" if ok else (
        f"finished {finished}, {len(errors)} error lines, errors metric {count}, "
        f"{len(unmatched)} constraints that match nothing"
        + (f"; first: {(errors + unmatched)[0][:160]}" if errors or unmatched else ""))
    gate.judge(ok, key, detail)


def read_figures(path):
    """Figures of an ECO step, one 'name value' a line."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"unparsed line in {path}: {line.strip()[:160]}")
            figures[words[0]] = words[1]
    return figures


def count_router_violations(path):
    """Violations in a router's DRC report, or None with the first line it could not read."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    strays = [line for line in lines if not line.startswith(("violation type:", " ", "\t"))]
    if strays:
        return None, strays[0]
    return sum(1 for line in lines if line.startswith("violation type:")), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="the flow's WORK_HOME")
    parser.add_argument("--stage", required=True, choices=STAGE_NAMES)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--pnr", help="the place-and-route binary that runs scripts/flow_gate.tcl")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the first is the flow's mode")
    parser.add_argument("--liberty", action="append", default=[],
                        help="MODE:CORNER=FILES, the Liberty of a mode at the slow or fast corner, separated by spaces")
    parser.add_argument("--session", action="append", default=[], help="MODE=LOG of a session run before")
    parser.add_argument("--keep", help="folder for the session logs")
    parser.add_argument("--design", default="belfry_ahf")
    parser.add_argument("--variant", default="base",
                        help="the flow variant whose database is the layout of record (eco: the ECO stage on the "
                             "base's final layout)")
    args = parser.parse_args()

    gate = Gate(read_pending(args.pending))

    def variant_path(kind, variant):
        return os.path.join(args.work, kind, "asap7", args.design, variant)

    logs = variant_path("logs", "base")
    reports = variant_path("reports", "base")
    reached = STAGE_NAMES.index(args.stage)
    routed = reached >= STAGE_NAMES.index("route")
    final = args.stage == STAGE_NAMES[-1]
    record = args.variant
    if record != "base" and not final:
        gate.judge(False, "variant", f"the {record} layout is judged at the last stage only, not at {args.stage}")
        record = "base"
    print(f"note: layout of record {record}/{STAGES[reached][2]}")

    # Every stage up to the one asked for has finished without an error
    for name, steps, _ in STAGES[:reached + 1]:
        for step in steps:
            judge_stage_log(gate, f"stage {step}", os.path.join(logs, f"{step}.log"),
                            os.path.join(logs, f"{step}.json"))

    # Every step of the ECO stage has written its figures, and none printed an error
    if record != "base":
        eco_logs = variant_path("logs", record)
        eco_reports = variant_path("reports", record)
        for step, keys in ECO_STEPS:
            key = f"stage {record}/{step}"
            log = os.path.join(eco_logs, f"{step}.log")
            if keys is None:
                judge_stage_log(gate, key, log, os.path.join(eco_logs, f"{step}.json"))
                continue
            if not os.path.exists(log):
                gate.judge(False, key, f"{log} is missing")
                continue
            with open(log, errors="replace") as handle:
                errors = [line.rstrip("\n") for line in handle if ERROR.match(line)]
            figures = os.path.join(eco_reports, keys)
            written = os.path.exists(figures) and os.path.getsize(figures) > 0
            gate.judge(written and not errors, key,
                       "figures written, no error" if written and not errors else
                       f"{len(errors)} error lines, figures {'written' if written else 'missing'} ({figures})"
                       + (f"; first: {errors[0][:160]}" if errors else ""))

    # Measurement sessions on the layout of record, one a mode; the first mode also measures the
    # layout. At the last stage each session also times its mode at both corners on the
    # extracted wires.
    sessions = {}
    for item in args.session:
        mode, _, path = item.partition("=")
        if not os.path.exists(path):
            gate.judge(False, f"session {mode}", f"{path} is missing")
            continue
        with open(path) as handle:
            sessions[mode] = (0, handle.read())
    if not args.session:
        results = variant_path("results", record)
        database = os.path.join(results, STAGES[reached][2])
        spef = os.path.join(results, "6_final.spef") if final else None
        libraries = {}
        for item in args.liberty:
            name, _, files = item.partition("=")
            libraries[tuple(name.split(":", 1))] = files
        if not args.pnr or not args.sdc:
            gate.judge(False, "session", "neither --pnr with --sdc nor --session was given")
        elif not os.path.exists(database):
            gate.judge(False, "session", f"{database} is missing")
        elif spef and not os.path.exists(spef):
            gate.judge(False, "session", f"{spef} is missing")
        else:
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_gate.tcl")
            folder = args.keep or os.path.join(args.work, "gate")
            os.makedirs(folder, exist_ok=True)
            running = {}
            for index, item in enumerate(args.sdc):
                mode, _, sdc = item.partition("=")
                mode_libraries = {corner: libraries.get((mode, corner), "") for corner in CORNERS}
                missing = [corner for corner in CORNERS if not mode_libraries[corner].split()]
                if missing:
                    gate.judge(False, f"session {mode}", f"no Liberty given for the {' and '.join(missing)} corner")
                    continue
                path = os.path.join(folder, f"gate_{mode}.log")
                handle = open(path, "w")
                try:
                    process = start_session(args.pnr, script, database, sdc, mode_libraries, spef, index == 0, handle)
                except OSError as error:
                    handle.close()
                    gate.judge(False, f"session {mode}", f"{args.pnr} did not start: {error}")
                    continue
                running[mode] = (process, handle, path)
            for mode, (process, handle, path) in running.items():
                try:
                    status = process.wait(timeout=1800)
                except subprocess.TimeoutExpired:
                    process.kill()
                    process.wait()
                    status = "killed after 30 minutes"
                handle.close()
                with open(path, errors="replace") as log:
                    sessions[mode] = (status, log.read())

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
        if final:
            judge_session_slack(gate, mode, record, found["gate"])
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
                       f"{wired} nets routed, none left in {record}/{STAGES[reached][2]}"
                       if unrouted == 0 and wired > 0 else
                       f"{unrouted} nets unrouted in {record}/{STAGES[reached][2]}, such as {', '.join(names[:5])}")
        else:
            print(f"note: routing is not judged before detailed routing ({unrouted} nets have no wire yet)")

    # Router violations of the base layers, from the router's own report
    if routed:
        path = os.path.join(reports, "5_route_drc.rpt")
        if not os.path.exists(path):
            gate.judge(False, "flow_drc", f"{path} is missing")
        else:
            violations, stray = count_router_violations(path)
            metrics_path = os.path.join(logs, "5_2_route.json")
            metric = None
            if os.path.exists(metrics_path):
                route_metrics = read_metrics(metrics_path)
                metric = route_metrics.get("detailedroute__route__drc_errors")
                uncounted = route_metrics.get("detailedroute__route__drc_errors_not_counted", 0)
                if isinstance(metric, int) and uncounted:
                    print(f"note: the router left {uncounted} violations out of its count")
                    metric += uncounted
            if stray is not None:
                gate.judge(False, "flow_drc", f"unparsed line in {path}: {stray[:160]}")
            elif metric is None:
                gate.judge(False, "flow_drc", f"{metrics_path} gives no detailedroute__route__drc_errors")
            elif metric != violations:
                gate.judge(False, "flow_drc", f"the report lists {violations} violations and the metric says {metric}")
            else:
                gate.judge(violations == 0, "flow_drc",
                           f"{violations} router DRC violations in the base layers' routed layout (base/5_route)",
                           pendable=True)
    else:
        print("note: router DRC is not judged before detailed routing")

    # Router violations of the ECO stage's incremental route, from its figures and its report
    if record != "base":
        key = f"{record}_drc"
        figures_path = os.path.join(variant_path("reports", record), "eco_3_route.txt")
        report_path = os.path.join(variant_path("reports", record), "eco_3_route_drc.rpt")
        value, listed, stray = None, 0, None
        try:
            if os.path.exists(figures_path):
                value = read_figures(figures_path).get("route_violations")
            if os.path.exists(report_path):
                listed, stray = count_router_violations(report_path)
        except ValueError as error:
            gate.judge(False, key, str(error)[:200])
        else:
            if not os.path.exists(figures_path):
                gate.judge(False, key, f"{figures_path} is missing")
            elif value is None or not value.isdigit():
                gate.judge(False, key, f"{figures_path} gives no route_violations")
            elif stray is not None:
                gate.judge(False, key, f"unparsed line in {report_path}: {stray[:160]}")
            elif int(value) != listed:
                gate.judge(False, key, f"route_violations {value}, but {report_path} lists {listed} violations")
            else:
                gate.judge(int(value) == 0, key,
                           f"{value} router DRC violations after the incremental route of {record}/eco_3_route",
                           pendable=True)

    # Slack as the flow reports it at the latest stage that times the design. The ECO stage's own
    # final report stands for its layout, under the keys of the stage's own verdict.
    step, prefix = TIMING_METRICS[args.stage]
    label = "flow" if record == "base" else record
    metrics_path = os.path.join(variant_path("logs", record), f"{step}.json")
    if not os.path.exists(metrics_path):
        gate.judge(False, f"{label}_setup_slack", f"{metrics_path} is missing")
    else:
        metrics = read_metrics(metrics_path)
        for kind, judged in (("setup", True), ("hold", reached >= STAGE_NAMES.index("cts"))):
            key = f"{label}_{kind}_slack"
            worst = metrics.get(f"{prefix}__timing__{kind}__ws")
            total = metrics.get(f"{prefix}__timing__{kind}__tns")
            if not isinstance(worst, (int, float)) or not isinstance(total, (int, float)):
                gate.judge(False, key, f"{metrics_path} gives no {prefix}__timing__{kind}__ws and __tns")
            elif not judged:
                print(f"note: {kind} slack is not judged before the clock tree ({worst:.1f} ps with ideal clocks)")
            else:
                gate.judge(worst >= 0, key,
                           f"worst {kind} slack {worst:.1f} ps, total {total:.1f} ps at {record}/{step}",
                           pendable=True)

    print(f"{gate.passed} passed, {gate.failed} failed, {gate.open} open")
    return 1 if gate.failed else 0


def judge_session_slack(gate, mode, record, entries):
    """Worst setup and hold slack of a mode at each corner, from its session's 'gate slack' lines:
    CORNER KIND WORST ENDPOINT FAILING, or CORNER KIND none where nothing is timed."""
    slacks = {}
    for entry in entries:
        if entry[0] == "slack" and len(entry) >= 3:
            slacks.setdefault((entry[1], entry[2]), []).append(entry[3:])
    for kind in ("setup", "hold"):
        for corner in CORNERS:
            key = f"{mode}_{kind}_slack_{corner}"
            values = slacks.get((corner, kind), [])
            if len(values) != 1:
                gate.judge(False, key, f"the session gave {len(values)} {kind} slack lines at {corner}, not 1")
                continue
            value = values[0]
            if value == ["none"]:
                gate.judge(False, key, f"no {kind} path timed at {corner}")
                continue
            try:
                worst, endpoint, failing = float(value[0]), value[1], int(value[2])
            except (ValueError, IndexError):
                gate.judge(False, key, f"unparsed slack line: {' '.join(value)[:160]}")
                continue
            gate.judge(worst >= 0, key,
                       f"worst {kind} slack {worst:.2f} ps at {corner} on {record}/6_final, at {endpoint}"
                       + (f", {failing} ends below zero" if failing else ""), pendable=True)


if __name__ == "__main__":
    sys.exit(main())
