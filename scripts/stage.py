#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    sha = hashlib.sha256()
    sha.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        sha.update(path.encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


def main():
    # split the stage's own options from the command after "--"
    argv = sys.argv[1:]
    if "--" not in argv:
        print("usage: stage.py NAME --inputs FILE... --outputs FILE... -- COMMAND...",
              file=sys.stderr)
        return 2
    split = argv.index("--")
    command = argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(argv[:split])
    if not command:
        print(f"stage {args.name}: no command given", file=sys.stderr)
        return 2

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.name}: missing input {missing[0]}", file=sys.stderr)
        return 2

    stamp = os.path.join("build", "stamps", args.name + ".sha256")
    current = digest(args.inputs, command)

    # skip when inputs and outputs are unchanged
    if os.path.isfile(stamp) and all(os.path.isfile(p) for p in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f"stage {args.name}: up to date")
                return 0

    print(f"stage {args.name}: running {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        if os.path.isfile(stamp):
            os.remove(stamp)
        return result.returncode

    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        print(f"stage {args.name}: output {absent[0]} was not written", file=sys.stderr)
        return 3

    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
