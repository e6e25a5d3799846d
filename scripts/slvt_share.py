#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the standard cells of each level
# ============================================================================
"""Count the standard cells of each netlist by threshold voltage.

    python3 scripts/slvt_share.py NETLIST [NETLIST ...]

Each netlist is one level, named by its top module. Counted are the ASAP7
standard cells below that module, through any hierarchy in the file. Fill,
tap and decap cells and macros (SRAMs and the partition) are left out. A
netlist passes when SLVT (*_SL masters) is at most 28% of the cells counted.
Exit status 0 only if every netlist passes. A share over the limit, a file
that can't be read, a statement or cell that isn't understood, or a level
with no standard cell exits 1.
"""

import argparse
import collections
import pathlib
import re
import sys

LIMIT_PCT = 28.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
STANDARD = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R|SRAM)$")
MACROS = re.compile(r"^(fakeram\w*|fakeregfile\w*|tkr_part)$")

DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign)\b")
INSTANCE = re.compile(r"^(\w+)\s+(#\s*\(.*\)\s*)?(\w+)\s*(\[[^\]]*\]\s*)?\((.*)\)$", re.DOTALL)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.DOTALL)


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_modules(path):
    """{module: Counter(master: instances)} of a structural Verilog file."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    # Escaped names can hold any character, so they are replaced before the
    # text is split into statements. Masters are never escaped.
    text = re.sub(r"\\\S+", "escaped_name", text)
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)

    modules = {}
    rest = MODULE.sub(" ", text)
    if rest.strip():
        raise Unreadable(f"{path}: text outside any module: {rest.strip()[:60]!r}")
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(2)
        statements = [statement.strip() for statement in body.split(";")]
        if statements[-1]:
            raise Unreadable(f"{path}: module {name} ends without ';': {statements[-1][:60]!r}")
        masters = collections.Counter()
        for statement in statements[1:-1]:
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance or statement.count("(") != statement.count(")"):
                raise Unreadable(f"{path}: module {name}: statement not understood: {statement[:60]!r}")
            masters[instance.group(1)] += 1
        if name in modules:
            raise Unreadable(f"{path}: module {name} is defined twice")
        modules[name] = masters
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def top_module(modules, path):
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top modules ({', '.join(tops)})")
    return tops[0]


def count(modules, name, path, cells, left_out):
    """Add the leaf cells below module name, by flavour, to cells."""
    for master, number in modules[name].items():
        if MACROS.match(master):
            left_out["macros"] += number
        elif master in modules:
            child_cells, child_left_out = collections.Counter(), collections.Counter()
            count(modules, master, path, child_cells, child_left_out)
            for key, value in child_cells.items():
                cells[key] += value * number
            for key, value in child_left_out.items():
                left_out[key] += value * number
        elif PHYSICAL.match(master):
            left_out["physical"] += number
        elif STANDARD.match(master):
            cells[FLAVOURS[STANDARD.match(master).group(1)]] += number
        else:
            raise Unreadable(f"{path}: {master} is neither an ASAP7 standard cell nor a known macro")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(path):
    modules = read_modules(path)
    top = top_module(modules, path)
    cells, left_out = collections.Counter(), collections.Counter()
    count(modules, top, path, cells, left_out)
    total = sum(cells.values())
    if not total:
        raise Unreadable(f"{path}: {top} holds no standard cell")
    share = 100.0 * cells["SLVT"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    flavours = ", ".join(f"{name} {cells[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if cells[name])
    print(f"slvt share  {top:<10} {share:5.1f} %  limit {LIMIT_PCT:.0f} %  {verdict}  "
          f"({cells['SLVT']} of {total} standard cells: {flavours}; "
          f"left out {left_out['macros']} macros, {left_out['physical']} fill, tap and decap)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level")
    parser.add_argument("netlists", nargs="+", help="final netlist of a level")
    args = parser.parse_args()

    passed = True
    for path in args.netlists:
        try:
            passed = judge(path) and passed
        except Unreadable as error:
            print(f"slvt share  cannot judge: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
