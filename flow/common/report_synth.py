#!/usr/bin/env python3
# ============================================================================
# report_synth.py
# Cell count, area and threshold mix of a netlist
# ============================================================================

import re
import sys

VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}


def main():
    stat_path, summary_path = sys.argv[1:]
    row = re.compile(r"^\s+(\d+)\s+(\d[0-9.Ee+-]*)\s+(\w+)$")
    cells = {}
    with open(stat_path) as stat:
        for line in stat:
            match = row.match(line)
            if match and match.group(3) != "cells":
                count, area, name = match.groups()
                cells[name] = (int(count), float(area))
    if not cells:
        sys.exit(f"report_synth.py: no cells in {stat_path}")

    macros = {name: value for name, value in cells.items() if "_ASAP7_" not in name}
    standard = {name: value for name, value in cells.items() if "_ASAP7_" in name}
    count = sum(value[0] for value in standard.values())
    area = sum(value[1] for value in standard.values())
    flops = sum(value[0] for name, value in standard.items() if name.startswith(("DFF", "SDF")))
    clock_gates = sum(value[0] for name, value in standard.items() if name.startswith("ICG"))
    by_vt = {}
    for name, (number, _) in standard.items():
        tag = re.search(r"_ASAP7_75t(_\w+)$", name).group(1)
        by_vt[VT_SUFFIX.get(tag, tag)] = by_vt.get(VT_SUFFIX.get(tag, tag), 0) + number

    lines = [
        f"cells          {count}",
        f"cell_area_um2  {area:.1f}",
        f"flops          {flops}",
        f"clock_gates    {clock_gates}",
    ]
    for vt in sorted(by_vt):
        lines.append(f"{vt:<14} {by_vt[vt]:>6}  {100.0 * by_vt[vt] / count:5.1f} %")
    for name, (number, macro_area) in sorted(macros.items()):
        lines.append(f"macro          {number} x {name} ({macro_area:.1f} um2)")
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
