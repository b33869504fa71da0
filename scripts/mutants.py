#!/usr/bin/env python3
"""Planted faults: draw them into the table, or run the checks on each."""

import argparse
import concurrent.futures
import csv
import glob
import os
import random
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants", "table.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "status", "note"]

# fixed operator list: name, file kinds, pattern, replacement
OPERATORS = [
    ("eq-to-ne", "rtl", r"==", "!="),
    ("ne-to-eq", "rtl", r"!=", "=="),
    ("and-to-or", "rtl", r"&&", "||"),
    ("or-to-and", "rtl", r"\|\|", "&&"),
    ("plus-to-minus", "rtl", r" \+ ", " - "),
    ("minus-to-plus", "rtl", r" - ", " + "),
    ("ge-to-gt", "rtl", r">=", ">"),
    ("one-to-zero", "rtl", r"1'b1", "1'b0"),
    ("zero-to-one", "rtl", r"1'b0", "1'b1"),
    ("drop-not", "rtl", r"!(?!=)", ""),
    ("freq-halved", "lpf", r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHz",
     lambda m: f"FREQUENCY {m.group(1)} \"{m.group(2)}\" {float(m.group(3)) / 2:g} MHz"),
    ("lvds-to-cmos", "lpf", r"IO_TYPE=LVDS25?\b", "IO_TYPE=LVCMOS25"),
    ("cmos33-to-25", "lpf", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("drop-term", "lpf", r" DIFFRESISTOR=100", ""),
    ("speed-grade", "flow", r"--speed 7", "--speed 8"),
    ("drop-nowidelut", "flow", r"synth_ecp5 -nowidelut", "synth_ecp5"),
]

CHECKS = {
    "rtl": [["scripts/unit_tests.sh"], ["tests/tb/run.sh", "smoke"]],
    "lpf": [["python3", "scripts/pinplan.py", "--check"],
            ["python3", "scripts/check_constraints.py", "constr/oxted_tm.lpf"]],
    "flow": [["python3", "scripts/check_constraints.py", "constr/oxted_tm.lpf",
              "--flow", "flow/synth.sh", "flow/pnr.sh", "flow/pack_check.sh"]],
}


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.startswith("flow/"):
        return "flow"
    return "rtl"


def candidate_files(kind):
    if kind == "lpf":
        return ["constr/oxted_tm.lpf"]
    if kind == "flow":
        return ["flow/synth.sh", "flow/pnr.sh", "flow/pack_check.sh"]
    files = []
    for folder, _, names in os.walk(os.path.join(ROOT, "rtl")):
        rel = os.path.relpath(folder, ROOT)
        if rel.startswith("rtl/sim"):
            continue
        files += [os.path.join(rel, n) for n in names if n.endswith(".v")]
    return sorted(files)


def code_part(line):
    return line.split("//", 1)[0]


def applicable(kind, line):
    text = code_part(line) if kind == "rtl" else line
    if kind == "rtl" and re.match(r"\s*(`|input|output|wire|reg|parameter|localparam|module)", text):
        return []
    return [op for op in OPERATORS if op[1] == kind and re.search(op[2], text)]


def mutate_line(op, line):
    name, kind, pattern, replacement = op
    text = code_part(line) if kind == "rtl" else line
    rest = line[len(text):]
    return re.sub(pattern, replacement, text, count=1) + rest


def load():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def save(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def line_range(text, length):
    match = re.fullmatch(r"([0-9]+)-([0-9]+)", text or "")
    if text is None:
        return 0, length
    if not match or int(match.group(1)) < 1 or int(match.group(1)) > int(match.group(2)):
        sys.exit(f"mutants: --lines wants FIRST-LAST, got {text}")
    return int(match.group(1)) - 1, min(int(match.group(2)), length)


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    taken = {(r["file"], r["line"]) for r in rows}
    wanted = [("rtl", args.rtl), ("lpf", args.lpf), ("flow", args.flow)]
    if args.file:
        # restrict the draw to one file and, with --lines, a range of it
        if not os.path.isfile(os.path.join(ROOT, args.file)):
            sys.exit(f"mutants: no file {args.file}")
        wanted = [(kind_of(args.file), args.count)]
    elif args.lines:
        sys.exit("mutants: --lines needs --file")
    for kind, count in wanted:
        files = [args.file] if args.file else candidate_files(kind)
        drawn = 0
        attempts = 0
        while drawn < count and attempts < 10000:
            attempts += 1
            path = rng.choice(files)
            with open(os.path.join(ROOT, path)) as handle:
                lines = handle.read().split("\n")
            first, last = line_range(args.lines, len(lines))
            if first >= last:
                sys.exit(f"mutants: no line of {path} in {args.lines}")
            number = rng.randrange(first, last)
            ops = applicable(kind, lines[number])
            if not ops or (path, str(number + 1)) in taken:
                continue
            op = rng.choice(ops)
            rows.append({
                "id": str(max([int(r["id"]) for r in rows] + [0]) + 1), "file": path,
                "line": str(number + 1),
                "operator": op[0], "original": lines[number].strip(),
                "mutant": mutate_line(op, lines[number]).strip(),
                "status": "drawn", "note": "",
            })
            taken.add((path, str(number + 1)))
            drawn += 1
            print(f"drew {rows[-1]['id']}: {path}:{number + 1} {op[0]}")
        if drawn < count:
            print(f"mutants: drew {drawn} of {count} {kind} faults", file=sys.stderr)
            save(rows)
            sys.exit(1)
    save(rows)


def run_one(row, workdir, limit):
    path = row["file"]
    source = os.path.join(ROOT, path)
    with open(source) as handle:
        lines = handle.read().split("\n")
    number = int(row["line"]) - 1
    if number >= len(lines) or lines[number].strip() != row["original"]:
        # follow a line that moved, if its text is still there exactly once
        matches = [i for i, text in enumerate(lines) if text.strip() == row["original"]]
        if len(matches) != 1:
            return "line-gone"
        print(f"mutant {row['id']}: line {number + 1} moved to {matches[0] + 1}", flush=True)
        number = matches[0]
    op = next(o for o in OPERATORS if o[0] == row["operator"])
    mutated = mutate_line(op, lines[number])
    if mutated == lines[number]:
        return "no-change"

    # copy the tree without build products and plant the fault
    if os.path.exists(workdir):
        shutil.rmtree(workdir)
    shutil.copytree(ROOT, workdir, symlinks=True,
                    ignore=shutil.ignore_patterns(".git", "build"))
    os.makedirs(os.path.join(workdir, "build"), exist_ok=True)
    lines[number] = mutated
    with open(os.path.join(workdir, path), "w") as handle:
        handle.write("\n".join(lines))

    # A fault that Yosys cannot read or elaborate does not build, so no check
    # is asked to catch it. A loop that never ends keeps proc running, hence
    # the time limit.
    if kind_of(path) == "rtl":
        status = run_check(["yosys", "-q", "-p", f"read_verilog -Irtl/common {path}; proc"],
                           workdir, 120)
        if status != 0:
            return "does-not-build"

    # Run first the unit testbenches that read the file, which catch most
    # RTL faults in a minute or two, then the full list of checks
    commands = list(CHECKS[kind_of(path)])
    if kind_of(path) == "rtl":
        runners = sorted(glob.glob(os.path.join(ROOT, "tests", "unit", "*", "run.sh")))
        own = [os.path.relpath(r, ROOT) for r in runners if path in open(r).read()]
        commands = [["bash", runner] for runner in own] + commands

    for command in commands:
        print(f"mutant {row['id']}: running {' '.join(command)}", flush=True)
        status = run_check(command, workdir, limit)
        if status is None:
            print(f"mutant {row['id']}: {' '.join(command)} timed out, which fails it", flush=True)
            return "caught"
        if status != 0:
            return "caught"
    return "missed"


def run_check(command, workdir, limit):
    """Exit status of a command, or None when it ran past the limit."""
    process = subprocess.Popen(command, cwd=workdir, stdout=subprocess.DEVNULL,
                               stderr=subprocess.DEVNULL, start_new_session=True)
    try:
        return process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        # stop the simulators it started as well
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def run(args):
    rows = load()
    if not rows:
        print("mutants: the table is empty", file=sys.stderr)
        return 1
    base = os.path.join(ROOT, "build", "mutants")
    chosen = set(args.ids.split(",")) if args.ids else None
    active = [r for r in rows if r["status"] not in ("equivalent", "does-not-build", "line-gone")
              and (chosen is None or r["id"] in chosen)]
    for row in rows:
        if row not in active and (chosen is None or row["id"] in chosen):
            print(f"mutant {row['id']}: listed as {row['status']}, not run")
    if chosen is not None and len(active) == 0:
        print("mutants: no row to run", file=sys.stderr)
        return 1

    # run planted faults side by side, each in its own copy of the tree
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda r: run_one(r, os.path.join(base, r["id"]), args.limit),
                                 active))

    missed = 0
    for row, outcome in zip(active, outcomes):
        print(f"mutant {row['id']}: {row['file']}:{row['line']} {row['operator']}: {outcome}")
        if outcome != "caught":
            missed += 1
        if args.record:
            row["status"] = outcome
    if args.record:
        save(rows)
    print(f"mutants: {len(active) - missed} caught, {missed} not caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=0)
    draw_parser.add_argument("--lpf", type=int, default=0)
    draw_parser.add_argument("--flow", type=int, default=0)
    draw_parser.add_argument("--file", help="draw only from this file")
    draw_parser.add_argument("--lines", help="with --file: draw only from lines FIRST-LAST")
    draw_parser.add_argument("--count", type=int, default=1, help="with --file: rows to draw")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--ids", help="run only these rows, for example 10,11")
    run_parser.add_argument("--jobs", type=int, default=3, help="planted faults side by side")
    run_parser.add_argument("--limit", type=int, default=3600,
                            help="seconds a check may run before it counts as failed")
    run_parser.add_argument("--record", action="store_true",
                            help="write each outcome into the status column")
    args = parser.parse_args()
    if args.action == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
