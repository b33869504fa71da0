#!/usr/bin/env python3
"""Same pins and clocks as the golden image"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LPF = "constr/oxted_tm.lpf"

LPF_STATEMENTS = [
    ("pin", re.compile(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)";$')),
    ("I/O setting", re.compile(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Za-z0-9_.]+)+);$')),
    ("clock", re.compile(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz;$')),
]

# options and calls by which a flow script gives nextpnr a clock
FLOW_SETTINGS = [
    ("--freq", re.compile(r"--freq(?:=|\s+)(\S+)")),
    ("--lpf", re.compile(r"--lpf(?:=|\s+)(\S+)")),
    ("addClock", re.compile(r"addClock\s*\(([^)]*)\)")),
    ("FREQUENCY", re.compile(r"FREQUENCY\s+(?:PORT|NET)\s+\S+\s+\S+")),
]


class CannotRun(Exception):
    pass


def golden_commit():
    path = os.path.join(ROOT, "flow", "golden.sh")
    with open(path) as handle:
        found = re.findall(r"^golden_commit=([0-9a-f]{7,40})$", handle.read(), re.M)
    if len(found) != 1:
        raise CannotRun(f"{path} does not name the golden commit once")
    return found[0]


def git(repo, *arguments):
    try:
        result = subprocess.run(["git", "-C", repo, *arguments], capture_output=True, text=True)
    except OSError as error:
        raise CannotRun(f"git cannot run: {error}")
    if result.returncode != 0:
        raise CannotRun(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def need_commit(repo, commit):
    # A shallow clone lacks the commit, which must stop the check, not pass it.
    probe = subprocess.run(["git", "-C", repo, "cat-file", "-e", commit + "^{commit}"],
                           capture_output=True)
    if probe.returncode == 0:
        return
    shallow = subprocess.run(["git", "-C", repo, "rev-parse", "--is-shallow-repository"],
                             capture_output=True, text=True).stdout.strip() == "true"
    raise CannotRun(f"commit {commit} is not in the history of {repo}"
                    + (", which is a shallow clone; run 'git fetch --unshallow'" if shallow else ""))


def parse_lpf(text, name):
    items = {}
    unreadable = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        for kind, pattern in LPF_STATEMENTS:
            match = pattern.match(line)
            if match:
                break
        else:
            unreadable.append(f"{name}:{number}: unreadable line: {line}")
            continue
        if kind == "pin":
            key, value = match.group(1), match.group(2)
        elif kind == "I/O setting":
            key, value = match.group(1), " ".join(sorted(match.group(2).split()))
        else:
            key, value = f"{match.group(1)} {match.group(2)}", f"{match.group(3)} MHz"
        if (kind, key) in items:
            unreadable.append(f"{name}:{number}: second {kind} statement for {key}")
        items[(kind, key)] = value
    return items, unreadable


def flow_settings(files):
    settings = {}
    for path, text in files.items():
        for label, pattern in FLOW_SETTINGS:
            found = sorted(match.group(0) for match in pattern.finditer(text))
            if found:
                settings[("flow clock setting", f"{path} {label}")] = "; ".join(found)
    return settings


def old_flow_files(repo, commit):
    names = git(repo, "ls-tree", "--name-only", commit, "flow/").split()
    return {name: git(repo, "show", f"{commit}:{name}") for name in names
            if name.endswith((".sh", ".py"))}


def new_flow_files(folder):
    files = {}
    for path in sorted(glob.glob(os.path.join(folder, "flow", "*.sh"))
                       + glob.glob(os.path.join(folder, "flow", "*.py"))):
        with open(path) as handle:
            files[os.path.relpath(path, folder)] = handle.read()
    return files


def compare(repo, commit, lpf_path, flow_folder, tally):
    """Compare the LPF and flow with those at the commit; raise CannotRun
    when either side cannot be read"""
    need_commit(repo, commit)
    old_items, old_unreadable = parse_lpf(git(repo, "show", f"{commit}:{LPF}"), f"{commit[:7]}:{LPF}")
    with open(lpf_path) as handle:
        new_items, new_unreadable = parse_lpf(handle.read(), lpf_path)
    old_items.update(flow_settings(old_flow_files(repo, commit)))
    new_items.update(flow_settings(new_flow_files(flow_folder)))

    tally.check("LPF readable", not old_unreadable and not new_unreadable,
                "; ".join(old_unreadable + new_unreadable) or "every statement read on both sides")
    for kind in ("pin", "I/O setting", "clock", "flow clock setting"):
        keys = sorted({key for key in old_items if key[0] == kind}
                      | {key for key in new_items if key[0] == kind})
        differences = [f"{key[1]}: {old_items.get(key, 'absent')} at {commit[:7]}, "
                       f"{new_items.get(key, 'absent')} now"
                       for key in keys if old_items.get(key) != new_items.get(key)]
        if not keys:
            differences = ["none found on either side"]
        tally.check(f"same {kind}s", not differences,
                    f"{len(keys)} compared" + (", " + "; ".join(differences[:8]) if differences else ""))


class Tally:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = 0
        self.lines = []
        self.quiet = quiet

    def check(self, name, good, detail):
        line = f"{'PASS' if good else 'FAIL'} {name}: {detail}"
        self.lines.append(line)
        if not self.quiet:
            print(f"same-io: {line}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def run_plant(plant, commit, scratch):
    """Apply one planted change in a copy and return the check's output"""
    name, target, pattern, replacement = plant[:4]
    folder = os.path.join(scratch, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "constr"))
    shutil.copytree(os.path.join(ROOT, "flow"), os.path.join(folder, "flow"))
    shutil.copy(os.path.join(ROOT, LPF), os.path.join(folder, LPF))
    repo = ROOT
    if target == "history":
        repo = os.path.join(folder, "shallow")
        common = git(ROOT, "rev-parse", "--path-format=absolute", "--git-common-dir").strip()
        git(ROOT, "clone", "--quiet", "--depth", "1", "--no-local", "file://" + common, repo)
    else:
        path = os.path.join(folder, target)
        with open(path) as handle:
            text = handle.read()
        changed, count = re.subn(pattern, replacement.replace("\\n", "\n"), text, count=1, flags=re.M)
        if count == 0:
            raise CannotRun(f"plant {name}: pattern {pattern} not found in {target}")
        with open(path, "w") as handle:
            handle.write(changed)
    tally = Tally(quiet=True)
    try:
        compare(repo, commit, os.path.join(folder, LPF), folder, tally)
    except CannotRun as error:
        tally.check("runs", False, str(error))
    return tally


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", help="golden commit, by default the one flow/golden.sh names")
    parser.add_argument("--repo", default=ROOT, help="repository whose history is read")
    parser.add_argument("--lpf", default=os.path.join(ROOT, LPF))
    parser.add_argument("--flow-folder", default=ROOT, help="folder holding flow/")
    parser.add_argument("--plants", help="planted changes that the check must catch")
    args = parser.parse_args()

    tally = Tally()
    try:
        commit = args.commit or golden_commit()
        print(f"same-io: comparing {args.lpf} and the flow's clock settings with {commit}")
        compare(args.repo, commit, args.lpf, args.flow_folder, tally)
    except (CannotRun, OSError) as error:
        tally.check("comparison runs", False, str(error))
        commit = args.commit

    # each plant must fail with its message
    if args.plants and commit:
        scratch = os.path.join(ROOT, "build", "same_io")
        with open(args.plants) as handle:
            plants = [line.rstrip("\n").split("\t") for line in handle
                      if line.strip() and not line.startswith("#")]
        for plant in plants:
            if len(plant) != 5:
                tally.check(f"plant {plant[0]}", False, "needs 5 tab-separated fields")
                continue
            try:
                result = run_plant(plant, commit, scratch)
            except (CannotRun, OSError) as error:
                tally.check(f"plant {plant[0]}", False, f"could not be planted, {error}")
                continue
            caught = result.failed > 0 and any(plant[4] in line for line in result.lines
                                               if line.startswith("FAIL"))
            first = next((line for line in result.lines if line.startswith("FAIL")), "no failure")
            tally.check(f"plant {plant[0]}", caught,
                        ("caught, " if caught else f"missed, expected '{plant[4]}', ") + first[:160])

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
