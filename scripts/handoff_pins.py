#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py
# Pin tables of the final top, east order checked
# ============================================================================
# Runs inside openroad -python. Exits 1 when the east edge differs from the
# pin order table or from the interface's east-edge port table.

import argparse
import csv
import re
import sys

import odb


def fail(message):
    sys.exit(f"handoff_pins: {message}")


# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------
def read_order(path):
    rows = []
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if set(row) != {"order", "pin", "group", "layer"}:
            fail(f"{path}: columns {sorted(row)}, not order, pin, group, layer")
        rows.append(row)
    if [int(row["order"]) for row in rows] != list(range(len(rows))):
        fail(f"{path}: order does not run 0 to {len(rows) - 1}")
    return rows


def interface_ports(path, heading):
    """Bit names of the port table under the numbered heading, e.g. '1.3 East edge'."""
    lines = open(path).read().splitlines()
    try:
        start = lines.index(heading)
    except ValueError:
        fail(f"{path}: no section '{heading}'")
    ports = []
    for line in lines[start + 2:]:
        if re.match(r"^\d+(\.\d+)* \S", line):
            break
        match = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)\s", line)
        if match:
            name, width = match.group(1), int(match.group(3))
            ports += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    if not ports:
        fail(f"{path}: no port rows under '{heading}'")
    return ports


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def placed_pins(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(f"{bterm.getName()} has {len(boxes)} pin shapes, not one")
        box = boxes[0]
        if box.xMax() == die.xMax():
            edge = "east"
        elif box.xMin() == die.xMin():
            edge = "west"
        elif box.yMin() == die.yMin():
            edge = "south"
        elif box.yMax() == die.yMax():
            edge = "north"
        else:
            fail(f"{bterm.getName()} is on no die edge")
        pins.append({
            "pin": bterm.getName(),
            "direction": bterm.getIoType().lower(),
            "edge": edge,
            "layer": box.getTechLayer().getName(),
            "x": (box.xMin() + box.xMax()) / 2 / scale,
            "y": (box.yMin() + box.yMax()) / 2 / scale,
        })
    return pins, [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--order", required=True, help="east-edge pin order table (flow/tkr_top/east_pins.csv)")
    parser.add_argument("--interface", required=True, help="doc/interface.rst")
    parser.add_argument("--heading", default="1.3 East edge")
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--east-out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    pins, die = placed_pins(block)

    # Every pin, edge by edge
    edge_rank = {"west": 0, "north": 1, "east": 2, "south": 3}
    pins.sort(key=lambda pin: (edge_rank[pin["edge"]],
                               pin["y"] if pin["edge"] in ("west", "east") else pin["x"], pin["pin"]))
    with open(args.pins_out, "w", newline="") as stream:
        stream.write(f"# Pins of {block.getName()} queried from {args.odb} by scripts/handoff_pins.py;"
                     f" do not edit.\n# Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, pin centres in um.\n")
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for pin in pins:
            table.writerow([pin["pin"], pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])

    # East edge, south to north
    east = [pin for pin in pins if pin["edge"] == "east"]
    order = read_order(args.order)
    group = {row["pin"]: row["group"] for row in order}
    with open(args.east_out, "w", newline="") as stream:
        stream.write(f"# East-edge pins of {block.getName()}, south to north, queried from {args.odb}"
                     f" by scripts/handoff_pins.py; do not edit.\n")
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["order", "pin", "group", "layer", "x_um", "y_um"])
        for index, pin in enumerate(east):
            table.writerow([index, pin["pin"], group.get(pin["pin"], ""), pin["layer"],
                            f"{pin['x']:.3f}", f"{pin['y']:.3f}"])

    errors = []
    if len(east) != len(order):
        errors.append(f"{len(east)} east pins placed, {len(order)} in {args.order}")
    for index, (pin, row) in enumerate(zip(east, order)):
        if (pin["pin"], pin["layer"]) != (row["pin"], row["layer"]):
            errors.append(f"order {index}: {pin['pin']} on {pin['layer']} placed,"
                          f" {row['pin']} on {row['layer']} in {args.order}")
    expected = set(interface_ports(args.interface, args.heading))
    placed = {pin["pin"] for pin in east}
    for name in sorted(expected - placed):
        errors.append(f"{name} of the interface's east edge is not on the east edge")
    for name in sorted(placed - expected):
        errors.append(f"{name} is on the east edge but not in the interface's east-edge table")
    for first, second in zip(east, east[1:]):
        if second["y"] <= first["y"]:
            errors.append(f"{first['pin']} and {second['pin']} stand at the same height")

    print(f"handoff_pins: {len(pins)} signal pins, {len(east)} on the east edge, {args.east_out}")
    if errors:
        for line in errors[:20]:
            print(f"handoff_pins: mismatch: {line}")
        fail(f"{len(errors)} mismatches on the east edge")
    print(f"handoff_pins: east edge matches {args.order} and the interface's '{args.heading}' table")


if __name__ == "__main__":
    main()
