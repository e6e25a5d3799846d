#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of the partition and the top, summed
# ============================================================================
"""Add the partition's static IR drop to the top's and hold the sum to 3%.

    python3 scripts/ir_sum.py --partition build/signoff/tkr_part --top build/signoff/tkr_top

Each argument is a sign-off output folder or its report.json. The figure is
the ir check's ir_drop_pct, the worst supply net of that level. Exit status 0
only if the sum is within the limit. A report that can't be read, a report
without that figure, or two reports of one design exit 1.
"""

import argparse
import json
import math
import pathlib
import sys

LIMIT_PCT = 3.0


class Unreadable(Exception):
    pass


def ir_figure(argument):
    """(design, drop in %, the ir check's status, run verdict, report path)."""
    path = pathlib.Path(argument)
    if path.is_dir():
        path = path / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")

    design = report.get("top") or report.get("name")
    check = report.get("checks", {}).get("ir")
    if not design or not isinstance(check, dict):
        left_out = " (left out of the run)" if "ir" in report.get("not_run", []) else ""
        raise Unreadable(f"{path} holds no ir check{left_out}")
    figure = check.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unreadable(f"{path}: the ir check ({check.get('status')}) gave no ir_drop_pct")
    return design, float(value), check.get("status"), report.get("verdict"), path


def main():
    parser = argparse.ArgumentParser(description="Summed static IR drop of the partition and the top")
    parser.add_argument("--partition", required=True, help="sign-off folder or report.json of tkr_part")
    parser.add_argument("--top", required=True, help="sign-off folder or report.json of tkr_top")
    args = parser.parse_args()

    levels = []
    for argument in (args.partition, args.top):
        try:
            levels.append(ir_figure(argument))
        except Unreadable as error:
            print(f"ir sum  cannot judge: {error}")
            return 1
    if levels[0][0] == levels[1][0]:
        print(f"ir sum  cannot judge: both reports are of {levels[0][0]}")
        return 1

    for design, value, status, verdict, path in levels:
        print(f"ir sum  {design:<10} {value:5.2f} %  (ir check {status}, run {verdict})  {path}")
    total = sum(level[1] for level in levels)
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"ir sum  {'total':<10} {total:5.2f} %  limit {LIMIT_PCT:.0f} %  {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
