#!/usr/bin/env python3
# ============================================================================
# rtl_files.py
# Source files below a top module, packages first
# ============================================================================

import glob
import os
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    top, folder = sys.argv[1:3]
    modules = {}
    packages = {}
    texts = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sv"))):
        with open(path) as source:
            text = strip_comments(source.read())
        texts[path] = text
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            modules[name] = path
        for name in re.findall(r"^\s*package\s+(\w+)", text, flags=re.M):
            packages[name] = path
    if top not in modules:
        sys.exit(f"rtl_files.py: no module {top} in {folder}")

    needed = []
    used_packages = set()
    pending = [top]
    while pending:
        name = pending.pop(0)
        path = modules[name]
        if path in needed:
            continue
        needed.append(path)
        text = texts[path]
        for package in packages:
            if re.search(r"\b" + package + r"::", text):
                used_packages.add(packages[package])
        for other in modules:
            if other != name and re.search(r"\b" + other + r"\s+(#\s*\(|\w+\s*[\(\[])", text):
                pending.append(other)

    print(" ".join(sorted(used_packages) + sorted(set(needed))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
