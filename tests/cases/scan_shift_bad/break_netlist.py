#!/usr/bin/env python3
# ============================================================================
# break_netlist.py
# Netlist copy with one scan connection broken
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# One scan flop instance, up to its closing parenthesis and semicolon
SCAN_FLOP = re.compile(r"^ (SDFH\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Break one scan connection in a copy of a netlist")
    parser.add_argument("--mode", choices=["si-open", "se-low", "d-scan-in"], required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    netlist = args.netlist
    if args.odb:
        netlist = args.out + ".source.v"
        script = args.out + ".tcl"
        with open(script, "w") as tcl:
            tcl.write(f"read_db {args.odb}\nwrite_verilog {netlist}\n")
        subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
    with open(netlist) as source_file:
        text = source_file.read()

    # The flop in the middle of the file, which lies inside a chain
    flops = [match for match in SCAN_FLOP.finditer(text) if ".SI(" in match.group(3)]
    if not flops:
        sys.exit("break_netlist: no scan flop with a connected SI")
    flop = flops[len(flops) // 2]
    connections = flop.group(3)
    if args.mode == "si-open":
        changed = re.sub(r"\.SI\([^)]*\)", ".SI()", connections)
        what = "SI left open"
    elif args.mode == "se-low":
        changed = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", connections)
        what = "SE tied low"
    else:
        changed = re.sub(r"\.D\([^)]*\)", ".D(scan_in[0])", connections)
        what = "D driven from scan_in[0]"
    if changed == connections:
        sys.exit(f"break_netlist: nothing to change on {flop.group(2).strip()}")

    start, end = flop.span(3)
    with open(args.out, "w") as output:
        output.write(text[:start] + changed + text[end:])
    print(f"break_netlist: {flop.group(2).strip().lstrip(chr(92))} ({flop.group(1)}): {what}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
