#!/usr/bin/env python3
# ============================================================================
# top_files.py
# RTL files of the top, partition excluded
# ============================================================================
"""Print the RTL files that tkr_top needs when tkr_part is a hardened block.

Every module lives in rtl/NAME.sv. The walk starts at tkr_top, follows module
instances and stops at tkr_part, so the partition's SRAM wrappers and kit
macros never reach the top's synthesis.
"""

import pathlib
import re
import sys

rtl = pathlib.Path(sys.argv[1])
modules = {path.stem: path for path in rtl.glob("*.sv")}
instance = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.M | re.S)
package = re.compile(r"\b(\w+)::")

needed = []
pending = ["tkr_top"]
while pending:
    name = pending.pop()
    if name in needed:
        continue
    needed.append(name)
    text = re.sub(r"//.*", "", modules[name].read_text())
    for found in instance.findall(text) + package.findall(text):
        if found in modules and found != "tkr_part" and found not in needed:
            pending.append(found)

print(" ".join(str(modules[name]) for name in sorted(needed)))
