#!/usr/bin/env python3
# ============================================================================
# check_route.py
# Overflow and violation gate after routing
# ============================================================================

import re
import sys


def global_route_overflow(text):
    # The last congestion table of the log is the one the router ended with.
    tables = text.split("Final congestion report")
    if len(tables) < 2:
        return None, "no final congestion report"
    for line in tables[-1].splitlines():
        fields = line.split()
        if fields and fields[0] == "Total":
            overflow = fields[-1]
            if not re.fullmatch(r"\d+", overflow):
                return None, f"unparsed total line: {line.strip()}"
            return int(overflow), line.strip()
    return None, "no total line in the final congestion report"


def detailed_route_violations(text):
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        return None, "no violation count"
    return int(counts[-1]), f"last count {counts[-1]} after {len(counts)} reports"


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("grt", "route"):
        sys.exit("usage: check_route.py grt|route LOG")
    kind, path = sys.argv[1], sys.argv[2]
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        sys.exit(f"check_route.py: {error}")

    if kind == "grt":
        count, detail = global_route_overflow(text)
        what = "global route overflow"
    else:
        count, detail = detailed_route_violations(text)
        what = "detailed route violations"
    if count is None:
        sys.exit(f"check_route.py: {what} not found in {path}: {detail}")
    print(f"check_route.py: {what} {count} ({detail})")
    return 0 if count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
