#!/usr/bin/env python3
# ============================================================================
# stage.py
# Run a flow stage when its inputs' content changed
# ============================================================================

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SNAPSHOT_FOLDERS = ("flow", "constraints", "rtl")


# A stage's key hashes the contents of its inputs, its settings and the key
# of the stage before it. File dates are never read, since a fresh checkout
# gives every file a new one.
def stage_key(arguments):
    digest = hashlib.sha256()
    if arguments.after:
        previous = os.path.join(arguments.stamps, arguments.after + ".key")
        if not os.path.exists(previous):
            sys.exit(f"stage {arguments.name}: stage {arguments.after} has not run")
        with open(previous) as stamp:
            digest.update(stamp.read().strip().encode())
    for path in sorted(set(arguments.input)):
        if not os.path.isfile(path):
            sys.exit(f"stage {arguments.name}: input {path} is missing")
        digest.update(os.path.relpath(path).encode())
        with open(path, "rb") as source:
            digest.update(hashlib.sha256(source.read()).digest())
    for setting in arguments.setting:
        digest.update(setting.encode())
    return digest.hexdigest()


# A running stage reads its scripts from a copy taken when it starts, so
# that an edit in the checkout cannot reach it halfway. OpenROAD reads its
# main script as it goes, and in r14 a 3 h 20 min route was lost to such an
# edit. Every path into the copied folders is pointed at the copy.
def snapshot(stamps, name, command):
    target = os.path.abspath(os.path.join(stamps, "scripts", name))
    if os.path.exists(target):
        shutil.rmtree(target)
    for folder in SNAPSHOT_FOLDERS:
        shutil.copytree(os.path.join(PROJECT_ROOT, folder), os.path.join(target, folder), symlinks=True)
    replaced = []
    for argument in command:
        argument = argument.replace(f"PROJECT_DIR={PROJECT_ROOT}", f"PROJECT_DIR={target}")
        for folder in SNAPSHOT_FOLDERS:
            argument = argument.replace(f"{PROJECT_ROOT}/{folder}/", f"{target}/{folder}/")
        replaced.append(argument)
    return replaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--after", default="")
    parser.add_argument("--input", nargs="*", default=[])
    parser.add_argument("--setting", nargs="*", default=[])
    parser.add_argument("--output", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("stage.py: no command")

    key = stage_key(arguments)
    stamp_path = os.path.join(arguments.stamps, arguments.name + ".key")
    stored = ""
    if os.path.exists(stamp_path):
        with open(stamp_path) as stamp:
            stored = stamp.read().strip()
    missing = [path for path in arguments.output if not os.path.exists(path)]
    if stored == key and not missing:
        print(f"stage {arguments.name}: up to date ({key[:12]})")
        return 0

    # Drop the stamp first, so that a failed or stopped run is redone.
    os.makedirs(arguments.stamps, exist_ok=True)
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    print(f"stage {arguments.name}: running ({key[:12]})", flush=True)
    command = snapshot(arguments.stamps, arguments.name, command)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {arguments.name}: failed with exit code {result.returncode}")
        return result.returncode
    missing = [path for path in arguments.output if not os.path.exists(path)]
    if missing:
        print(f"stage {arguments.name}: no output {' '.join(missing)}")
        return 1
    with open(stamp_path, "w") as stamp:
        stamp.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
