#!/usr/bin/env python3
# ==============================================================================
# timing_report.py         Per-clock Fmax, setup slack and hold from nextpnr
# ==============================================================================

import argparse
import json
import re
import sys

REPORT_SECTIONS = ("fmax", "critical_paths", "utilization", "detailed_net_timings")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (path|clock) '([^']*)'")
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
UTILIZATION = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL")
LPF_FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz', re.IGNORECASE)


def clock_name(event):
    name = event.split(" ", 1)[-1]
    return name.replace("$glbnet$", "")


def lpf_targets(path):
    targets = {}
    with open(path) as handle:
        for line in handle:
            match = LPF_FREQUENCY.match(line)
            if match:
                targets[match.group(2)] = (match.group(1).upper(), float(match.group(3)))
    return targets


# A clock net takes the name of a NET constraint. One driven by a constrained
# port may be named after any of its loads, so only its figure can be matched.
def lpf_target(targets, clock, constraint):
    for name, (kind, mhz) in targets.items():
        if clock == name or clock.endswith("." + name):
            return mhz
    for name, (kind, mhz) in targets.items():
        if kind == "PORT" and abs(mhz - constraint) <= 0.01:
            return mhz
    return None


def load(args):
    failures = []
    with open(args.report) as handle:
        report = json.load(handle)
    for section in REPORT_SECTIONS:
        if section not in report:
            failures.append("report has no %s section" % section)
    with open(args.log) as handle:
        log = handle.read()
    if "Program finished normally" not in log:
        failures.append("nextpnr log does not end normally")
    # The post-route summary is the last block of Max frequency lines.
    routed = log.split("Info: Routing complete.")
    if len(routed) < 2 or not FMAX_LINE.search(routed[-1]):
        failures.append("nextpnr log has no post-route timing summary")
    return report, log, failures


def main():
    parser = argparse.ArgumentParser(description="summarize nextpnr timing")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log file")
    parser.add_argument("--summary", help="write the summary as JSON")
    parser.add_argument("--label", default="", help="run label, for example the seed")
    parser.add_argument("--lpf", help="constraints whose FREQUENCY lines every clock must carry")
    args = parser.parse_args()

    report, log, failures = load(args)
    targets = lpf_targets(args.lpf) if args.lpf else None
    if targets is not None and not targets:
        failures.append("%s has no FREQUENCY line" % args.lpf)
    fmax = report.get("fmax", {})
    if not fmax and "fmax" in report:
        failures.append("report lists no clocks")

    # Setup slack from each clock's own critical path
    worst_delay = {}
    for path in report.get("critical_paths", []):
        if path["from"] != path["to"] or path["from"] == "<async>":
            continue
        delay = sum(segment["delay"] for segment in path["path"])
        name = clock_name(path["to"])
        worst_delay[name] = max(worst_delay.get(name, 0.0), delay)

    clocks = []
    for name, item in sorted(fmax.items()):
        clock = clock_name(name)
        constraint = item.get("constraint")
        if not constraint:
            failures.append("clock %s has no constraint" % clock)
            continue
        # A constraint lost on the way (a net renamed after packing, say)
        # leaves nextpnr's default target, against which every clock passes.
        if targets is not None:
            expected = lpf_target(targets, clock, constraint)
            if expected is None:
                failures.append("clock %s was timed at %.2f MHz, which no FREQUENCY line of %s gives"
                                % (clock, constraint, args.lpf))
            elif abs(expected - constraint) > 0.01:
                failures.append("clock %s was timed at %.2f MHz, the constraints give %.2f MHz"
                                % (clock, constraint, expected))
        period = 1000.0 / constraint
        slack = period - worst_delay[clock] if clock in worst_delay else None
        passed = item["achieved"] >= constraint
        clocks.append({"clock": clock, "target_mhz": constraint,
                       "fmax_mhz": round(item["achieved"], 2),
                       "setup_slack_ns": None if slack is None else round(slack, 3),
                       "pass": passed})
        if not passed:
            failures.append("clock %s reaches %.2f MHz of %.2f MHz"
                            % (clock, item["achieved"], constraint))

    # Hold checks appear in the log only when they fail, so a run without a
    # post-route summary has no hold figure at all rather than zero.
    routed = "Info: Routing complete." in log
    hold_counts = [int(count) for count in HOLD_COUNT.findall(log)]
    hold_violations = (max(hold_counts) if hold_counts else 0) if routed else None
    hold_paths = ["%s %s" % match for match in HOLD_PATH.findall(log)]
    if hold_violations or hold_paths:
        failures.append("%d hold violations" % max(hold_violations or 0, len(hold_paths)))

    utilization = {kind: report["utilization"].get(kind, {}).get("used", 0)
                   for kind in UTILIZATION} if "utilization" in report else None

    print("%-36s %9s %9s %10s %5s" % ("Clock " + args.label, "Target", "Fmax", "Slack ns",
                                      "Pass"))
    for clock in clocks:
        slack = "-" if clock["setup_slack_ns"] is None else "%.3f" % clock["setup_slack_ns"]
        print("%-36s %9.2f %9.2f %10s %5s" % (clock["clock"], clock["target_mhz"],
                                              clock["fmax_mhz"], slack,
                                              "yes" if clock["pass"] else "NO"))
    if hold_violations is None:
        print("hold violations: not measured, no routed summary")
    else:
        print("hold violations: %d" % hold_violations)
    if utilization is None:
        print("utilization: not in the report")
    else:
        print("utilization: " + ", ".join("%s %d" % item for item in utilization.items()))

    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump({"label": args.label, "clocks": clocks,
                       "hold_violations": hold_violations, "hold_paths": hold_paths[:20],
                       "utilization": utilization, "failures": failures}, handle, indent=1)
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1
    print("timing_report: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
