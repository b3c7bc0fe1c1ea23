#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for path in sorted(set(paths)):
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--stamps", default="build/stamps")
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage.py: the command must follow --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage.py: no command given")
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage.py: {args.name}: missing inputs: {' '.join(missing)}")

    key = digest(args.inputs, " ".join(command))
    stamp = os.path.join(args.stamps, args.name)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {args.name}: inputs unchanged, kept")
                return

    os.makedirs(args.stamps, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed with exit code {result.returncode}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.name}: outputs not written: {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")


if __name__ == "__main__":
    main()
