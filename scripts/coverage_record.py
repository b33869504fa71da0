#!/usr/bin/env python3
"""Line coverage record of the RTL"""

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET = 90.0


def fail(message):
    print(f"coverage: FAIL {message}")


def read_info(path, root):
    """Instrumented lines of each RTL file outside rtl/sim, with their counts"""
    lines = defaultdict(dict)
    keep = False
    name = ""
    with open(path) as info:
        for text in info:
            text = text.strip()
            if text.startswith("SF:"):
                name = os.path.relpath(os.path.abspath(text[3:]), root)
                keep = name.startswith("rtl/") and not name.startswith("rtl/sim/")
            elif text.startswith("DA:") and keep:
                number, count = text[3:].split(",")[:2]
                # A line with several points counts as hit when any of them is
                line = int(number)
                lines[name][line] = max(lines[name].get(line, 0), int(count))
    return lines


def read_reasons(path):
    """Entries of the reasons file: (file, first, last, reason, line number)"""
    entries = []
    pattern = re.compile(r"^(\S+)\s+(\d+)(?:-(\d+))?\s+(\S.*)$")
    with open(path) as reasons:
        for number, text in enumerate(reasons, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            match = pattern.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            first = int(match.group(2))
            last = int(match.group(3) or first)
            if last < first:
                raise ValueError(f"{path}:{number}: range {first}-{last} runs backwards")
            entries.append((match.group(1), first, last, match.group(4).strip(), number))
    return entries


def source_length(path):
    try:
        with open(path) as source:
            return sum(1 for _ in source)
    except OSError:
        return 0


def ranges(numbers):
    """Runs of consecutive uncovered lines, as (first, last)"""
    runs = []
    for line in sorted(numbers):
        if runs and line == runs[-1][1] + 1:
            runs[-1][1] = line
        else:
            runs.append([line, line])
    return [tuple(run) for run in runs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--info", default="build/tb/coverage.info",
                        help="merged coverage of the testbench runs (lcov format)")
    parser.add_argument("--reasons", default="tests/tb/coverage_reasons.txt")
    parser.add_argument("--output", default="runs/coverage.md")
    parser.add_argument("--commit", default="", help="commit that the record names")
    parser.add_argument("--root", default=".", help="checkout that the paths are relative to")
    args = parser.parse_args()
    root = os.path.abspath(args.root)

    # Read the coverage and the reasons
    if not os.path.isfile(args.info):
        fail(f"no coverage data in {args.info}")
        return 1
    lines = read_info(args.info, root)
    if not lines:
        fail(f"{args.info} holds no line of the RTL")
        return 1
    try:
        entries = read_reasons(args.reasons)
    except (OSError, ValueError) as error:
        fail(str(error))
        return 1
    print(f"coverage: {len(lines)} RTL files, {len(entries)} reasons")

    failures = 0
    hit_total = sum(1 for counts in lines.values() for count in counts.values() if count > 0)
    line_total = sum(len(counts) for counts in lines.values())
    total = 100.0 * hit_total / line_total
    print(f"coverage: {hit_total} of {line_total} lines, {total:.1f} %")
    if total < TARGET:
        fail(f"line coverage {total:.1f} % is below {TARGET:.0f} %")
        failures += 1

    # Every reason must name uncovered lines of a file that still has them
    explained = defaultdict(dict)
    for name, first, last, reason, number in entries:
        where = f"{args.reasons}:{number} ({name} {first}-{last})"
        if name not in lines:
            fail(f"{where}: the file has no coverage data")
            failures += 1
            continue
        counts = lines[name]
        length = source_length(os.path.join(root, name))
        for end in sorted({first, last}):
            if end > length:
                fail(f"{where}: line {end} is past the end of the file ({length} lines)")
                failures += 1
            elif end not in counts:
                fail(f"{where}: line {end} is not an instrumented line")
                failures += 1
        covered = [line for line in range(first, last + 1) if counts.get(line, 0) > 0]
        if covered:
            fail(f"{where}: line {covered[0]} is covered now")
            failures += 1
        for line in range(first, last + 1):
            if line in counts and counts[line] == 0:
                explained[name][line] = reason

    # Every uncovered line must have a reason
    for name in sorted(lines):
        for line, count in sorted(lines[name].items()):
            if count == 0 and line not in explained[name]:
                fail(f"{name}:{line} is not covered and has no reason")
                failures += 1

    # Write the record
    with open(args.output, "w") as record:
        commit = f" at commit {args.commit}" if args.commit else ""
        record.write("# Line coverage of the RTL by the top-level testbench\n\n")
        record.write(
            f"This record is written by `scripts/coverage_record.py`{commit} from the merged\n"
            "coverage of `tests/tb/run.sh --coverage` and the reasons in\n"
            "`tests/tb/coverage_reasons.txt`. It counts Verilator's line coverage of\n"
            "every file under `rtl/`, the primitive models in `rtl/sim` excluded. You\n"
            "make it again with:\n\n"
            "```\n"
            "tests/tb/run.sh --coverage\n"
            "scripts/coverage_record.py --commit $(git rev-parse --short HEAD)\n"
            "```\n\n")
        record.write(f"Line coverage is {total:.1f} % ({hit_total} of {line_total} lines) "
                     f"against the target of {TARGET:.0f} %.\n\n")
        record.write("| Unit (file) | Hit | Lines | Cover |\n| --- | ---: | ---: | ---: |\n")
        for name in sorted(lines):
            counts = lines[name]
            hit = sum(1 for count in counts.values() if count > 0)
            record.write(f"| `{name}` | {hit} | {len(counts)} | "
                         f"{100.0 * hit / len(counts):.1f} % |\n")
        record.write(f"| total | {hit_total} | {line_total} | {total:.1f} % |\n\n")
        record.write("## Uncovered lines\n\n")
        record.write("Each row is one entry of the reasons file, with the uncovered lines in\n"
                     "its range.\n\n")
        for name in sorted(lines):
            uncovered = sorted(line for line, count in lines[name].items() if count == 0)
            if not uncovered:
                continue
            record.write(f"### `{name}`\n\n| Lines | Uncovered | Reason |\n| --- | ---: | --- |\n")
            for entry_name, first, last, reason, _ in entries:
                if entry_name != name:
                    continue
                count = sum(1 for line in uncovered if first <= line <= last)
                span = str(first) if first == last else f"{first}-{last}"
                record.write(f"| {span} | {count} | {reason} |\n")
            for first, last in ranges(line for line in uncovered
                                      if line not in explained[name]):
                span = str(first) if first == last else f"{first}-{last}"
                record.write(f"| {span} | {last - first + 1} | no reason given |\n")
            record.write("\n")
    print(f"coverage: record written to {args.output}")

    print(f"{1 if failures == 0 else 0} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
