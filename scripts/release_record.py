#!/usr/bin/env python3
"""Write the record of a release run from its build folder."""

import argparse
import json
import os
import re
import subprocess
import sys

problems = []


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        problems.append(f"missing {path}")
        return None


def minutes(seconds):
    return f"{seconds // 60}:{seconds % 60:02d}"


def last_match(text, pattern):
    found = None
    for line in (text or "").splitlines():
        if re.search(pattern, line):
            found = line.strip()
    return found


def stages_table(folder):
    text = read(os.path.join(folder, "stages.tsv")) or ""
    rows = [line.split("\t") for line in text.splitlines() if line.strip()]
    print("| Stage | Wall time (min:s) | Exit | Result |")
    print("| --- | --- | --- | --- |")
    for name, seconds, status in rows:
        print(f"| {name} | {minutes(int(seconds))} | {status} | {'pass' if status == '0' else 'FAIL'} |")
        if status != "0":
            problems.append(f"stage {name} exit {status}")
    print()
    expected = {"synthesis", "place-and-route", "golden", "rate-runs", "netlist-smoke",
                "netlist-plant", "four-state", "coverage", "bitstream", "flash", "io-budget"}
    for name in sorted(expected - {row[0] for row in rows}):
        problems.append(f"stage {name} did not run")


def timing_tables(seeds, committed):
    reports = {}
    for seed in seeds:
        path = os.path.join("build", "pnr", f"seed{seed}", "report.json")
        if os.path.isfile(path):
            with open(path) as handle:
                reports[seed] = json.load(handle)
    clocks = sorted({name for report in reports.values() for name in report.get("fmax", {})})
    print("| Clock | Target MHz | " + " | ".join(f"Seed {seed}" for seed in seeds) + " |")
    print("| --- | --- | " + " | ".join("---" for _ in seeds) + " |")
    for clock in clocks:
        target = next(report["fmax"][clock]["constraint"] for report in reports.values()
                      if clock in report.get("fmax", {}))
        cells = []
        for seed in seeds:
            data = reports.get(seed, {}).get("fmax", {}).get(clock)
            if data is None:
                cells.append("not finished")
            else:
                mark = "" if data["achieved"] >= data["constraint"] else " (miss)"
                cells.append(f"{data['achieved']:.2f}{mark}")
        label = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        print(f"| {label} | {target:.2f} | " + " | ".join(cells) + " |")
    print()

    # per-seed checks from the summary script
    result = subprocess.run(["python3", "flow/timing_summary.py"]
                            + [os.path.join("build", "pnr", f"seed{seed}") for seed in seeds],
                            capture_output=True, text=True)
    summary = result.stdout
    print("| Check | " + " | ".join(f"Seed {seed}" for seed in seeds) + " |")
    print("| --- | " + " | ".join("---" for _ in seeds) + " |")
    blocks = {}
    current = None
    for line in summary.splitlines():
        found = re.match(r"## build/pnr/seed(\d+)", line)
        if found:
            current = int(found.group(1))
            blocks[current] = []
        elif current is not None:
            blocks[current].append(line)
    for label in ("hold, nextpnr", "hold, SDF analysis", "clock crossings"):
        cells = []
        for seed in seeds:
            line = next((item for item in blocks.get(seed, []) if item.startswith(label)), None)
            cells.append(line[len(label) + 2:] if line else "not run")
        print(f"| {label} | " + " | ".join(cells) + " |")
    cells = []
    for seed in seeds:
        path = os.path.join("build", "pnr", f"seed{seed}", "runtime_s")
        cells.append(minutes(int(open(path).read().strip())) if os.path.isfile(path) else "-")
    print("| place and route (min:s) | " + " | ".join(cells) + " |")
    print()
    print("```")
    print(last_match(summary, r"^timing:") or "timing summary printed no result line")
    print("```")
    print()

    report = reports.get(committed)
    if report is None:
        problems.append(f"committed seed {committed} has no report")
        return
    print(f"Utilization, seed {committed}:")
    print()
    print("| Resource | Used | Available |")
    print("| --- | --- | --- |")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"):
        item = report.get("utilization", {}).get(name)
        if item:
            print(f"| {name} | {item['used']} | {item['available']} |")
    print()


def excerpt(title, path, pattern=None, lines=None):
    text = read(path)
    print(f"### {title}")
    print()
    if text is None:
        print(f"No output ({path} is missing).")
        print()
        return
    chosen = text.splitlines()
    if pattern:
        chosen = [line for line in chosen if re.search(pattern, line)]
    if lines:
        chosen = chosen[-lines:]
    print("```")
    print("\n".join(chosen))
    print("```")
    print()


def golden_section():
    """The golden rebuild against the release 1.0 record"""
    text = read(os.path.join("build", "golden", "record.md"))
    print("### Golden image")
    print()
    if text is None:
        print("No golden record (build/golden/record.md is missing).")
        print()
        return
    lines = text.strip().splitlines()
    print("\n".join(line for line in lines[1:] if not line.startswith("golden:")).strip())
    print()
    verdict = last_match(text, r"^golden: ")
    print("```")
    print(verdict or "the golden record has no result line")
    print("```")
    print()
    if verdict is None or "DIFFER" in verdict or "FAIL" in verdict:
        problems.append(f"golden rebuild: {verdict or 'no result line'}")


def flash_section():
    """Both images' checksums and the flash check's result"""
    path = os.path.join("build", "flash", "flash_check.txt")
    text = read(path)
    print("### Flash image check")
    print()
    if text is None:
        print(f"No output ({path} is missing).")
        print()
        return
    sums = {}
    for line in text.splitlines():
        found = re.match(r"info (field|golden): sha256 ([0-9a-f]{64})$", line)
        if found:
            sums[found.group(1)] = found.group(2)
    print("| Image | SHA-256 |")
    print("| --- | --- |")
    for name in ("field", "golden"):
        print(f"| {name} | {sums.get(name, 'not read')} |")
        if name not in sums:
            problems.append(f"flash check gave no SHA-256 of the {name} image")
    print()
    chosen = [line for line in text.splitlines()
              if re.match(r"(FAIL|PASS golden (commit|sha256|version)|PASS field version|\d+ passed)", line)]
    print("```")
    print("\n".join(chosen))
    print("```")
    print()
    result = last_match(text, r"^\d+ passed, \d+ failed$")
    if result is None or not result.endswith(" 0 failed"):
        problems.append(f"flash check: {result or 'no result line'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    args = parser.parse_args()

    start = read(os.path.join(args.folder, "start.txt")) or ""
    commit = last_match(start, r"^commit ") or "commit unknown"
    print(f"# Release run at {commit.split()[-1][:7]}")
    print()
    print("Made by `make release` (scripts/release.sh); this record is written by")
    print("scripts/release_record.py from the run's build folder.")
    print()
    print("```")
    print(start.strip())
    print("```")
    print()

    print("## Stages")
    print()
    stages_table(args.folder)

    print("## Timing")
    print()
    timing_tables(args.seeds, args.seed)

    print("## Other results")
    print()
    excerpt("Rate runs", os.path.join(args.folder, "rate-runs.log"), r"passed, .* failed|MISS|FAIL")
    excerpt("Netlist smoke test", os.path.join(args.folder, "netlist-smoke.log"), None, 6)
    excerpt("Netlist smoke test with a planted reservation fault",
            os.path.join(args.folder, "netlist-plant.log"), None, 6)
    excerpt("Coverage", os.path.join(args.folder, "coverage.log"), r"^total|passed, .* failed|^coverage")
    excerpt("Four-state run", os.path.join(args.folder, "four-state.log"), r"^FAIL|passed, .* failed")
    excerpt("Bitstream", os.path.join(args.folder, "bitstream.log"), r"\.bit")
    golden_section()
    flash_section()
    excerpt("I/O budgets", os.path.join(args.folder, "io-budget.log"))

    print("## Problems")
    print()
    if problems:
        for problem in problems:
            print(f"- {problem}")
    else:
        print("None: every stage passed and every report was found.")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
