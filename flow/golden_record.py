#!/usr/bin/env python3
"""Golden image record"""

import argparse
import hashlib
import json
import os
import re
import sys

CHECKS = ("hold, nextpnr", "hold, SDF analysis", "clock crossings")


class Unreadable(Exception):
    pass


def clock_label(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def release_figures(path, seed):
    """Seed column of the release record's timing and check tables"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    figures = {}
    column = None
    for line in lines:
        if not line.startswith("|"):
            column = None
            continue
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if f"Seed {seed}" in cells:
            column = cells.index(f"Seed {seed}")
        elif column is not None and cells[0] != "---" and column < len(cells):
            figures[cells[0]] = cells[column]
    clocks = {name: value for name, value in figures.items() if name not in CHECKS
              and not name.startswith("place and route")}
    checks = {name: figures[name] for name in CHECKS if name in figures}
    if not clocks or len(checks) != len(CHECKS):
        raise Unreadable(f"{path}: no seed {seed} timing or check table")
    return clocks, checks


def rebuild_figures(folder, seed):
    report = os.path.join(folder, "work", "pnr", f"seed{seed}", "report.json")
    with open(report) as handle:
        fmax = json.load(handle).get("fmax", {})
    if not fmax:
        raise Unreadable(f"{report}: no fmax section")
    clocks = {}
    for name, data in fmax.items():
        mark = "" if data["achieved"] >= data["constraint"] else " (miss)"
        clocks[clock_label(name)] = f"{data['achieved']:.2f}{mark}"
    checks = {}
    with open(os.path.join(folder, "timing.txt")) as handle:
        for line in handle:
            for label in CHECKS:
                if line.startswith(label + ": "):
                    checks[label] = line[len(label) + 2:].strip()
    if len(checks) != len(CHECKS):
        raise Unreadable(f"{folder}/timing.txt: missing {', '.join(set(CHECKS) - set(checks))}")
    return clocks, checks


def provenance(folder):
    values = {}
    with open(os.path.join(folder, "provenance.txt")) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    for key in ("commit", "tree", "seed", "version", "plain_sha256", "golden_sha256"):
        if key not in values:
            raise Unreadable(f"{folder}/provenance.txt: no {key} line")
    return values


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="golden flow folder, build/golden")
    parser.add_argument("--release-record", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--plain-sha256", required=True, help="release bitstream checksum")
    parser.add_argument("--golden-sha256", required=True, help="release golden image checksum")
    args = parser.parse_args()

    try:
        source = provenance(args.folder)
        old_clocks, old_checks = release_figures(args.release_record, args.seed)
        new_clocks, new_checks = rebuild_figures(args.folder, args.seed)
        plain = sha256(os.path.join(args.folder, "plain.bit"))
        golden = sha256(os.path.join(args.folder, "golden.bit"))
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"golden record: cannot be written, {error}")
        print("golden: FAIL, record unreadable")
        return 1

    rows = []
    for name in sorted(set(old_clocks) | set(new_clocks)):
        rows.append((name, old_clocks.get(name, "absent"), new_clocks.get(name, "absent")))
    for name in CHECKS:
        rows.append((name, old_checks[name], new_checks[name]))
    rows.append(("plain bitstream SHA-256", args.plain_sha256, plain))
    rows.append(("golden image SHA-256", args.golden_sha256, golden))
    same = sum(1 for _, old, new in rows if old == new)

    print(f"# Golden image, seed {args.seed} of {source['commit'][:7]}")
    print()
    print(f"Rebuilt by `flow/golden.sh` from commit {source['commit']} with that commit's own "
          f"flow. Its tree was {source['tree']}, and VERSION in its sources is "
          f"{source['version']}.")
    print(f"The figures are compared with seed {args.seed} of the release 1.0 record.")
    print()
    print("| Figure | Release 1.0 record | Rebuild | Same |")
    print("| --- | --- | --- | --- |")
    for name, old, new in rows:
        print(f"| {name} | {old} | {new} | {'yes' if old == new else 'DIFFERS'} |")
    print()
    differ = len(rows) - same
    print(f"golden: {same} of {len(rows)} figures same as the release 1.0 record"
          + (f", {differ} DIFFER" if differ else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
