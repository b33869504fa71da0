#!/usr/bin/env python3
"""Summarize nextpnr reports: clocks, slack and utilization per seed."""

import json
import os
import re
import sys

RESOURCES = ["TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO",
             "DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DQSBUFM"]


def nextpnr_hold(folder):
    """Count nextpnr's hold violations in the timing report after routing.

    nextpnr prints the count only when it is above zero, so a clean run is
    told from an unreadable one by the report around it: the routing must
    have completed, and both the path report and the Fmax list must follow.
    """
    path = os.path.join(folder, "nextpnr.log")
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None, "cannot read nextpnr.log"
    routed = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        return None, "nextpnr.log has no completed routing"
    after = lines[routed[-1]:]
    paths = [index for index, line in enumerate(after) if "Critical path report for" in line]
    fmax = [index for index, line in enumerate(after)
            if "Max frequency for clock" in line or "No Fmax available" in line]
    if not paths or not fmax or fmax[-1] < paths[0]:
        return None, "nextpnr.log has no timing report after routing"
    count = 0
    for line in after:
        found = re.match(r"Info: (\d+) Hold/min time violations", line)
        if found:
            count += int(found.group(1))
    return count, f"{count} violations"


def summarize(folder):
    """Print one run's figures and return its result and a reason."""
    stopped = os.path.join(folder, "stopped.txt")
    if os.path.isfile(stopped):
        with open(stopped) as handle:
            reason = handle.read().strip() or "stopped at the time limit"
        print(f"{folder}: {reason}")
        print()
        return False, reason
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        print(f"{folder}: no report.json, the run did not finish")
        print()
        return False, "did not finish, no report.json"
    with open(path) as handle:
        report = json.load(handle)
    if "fmax" not in report or "utilization" not in report:
        print(f"{folder}: report.json has no fmax or utilization section")
        print()
        return False, "report.json has no fmax or utilization section"

    runtime = "?"
    if os.path.isfile(os.path.join(folder, "runtime_s")):
        with open(os.path.join(folder, "runtime_s")) as handle:
            runtime = handle.read().strip()
    print(f"## {folder} (run time {runtime} s)")
    print()
    print("| Clock | Constraint MHz | Achieved MHz | Slack ns | Met |")
    print("| --- | --- | --- | --- | --- |")
    met = True
    missed = []
    for name, data in sorted(report["fmax"].items()):
        target = data["constraint"]
        achieved = data["achieved"]
        slack = 1000.0 / target - 1000.0 / achieved
        ok = achieved >= target
        met = met and ok
        if not ok:
            missed.append(f"{name} {achieved:.2f} MHz")
        print(f"| {name} | {target:.2f} | {achieved:.2f} | {slack:.3f} | {'yes' if ok else 'NO'} |")
    print()
    print("| Resource | Used | Available |")
    print("| --- | --- | --- |")
    for name in RESOURCES:
        if name in report["utilization"]:
            item = report["utilization"][name]
            print(f"| {name} | {item['used']} | {item['available']} |")
    print()

    # nextpnr's hold check is the figure of record
    violations, text = nextpnr_hold(folder)
    hold_ok = violations == 0
    met = met and hold_ok
    print(f"hold, nextpnr: {'PASS' if hold_ok else 'FAIL'} ({text})")
    if not hold_ok:
        missed.append(f"hold, nextpnr ({text})")

    # the SDF hold analysis, the clock crossings and the floorplan count too
    for name, label in (("hold.txt", "hold, SDF analysis"), ("cdc.md", "clock crossings"),
                        ("regions.txt", "floorplan regions")):
        check = os.path.join(folder, name)
        if not os.path.isfile(check):
            print(f"{label}: not run")
            met = False
            missed.append(f"{label} not run")
            continue
        with open(check) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        verdict = "PASS" if lines and "PASS" in lines[-1] else "FAIL"
        print(f"{label}: {verdict} ({lines[-1] if lines else 'empty report'})")
        met = met and verdict == "PASS"
        if verdict != "PASS":
            missed.append(f"{label} failed")
    print()
    if missed:
        return False, "finished, missed " + ", ".join(missed)
    return met, f"finished in {runtime} s, met every clock, hold, crossing and region"


def main():
    folders = sys.argv[1:]
    if not folders:
        print("usage: timing_summary.py RUN_FOLDER...", file=sys.stderr)
        return 2
    results = [summarize(folder) for folder in folders]

    # one line per run, so that a stopped or missed seed is never skipped
    for folder, (ok, reason) in zip(folders, results):
        print(f"result {folder}: {'PASS' if ok else 'FAIL'}, {reason}")
    passed = sum(ok for ok, reason in results)
    print(f"timing: {passed} of {len(results)} runs meet every clock")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
