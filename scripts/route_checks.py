#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
LAYOUT_CHECKS = ("macros", "supply_pins", "unrouted_nets", "open_nets")
TIMING_CHECKS = ("sdc_matches",)
CORNERS = ("SS", "FF")
NO_PATH_NS = 1e20                # the timer's slack where nothing is timed


class CheckError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


# PENDING LIST
# A row is a key and its reason. Keys with two colons name a sign-off check and item, with * allowed
# in the design name and the item.
def read_pending(path):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if len(line.split()) < 2:
            raise CheckError(f"{path}:{number}: a row without a reason: {line}")
        if not re.fullmatch(r"[\w*.-]+(:[\w*.-]+(:[\w*./-]+)?)?", key):
            raise CheckError(f"{path}:{number}: unparsed key: {key}")
        rows.append(key)
    return rows


def is_pending(rows, design, check, item):
    for key in rows:
        parts = key.split(":")
        if len(parts) < 2 or parts[1] != check or not fnmatch.fnmatchcase(design, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None


# GLOBAL ROUTING
# The last global route before detailed routing must leave no gcell edge over its reserved capacity.
# The count is the last field of the Total row of its final congestion table.
TOTAL_ROW = re.compile(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")


def global_route_overflow(log_path):
    rows = [TOTAL_ROW.fullmatch(line.strip()) for line in read_lines(log_path) if line.startswith("Total ")]
    if not rows or None in rows:
        raise CheckError(f"no final congestion table in {log_path}" if not rows else f"unparsed Total row in {log_path}")
    return int(rows[-1].group(3))


# ROUTER DRC
# The report of the last detailed route holds three lines for each violation, and its log tells
# the count of the last iteration.
def router_drc(report_path, log_path):
    violations = 0
    lines = read_lines(report_path)
    for number, line in enumerate(lines, 1):
        if line.startswith("violation type: "):
            violations += 1
        elif not (re.match(r"\t(srcs:|bbox = |comment)", line) and violations):
            raise CheckError(f"{report_path}:{number}: unparsed line: {line}")

    counts = []
    finished = False
    for line in read_lines(log_path):
        match = re.match(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$", line)
        if match:
            counts.append(int(match.group(1)))
        if line.startswith("[INFO DRT-0198] Complete detail routing."):
            finished = bool(counts)
    if not finished:
        raise CheckError(f"{log_path} has no finished detailed route with a violation count")
    if counts[-1] != violations:
        raise CheckError(f"the router's log gives {counts[-1]} violations and its report lists {violations}")
    return violations, f"{violations} violations in {os.path.basename(report_path)}"


# SUPPLY GRID
# The flow's final report checks each supply net for shapes that are not joined to the rest.
def supply_grid(log_path):
    joined = set()
    faults = []
    for line in read_lines(log_path):
        match = re.match(r"\[INFO PSM-0040\] All shapes on net (\S+) are connected\.$", line)
        if match:
            joined.add(match.group(1))
        elif re.match(r"\[(WARNING|ERROR) PSM-", line):
            faults.append(line)
    missing = [net for net in SUPPLY_NETS if net not in joined]
    if missing:
        faults.append(f"no connectivity line for {', '.join(missing)} in {log_path}")
    return faults


# SESSION REPORTS
# Each session writes 'fault CHECK TEXT' lines and one 'check CHECK COUNT TEXT' line per check.
def read_session(path, expected):
    faults, checks, slacks = {}, {}, {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split(" ", 3)
        if words[0] == "fault" and len(words) >= 3:
            faults.setdefault(words[1], []).append(line.split(" ", 2)[2])
        elif words[0] == "check" and len(words) >= 3 and words[2].isdigit():
            if words[1] in checks:
                raise CheckError(f"{path}:{number}: check {words[1]} given twice")
            checks[words[1]] = (int(words[2]), words[3] if len(words) > 3 else "")
        elif re.fullmatch(r"worst (max|min) \w+ \w+ -?[\d.]+(e[+-]?\d+)?", line):
            _, side, mode, corner, value = line.split()
            slacks[side, mode, corner] = (float(value), {})
        elif re.fullmatch(r"negative (max|min) \w+/\w+/\w+ -[\d.]+ \d+ \S+", line):
            _, side, item, value, count, pin = line.split()
            mode, corner = item.split("/")[1:]
            if (side, mode, corner) not in slacks:
                raise CheckError(f"{path}:{number}: a failing end before the worst slack of its corner")
            slacks[side, mode, corner][1][item] = (float(value), int(count), pin)
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    missing = [name for name in expected if name not in checks]
    if missing:
        raise CheckError(f"{path} lacks the checks {', '.join(missing)}")
    return faults, checks, slacks


# The timer's unconstrained endpoints, as its own report lists them.
def unconstrained(path):
    endpoints, heads = [], 0
    for number, line in enumerate(read_lines(path), 1):
        head = re.fullmatch(r"Warning: There (?:are (\d+) unconstrained endpoints|is 1 unconstrained endpoint)\.", line)
        if head:
            heads += 1
            expected = int(head.group(1) or 1)
        elif heads and re.fullmatch(r"  \S+", line):
            endpoints.append(line.strip())
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if heads > 1 or (heads and len(endpoints) != expected):
        raise CheckError(f"{path} heads a count that its list does not match")
    return endpoints


# SESSION LOGS
# Every line of a session log must be known. A warning of the timer or the SDC reader is a fault,
# except the second read of each macro library, one for each corner.
KNOWN_LOG_LINES = (
    r"generated-by: .*",
    r"\[INFO [A-Z]+-\d+\] .*",
    r"(read|wrote) \S+ (generated-by|sha256)\S* .*",
    r"\[WARNING STA-1140\] \S+/fake\w+\.lib: a library named fake\w+ was read before\.",
    r"route (layout|timing) session: .*",
    r"\w+ \S+ \w+ \(-?[\d.]+, -?[\d.]+\)",      # a fault of the wiring check: kind, net, layer, place
    r"",
)


def session_log(path, marker):
    faults = []
    finished = False
    for number, line in enumerate(read_lines(path), 1):
        if line == marker:
            finished = True
        if not any(re.fullmatch(pattern, line) for pattern in KNOWN_LOG_LINES):
            faults.append(f"{os.path.basename(path)}:{number}: {line}")
    if not finished:
        faults.append(f"{os.path.basename(path)} does not end with '{marker}'")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Judges the routed layout for CI from the flow's reports and the route sessions.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the session reports, logs and exit codes")
    parser.add_argument("--modes", required=True, nargs="+", help="SDC modes timed; slack is judged for those in --slack-modes")
    parser.add_argument("--slack-modes", required=True, nargs="+")
    parser.add_argument("--drc-report", required=True, help="violations of the last detailed route")
    parser.add_argument("--route-log", required=True, help="log of the last detailed route")
    parser.add_argument("--final-log", required=True, help="log of the flow's final report")
    parser.add_argument("--global-route-log", required=True, help="log of the global routing stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--unused-inputs", nargs="*", default=[],
                        help="input ports that the design leaves unloaded by its specification")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    results = []

    def judge(name, failures, detail, fault_lines=()):
        results.append((name, "FAIL" if failures else "PASS", detail, list(fault_lines)))

    def guarded(name, action):
        try:
            action()
        except CheckError as error:
            judge(name, 1, str(error))

    try:
        pending = read_pending(arguments.pending)
    except CheckError as error:
        print(f"route checks: {error}")
        return 1

    # FLOW REPORTS
    def drc():
        count, detail = router_drc(arguments.drc_report, arguments.route_log)
        judge("router_drc", count, detail)
    guarded("router_drc", drc)

    def overflow():
        edges = global_route_overflow(arguments.global_route_log)
        detail = f"{edges} gcell edges over capacity at the last global route"
        if edges and "route-overflow" in pending:
            results.append(("global_route", "PENDING", f"{detail}, listed as route-overflow", []))
        else:
            judge("global_route", edges, detail)
    guarded("global_route", overflow)

    def grid():
        faults = supply_grid(arguments.final_log)
        judge("supply_grid", len(faults), f"{len(faults)} faults, nets {' '.join(SUPPLY_NETS)}", faults)
    guarded("supply_grid", grid)

    # SESSIONS
    sessions = [("layout", LAYOUT_CHECKS, "route layout session: done")]
    sessions += [(f"timing_{mode}", TIMING_CHECKS, "route timing session: done") for mode in arguments.modes]
    slacks = {}
    for session, expected, marker in sessions:
        base = os.path.join(arguments.sessions, session)

        def run(session=session, expected=expected, marker=marker, base=base):
            status = read_lines(base + ".status")
            if status != ["0"]:
                raise CheckError(f"the {session} session ended with {' '.join(status) or 'no status'}")
            suffix = "" if session == "layout" else "/" + session.split("_", 1)[1]
            faults, checks, found = read_session(base + ".txt", expected)
            for name, (count, detail) in checks.items():
                judge(name + suffix, count, f"{count} {detail}", faults.get(name, []))
            slacks.update(found)
            if suffix:
                endpoints = unconstrained(base + ".txt.unconstrained")
                unused = [name for name in endpoints if name in arguments.unused_inputs]
                endpoints = [name for name in endpoints if name not in arguments.unused_inputs]
                judge("unconstrained" + suffix, len(endpoints), f"{len(endpoints)} unconstrained endpoints"
                      + (f" ({len(unused)} declared unused inputs left out: {' '.join(unused)})" if unused else ""), endpoints)
            log_faults = session_log(base + ".log", marker)
            judge(f"log/{session}", len(log_faults), f"{len(log_faults)} unknown or warning lines", log_faults)
        guarded(session, run)

    # SLACK
    # Each failing check of a mode and corner is an item of its own, which signoff/pending may list.
    for mode in arguments.slack_modes:
        for side, kind in (("max", "setup"), ("min", "hold")):
            for corner in CORNERS:
                name = f"slack:{kind}/{mode}/{corner}"
                if (side, mode, corner) not in slacks:
                    judge(name, 1, "no slack from the timing session")
                    continue
                worst, failing = slacks[side, mode, corner]
                if abs(worst) >= NO_PATH_NS:
                    judge(name, 1, "nothing timed")
                elif (worst < 0) != bool(failing):
                    judge(name, 1, f"worst slack {worst:.1f} ps, and {len(failing)} failing checks listed")
                elif worst >= 0:
                    judge(name, 0, f"{worst:.1f} ps")
                for item, (value, count, pin) in sorted(failing.items()):
                    key = is_pending(pending, arguments.design, "slack", item)
                    detail = f"{value:.1f} ps at {count} ends, worst {pin}"
                    if key:
                        results.append((f"slack:{item}", "PENDING", f"{detail}, listed as {key}", []))
                    else:
                        judge(f"slack:{item}", 1, detail)

    # REPORT
    lines = []
    for name, verdict, detail, fault_lines in results:
        lines.append(f"{verdict:8}{name:28}{detail}")
        lines += [f"        {fault}" for fault in fault_lines[:10]]
        if len(fault_lines) > 10:
            lines.append(f"        and {len(fault_lines) - 10} more")
    verdicts = [verdict for _, verdict, *_ in results]
    lines.append(f"route checks: {verdicts.count('PASS')} passed, {verdicts.count('PENDING')} pending, {verdicts.count('FAIL')} failed")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    return 1 if "FAIL" in verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
