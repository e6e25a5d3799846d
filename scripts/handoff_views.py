#!/usr/bin/env python3
# ============================================================================
# handoff_views.py
# Flat netlist, GDS check, port budgets and manifest
# ============================================================================

import argparse
import csv
import gzip
import hashlib
import pathlib
import re
import subprocess
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")

# The cell groups and flavours that the flow maps to, as flat timing reads them
CELL_LIBS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
             "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
FLAVOURS = ("LVT", "RVT", "SLVT")
MACRO_LIBS = ("fakeram_256x128.lib", "fakeregfile_128x64.lib")


def fail(message):
    sys.exit(f"handoff: {message}")


def say(message):
    print(f"handoff: {message}", flush=True)


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
def library_cells(lib_dir):
    names = set()
    files = [f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{stamp}"
             for group, stamp in CELL_LIBS.items() for flavour in FLAVOURS]
    for name in files + list(MACRO_LIBS):
        found = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", read_text(pathlib.Path(lib_dir) / name), re.M)
        if not found:
            fail(f"{name} defines no cell")
        names.update(found)
    return names


def modules_and_masters(text):
    defined = []
    masters = {}
    current = None
    for line in text.splitlines():
        match = MODULE.match(line)
        if match:
            current = match.group(1)
            defined.append(current)
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            if current is None:
                fail(f"instance {match.group(2)} outside a module")
            masters.setdefault(match.group(1), set()).add(current)
    return defined, masters


def netlist(args):
    top = read_text(args.top)
    part = read_text(args.part)
    cells = library_cells(args.lib_dir)

    header = (f"// {pathlib.Path(args.out).name}: {args.top_name} and {args.part_name} in one file, written by\n"
              f"// scripts/handoff_views.py from {args.top} and {args.part}; do not edit.\n")
    text = header + top.rstrip("\n") + "\n\n" + part.rstrip("\n") + "\n"

    defined, masters = modules_and_masters(text)
    for name in (args.top_name, args.part_name):
        if defined.count(name) != 1:
            fail(f"{args.out}: module {name} is defined {defined.count(name)} times")
    repeated = sorted({name for name in defined if defined.count(name) > 1})
    if repeated:
        fail(f"{args.out}: modules defined more than once: {' '.join(repeated)}")
    unknown = sorted(name for name in masters if name not in defined and name not in cells)
    if unknown:
        fail(f"{args.out}: {len(unknown)} masters neither defined nor library cells, first {unknown[0]}"
             f" (in {sorted(masters[unknown[0]])[0]})")
    if args.top_name not in masters.get(args.part_name, set()):
        fail(f"{args.out}: {args.top_name} places no {args.part_name}")

    pathlib.Path(args.out).write_text(text)
    library = sum(1 for name in masters if name in cells)
    say(f"netlist {args.out}: modules {' '.join(defined)}, {library} library cells, no other master")


# ----------------------------------------------------------------------------
# Assembled GDS
# ----------------------------------------------------------------------------
def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", read_text(path), re.M)
    if not match:
        fail(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def gds(args):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top_name]:
        fail(f"{args.gds}: top cells {tops}, not {args.top_name}")
    part = layout.cell(args.part_name)
    if part is None:
        fail(f"{args.gds}: no cell {args.part_name}")

    copies = [inst for inst in layout.cell(args.top_name).each_inst() if inst.cell.name == args.part_name]
    if len(copies) != args.copies:
        fail(f"{args.gds}: {len(copies)} copies of {args.part_name}, not {args.copies}")

    width, height = lef_size(args.lef)
    box = part.dbbox()
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        fail(f"{args.gds}: {args.part_name} is {box.width():.3f} x {box.height():.3f} um, the LEF {width} x {height}")

    # The merged cell must hold exactly what the partition's own GDS holds
    alone = kdb.Layout()
    alone.read(args.part_gds)
    reference = alone.cell(args.part_name)
    if reference is None:
        fail(f"{args.part_gds}: no cell {args.part_name}")
    merged = (shape_count(layout, part), len(list(part.each_inst())))
    expected = (shape_count(alone, reference), len(list(reference.each_inst())))
    if merged != expected or merged[0] == 0:
        fail(f"{args.gds}: {args.part_name} holds {merged[0]} shapes and {merged[1]} instances,"
             f" {args.part_gds} {expected[0]} and {expected[1]}")
    say(f"gds {args.gds}: {len(copies)} copies of {args.part_name}, {merged[0]} shapes and"
        f" {merged[1]} instances each as in {pathlib.Path(args.part_gds).name}")


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+-(min|max)"
                   r"(?:\s+-add_delay)?(?:\s+-reference_pin\s+\[get_pins \{(.+?)\}\])?\s+\[get_ports \{(\S+)\}\]\s*$")


def pin_edges(lef, design):
    text = read_text(lef)
    width, height = lef_size(lef)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{lef}: no MACRO {design}")
    edges = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+)", body)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if not (layer and rect):
            fail(f"{lef}: pin {name} has no shape")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        if x1 <= 1e-3:
            edge = "west"
        elif x2 >= width - 1e-3:
            edge = "east"
        elif y1 <= 1e-3:
            edge = "south"
        elif y2 >= height - 1e-3:
            edge = "north"
        else:
            fail(f"{lef}: pin {name} is on no edge")
        edges[name.replace("\\", "")] = (edge, layer.group(1), (x1 + x2) / 2, (y1 + y2) / 2)
    return edges


def budgets(args):
    text = read_text(args.sdc)
    arrival = re.search(r"Mean clock arrival at the registers: (-?[0-9.]+) ps", text)
    if not arrival:
        fail(f"{args.sdc}: no mean clock arrival in its header")
    clock_lines = [line for line in text.splitlines()
                   if line.startswith(("create_clock", "set_clock_uncertainty", "set_propagated_clock"))]
    if not any(line.startswith("create_clock") for line in clock_lines):
        fail(f"{args.sdc}: no create_clock")

    delays = {}
    lines = []
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            fail(f"{args.sdc}: cannot read '{line}'")
        direction, value, clock, side, reference, port = match.groups()
        entry = delays.setdefault(port, {"direction": direction, "clock": clock, "reference": reference or ""})
        if entry["direction"] != direction or side in entry:
            fail(f"{args.sdc}: {port} has more than one {direction} delay -{side}")
        entry[side] = float(value)
        lines.append(line)

    edges = pin_edges(args.lef, args.design)
    missing = sorted(name for name in edges if name not in delays and name != "clk")
    if missing:
        fail(f"{args.sdc}: {len(missing)} ports without a budget, first {missing[0]}")
    for port, entry in delays.items():
        if "min" not in entry or "max" not in entry:
            fail(f"{args.sdc}: {port} lacks a -min or -max delay")
        if port not in edges:
            fail(f"{args.sdc}: {port} is not a pin of {args.lef}")

    name = pathlib.Path(args.sdc).name
    with open(args.out_sdc, "w") as stream:
        stream.write(f"# {pathlib.Path(args.out_sdc).name}: port budgets of {args.design} at SS, taken from {name}"
                     f" by scripts/handoff_views.py; do not edit.\n"
                     f"# Each delay counts from the mean clock arrival at the registers"
                     f" ({float(arrival.group(1)):.1f} ps at SS).\n")
        stream.write("\n".join(clock_lines + lines) + "\n")

    order = {"west": 0, "east": 1, "north": 2, "south": 3}
    with open(args.out_csv, "w", newline="") as stream:
        stream.write(f"# Port budgets of {args.design} at SS in ps, taken from {name} by scripts/handoff_views.py;"
                     f" do not edit.\n# Delays count from the mean clock arrival at the registers,"
                     f" {float(arrival.group(1)):.1f} ps at SS.\n")
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["port", "direction", "edge", "layer", "max_ps", "min_ps", "reference_pin"])
        for port in sorted(delays, key=lambda port: (order[edges[port][0]], edges[port][3], edges[port][2], port)):
            entry = delays[port]
            edge, layer = edges[port][:2]
            table.writerow([port, entry["direction"], edge, layer, f"{entry['max']:.1f}", f"{entry['min']:.1f}",
                            entry["reference"]])
    inputs = sum(1 for entry in delays.values() if entry["direction"] == "input")
    say(f"budgets {args.out_csv}: {inputs} inputs and {len(delays) - inputs} outputs")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "--short=12", "HEAD"],
                          capture_output=True, text=True)
    if head.returncode:
        fail(f"no git commit in {root}: {head.stderr.strip()}")
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head.stdout.strip() + ("+changes" if changes else "")


def manifest(args):
    base = pathlib.Path(args.out).parent
    revision = commit(args.root)
    rows = []
    for view, file, source, run in args.entry:
        path = base / file
        if not path.is_file():
            fail(f"manifest: {path} was not written")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        rows.append([view, file, path.stat().st_size, digest.hexdigest(), source, run, revision])
    written = {str(path.relative_to(base)) for path in base.rglob("*") if path.is_file()}
    unlisted = sorted(written - {row[1] for row in rows} - {pathlib.Path(args.out).name})
    if unlisted:
        fail(f"manifest: files in {base} without an entry: {' '.join(unlisted)}")
    with open(args.out, "w", newline="") as stream:
        stream.write("# Hand-off views, written by scripts/handoff_views.py; do not edit.\n")
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["view", "file", "bytes", "sha256", "source", "run", "commit"])
        table.writerows(rows)
    say(f"manifest {args.out}: {len(rows)} files, commit {revision}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("netlist")
    command.add_argument("--top", required=True)
    command.add_argument("--part", required=True)
    command.add_argument("--top-name", default="tkr_top")
    command.add_argument("--part-name", default="tkr_part")
    command.add_argument("--lib-dir", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("gds")
    command.add_argument("--gds", required=True)
    command.add_argument("--part-gds", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--top-name", default="tkr_top")
    command.add_argument("--part-name", default="tkr_part")
    command.add_argument("--copies", type=int, default=8)

    command = commands.add_parser("budgets")
    command.add_argument("--sdc", required=True, help="resolved SDC of the partition in mode func")
    command.add_argument("--lef", required=True)
    command.add_argument("--design", default="tkr_part")
    command.add_argument("--out-sdc", required=True)
    command.add_argument("--out-csv", required=True)

    command = commands.add_parser("manifest")
    command.add_argument("--root", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--entry", nargs=4, action="append", required=True,
                         metavar=("VIEW", "FILE", "SOURCE", "RUN"))

    args = parser.parse_args()
    {"netlist": netlist, "gds": gds, "budgets": budgets, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    main()
