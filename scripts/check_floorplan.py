#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan rules of a placed level
# ============================================================================
"""Hold a placed level to the floorplan and scan rules, and the flow's settings.

    openroad -python -exit -no_init scripts/check_floorplan.py --level part --odb X.odb --config C.mk
    python3 scripts/check_floorplan.py --level top --def X.def --lef A.lef B.lef --config C.mk --setup S.tcl

Exit status 0 only if every selected rule passes. A breach, a file that can't be
read or a rule that finds nothing to judge exits 1.
"""

import argparse
import fnmatch
import pathlib
import re
import sys

RULES = ["settings", "outline", "copies", "channels", "keepout", "utilization", "macros", "pins", "layers", "scan"]
LEVEL_RULES = {
    "top": ["settings", "outline", "copies", "channels", "keepout", "utilization", "pins", "layers", "scan"],
    "part": ["settings", "keepout", "utilization", "macros", "pins", "layers", "scan"],
}
ORIENT_DEF = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Signal routing: M2 to M6 in the partition, M2 to M7 at the top
BOTTOM_LAYER = "M2"
TOP_LAYER = {"top": "M7", "part": "M6"}

# Partition edge pins
PART_PIN_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M3", "M5")}

# SRAM pairs of a partition, west macro first
PART_SRAM_PAIRS = {"ring": "fakeregfile_128x64", "weight": "fakeram_256x128"}
PART_PAIR_ORIENTS = ("R0", "MY")

# macros.tcl puts the SRAMs on a 2.16 um grid (two rows, M4 tracks), so the
# lowest spot lies up to one step above the core's south edge.
SOUTH_EDGE_TOLERANCE = 2.16


class Breach(Exception):
    pass


# ----------------------------------------------------------------------------
# Design view
# ----------------------------------------------------------------------------

class Design:
    """Placed instances, ports and connections in um, from an odb or a DEF."""

    def __init__(self):
        self.die = None
        self.core = None
        self.units = 1000
        self.insts = {}      # name: dict(master, x, y, width, height, orient, fixed, kind)
        self.ports = {}      # name: dict(direction, boxes [(layer, x0, y0, x1, y1)])
        self.nets = {}       # name: list of (inst or None, pin)
        self.inst_pins = {}  # (inst, pin): net
        self.pin_direction = {}  # (master, pin): INPUT or OUTPUT
        self.signal_layers = set()
        self.masters = {}
        self.rows = []       # (name, x0, y0, x1, y1)


def kind_of(master_class):
    if master_class.startswith("BLOCK"):
        return "block"
    if any(word in master_class for word in ("WELLTAP", "SPACER", "ENDCAP", "TIEHIGH__")):
        return "physical"
    return "cell"


def read_odb(path):
    import odb  # only inside openroad -python
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        raise Breach(f"cannot read {path}")
    block = db.getChip().getBlock()
    design = Design()
    design.units = block.getDbUnitsPerMicron()
    um = lambda value: value / design.units
    die = block.getDieArea()
    core = block.getCoreArea()
    design.die = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
    design.core = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
    for row in block.getRows():
        box = row.getBBox()
        design.rows.append((row.getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        origin = inst.getOrigin()
        design.insts[inst.getName()] = {
            "master": master.getName(), "x": um(origin[0]), "y": um(origin[1]),
            "box": (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())),
            "orient": inst.getOrient(), "fixed": inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
            "placed": inst.getPlacementStatus() not in ("NONE", "UNPLACED"),
            "kind": kind_of(master.getType()),
            "dbu": origin,
        }
        for mterm in master.getMTerms():
            design.pin_direction[(master.getName(), mterm.getName())] = mterm.getIoType()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                name = iterm.getMTerm().getName()
                design.inst_pins[(inst.getName(), name)] = net.getName()
                design.nets.setdefault(net.getName(), []).append((inst.getName(), name))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), um(box.xMin()), um(box.yMin()),
                              um(box.xMax()), um(box.yMax())))
        design.ports[bterm.getName()] = {"direction": bterm.getIoType(), "boxes": boxes}
        if bterm.getNet() is not None:
            design.nets.setdefault(bterm.getNet().getName(), []).append((None, bterm.getName()))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                design.signal_layers.add(decoder.getLayer().getName())
    return design


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def transform(orient, dx, dy):
    return {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FW": (-dy, -dx), "FE": (dy, dx)}[orient]


def read_def(path, lef_paths):
    text = pathlib.Path(path).read_text()
    design = Design()
    masters = lef_masters(lef_paths)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Breach(f"{path}: no UNITS or DIEAREA")
    design.units = int(units.group(1))
    um = lambda value: int(value) / design.units
    design.die = tuple(um(value) for value in die.groups())
    rows = re.findall(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if rows:
        for name, site, x, y, count_x, count_y, step_x, step_y in rows:
            height = masters.get(site, {}).get("size", (0.0, 0.27))[1] or 0.27
            design.rows.append((name, um(x), um(y), um(x) + int(count_x) * um(step_x), um(y) + height))
        boxes = [row[1:] for row in design.rows]
        design.core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes))
    else:
        design.core = design.die

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in masters:
            raise Breach(f"{path}: no LEF for master {master} of {name}")
        width, height = masters[master]["size"]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orient = (um(placed.group(2)), um(placed.group(3)), placed.group(4)) if placed else (0.0, 0.0, "N")
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        design.insts[name] = {
            "master": master, "x": x, "y": y, "box": (x, y, x + width, y + height),
            "orient": ORIENT_DEF.get(orient, orient), "fixed": bool(placed) and placed.group(1) != "PLACED",
            "placed": bool(placed), "kind": kind_of(masters[master]["class"]),
            "dbu": (int(placed.group(2)), int(placed.group(3))) if placed else (0, 0),
        }
        for pin, direction in masters[master]["pins"].items():
            design.pin_direction[(master, pin)] = direction

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        boxes = []
        for layer, x0, y0, x1, y1, kind, px, py, orient in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry):
            corners = [transform(orient, int(dx), int(dy)) for dx, dy in ((x0, y0), (x1, y1))]
            xs = [int(px) + corner[0] for corner in corners]
            ys = [int(py) + corner[1] for corner in corners]
            boxes.append((layer, um(min(xs)), um(min(ys)), um(max(xs)), um(max(ys))))
        design.ports[name] = {"direction": direction.group(1) if direction else "INPUT", "boxes": boxes}
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        if net:
            design.nets.setdefault(net.group(1), []).append((None, name))

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if inst == "PIN":
                if (None, pin) not in design.nets.get(net, []):
                    design.nets.setdefault(net, []).append((None, pin))
            elif not inst.lstrip("-").isdigit():
                design.nets.setdefault(net, []).append((inst, pin))
                design.inst_pins[(inst, pin)] = net
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design.signal_layers.add(layer)
    return design


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_make_settings(config):
    """export NAME = VALUE lines of config.mk and of the .mk files beside it."""
    settings = {}
    folder = pathlib.Path(config).parent
    files = [pathlib.Path(config)] + sorted(path for path in folder.glob("*.mk") if path != pathlib.Path(config))
    for path in files:
        for line in path.read_text().splitlines():
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_setup(path):
    numbers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
        if match:
            numbers[match.group(1)] = float(match.group(2))
    return numbers


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, design, level, settings, setup):
        self.design = design
        self.level = level
        self.settings = settings
        self.setup = setup
        self.breaches = []

    def fail(self, rule, message):
        self.breaches.append(f"{rule}: {message}")

    def need(self, key, source):
        if key not in source:
            raise Breach(f"setting {key} is missing")
        return source[key]

    def copies(self):
        return sorted((name, inst) for name, inst in self.design.insts.items() if inst["master"] == "tkr_part")

    def blocks(self):
        return [inst for inst in self.design.insts.values() if inst["kind"] == "block"]

    def cells(self):
        return [(name, inst) for name, inst in self.design.insts.items() if inst["kind"] == "cell"]

    # Settings: routing layers and halos agree with the rules
    def rule_settings(self):
        top = self.need("MAX_ROUTING_LAYER", self.settings)
        if top != TOP_LAYER[self.level]:
            self.fail("settings", f"MAX_ROUTING_LAYER is {top}, the {self.level} level routes up to {TOP_LAYER[self.level]}")
        bottom = self.need("MIN_ROUTING_LAYER", self.settings)
        if bottom != BOTTOM_LAYER:
            self.fail("settings", f"MIN_ROUTING_LAYER is {bottom}, signals route from {BOTTOM_LAYER}")
        span = LAYER_ORDER[LAYER_ORDER.index(BOTTOM_LAYER):LAYER_ORDER.index(TOP_LAYER[self.level]) + 1]
        for key, value in sorted(self.settings.items()):
            if key.endswith("_ROUTING_LAYER") and key not in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER") \
                    and value not in span:
                self.fail("settings", f"{key} is {value}, outside {span[0]} to {span[-1]}")
        if self.level == "top":
            halo = self.need("partition_halo", self.setup)
            for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
                if abs(float(self.need(key, self.settings)) - halo) > 1e-6:
                    self.fail("settings", f"{key} is {self.settings[key]}, the partition halo is {halo}")
        for key, script in (("POST_FLOORPLAN_TCL", "scan_swap.tcl"), ("POST_GLOBAL_PLACE_TCL", "scan_stitch.tcl")):
            if not self.settings.get(key, "").endswith(script):
                self.fail("settings", f"{key} does not run {script}")

    def rule_outline(self):
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        ratio = width / height if height else 0.0
        if not 1.3 <= ratio <= 1.5:
            self.fail("outline", f"die {width:.3f} x {height:.3f} um is {ratio:.3f}:1, not near 1.4:1 with the long side west to east")

    def rule_copies(self):
        copies = self.copies()
        names = [name for name, _ in copies]
        expected = [f"u_part_{index}" for index in range(8)]
        if names != expected:
            self.fail("copies", f"tkr_part copies are {names}, expected {expected}")
            return
        grid = round(self.need("origin_grid", self.setup) * self.design.units)
        for name, inst in copies:
            if inst["orient"] != "R0":
                self.fail("copies", f"{name} is placed {inst['orient']}, every copy must be R0")
            if not inst["fixed"]:
                self.fail("copies", f"{name} is not fixed")
            x, y = inst["dbu"]
            if x % grid or y % grid:
                self.fail("copies", f"{name} origin ({x / self.design.units:.3f}, {y / self.design.units:.3f}) "
                                    f"is off the {grid} nm grid")
        south = [copies[index][1] for index in range(4)]
        north = [copies[index][1] for index in range(4, 8)]
        if len({inst["y"] for inst in south}) != 1 or len({inst["y"] for inst in north}) != 1:
            self.fail("copies", "each row of four copies must share one height")
        elif north[0]["box"][1] <= south[0]["box"][3]:
            self.fail("copies", "u_part_4 to u_part_7 must stand north of u_part_0 to u_part_3")
        for row in (south, north):
            xs = [inst["x"] for inst in row]
            if xs != sorted(xs) or len(set(xs)) != 4:
                self.fail("copies", "copies of a row must run west to east in index order")
        for column in range(4):
            if abs(south[column]["x"] - north[column]["x"]) > 1e-6:
                self.fail("copies", f"column {column} is not aligned between the rows")

    def rule_channels(self):
        copies = dict(self.copies())
        if len(copies) != 8:
            self.fail("channels", "needs the eight copies")
            return
        limit = self.need("max_channel", self.setup)
        gaps = []
        for row in (0, 4):
            for column in range(3):
                west, east = copies[f"u_part_{row + column}"], copies[f"u_part_{row + column + 1}"]
                gaps.append((f"column channel {row + column}-{row + column + 1}", east["box"][0] - west["box"][2]))
        for column in range(4):
            gaps.append((f"middle channel at column {column}",
                         copies[f"u_part_{column + 4}"]["box"][1] - copies[f"u_part_{column}"]["box"][3]))
            gaps.append((f"north channel at column {column}",
                         self.design.die[3] - copies[f"u_part_{column + 4}"]["box"][3]))
        for name, gap in gaps:
            if gap > limit + 1e-6 or gap <= 0:
                self.fail("channels", f"{name} is {gap:.3f} um, the limit is {limit} um")

    def rule_keepout(self):
        blocks = self.blocks()
        if not blocks:
            self.fail("keepout", "no block or macro to keep cells from")
            return
        if self.level == "part":
            self.part_keepout(blocks)
            return
        halo = self.need("partition_halo", self.setup)
        grown = [(inst["box"][0] - halo, inst["box"][1] - halo, inst["box"][2] + halo, inst["box"][3] + halo)
                 for inst in blocks]
        intruders = []
        for name, inst in self.cells():
            x0, y0, x1, y1 = inst["box"]
            for gx0, gy0, gx1, gy1 in grown:
                if x0 < gx1 - 1e-6 and x1 > gx0 + 1e-6 and y0 < gy1 - 1e-6 and y1 > gy0 + 1e-6:
                    intruders.append(name)
                    break
        if intruders:
            self.fail("keepout", f"{len(intruders)} cells inside the {halo} um halo of a block, first {intruders[:3]}")

    # Global placement leaves movable cells over the SRAMs and their
    # keep-outs, and legalization then puts every cell on a row. The keep-out
    # is therefore held on the rows and on the cells that legalization won't move.
    def part_keepout(self, blocks):
        halo_x = float(self.need("MACRO_ROWS_HALO_X", self.settings))
        halo_y = float(self.need("MACRO_ROWS_HALO_Y", self.settings))
        grown = [(inst["box"][0] - halo_x, inst["box"][1] - halo_y, inst["box"][2] + halo_x, inst["box"][3] + halo_y)
                 for inst in blocks]
        inside = lambda box: any(box[0] < g[2] - 1e-6 and box[2] > g[0] + 1e-6 and
                                 box[1] < g[3] - 1e-6 and box[3] > g[1] + 1e-6 for g in grown)
        if not self.design.rows:
            self.fail("keepout", "no rows")
        rows = [row[0] for row in self.design.rows if inside(row[1:])]
        fixed = [name for name, inst in self.design.insts.items()
                 if inst["kind"] != "block" and inst["fixed"] and inside(inst["box"])]
        movable = [name for name, inst in self.cells() if not inst["fixed"] and inside(inst["box"])]
        print(f"keepout: {halo_x} x {halo_y} um around {len(blocks)} SRAMs, "
              f"{len(movable)} movable cells inside, left to legalization")
        if rows:
            self.fail("keepout", f"{len(rows)} rows inside the {halo_x} x {halo_y} um keep-out of an SRAM, first {rows[:3]}")
        if fixed:
            self.fail("keepout", f"{len(fixed)} fixed cells inside the {halo_x} x {halo_y} um keep-out of an SRAM, "
                                 f"first {fixed[:3]}")

    # The outline was fixed at RTL freeze, and the cells on the rows left
    # by the keep-outs must fit the placer's target density.
    def part_utilization(self, cells):
        width, height = self.need("PART_FROZEN_OUTLINE", self.settings).split()
        x0, y0, x1, y1 = self.design.die
        if abs(x1 - x0 - float(width)) > 1e-3 or abs(y1 - y0 - float(height)) > 1e-3:
            self.fail("utilization", f"die {x1 - x0:.3f} x {y1 - y0:.3f} um is not the frozen outline "
                                     f"{width} x {height} um")
        density = float(self.need("PLACE_DENSITY", self.settings))
        fixed = [inst["box"] for inst in self.design.insts.values() if inst["kind"] != "block" and inst["fixed"]]
        rows = sum((row[3] - row[1]) * (row[4] - row[2]) for row in self.design.rows)
        free = rows - sum((box[2] - box[0]) * (box[3] - box[1]) for box in fixed)
        area = sum((inst["box"][2] - inst["box"][0]) * (inst["box"][3] - inst["box"][1])
                   for _, inst in cells if not inst["fixed"])
        utilization = area / free if free > 0 else float("inf")
        print(f"utilization: {area:.1f} um2 of movable cells on {free:.1f} um2 of free rows = {100 * utilization:.1f}%")
        if utilization > density:
            self.fail("utilization", f"{100 * utilization:.1f}% of the free rows, PLACE_DENSITY is {100 * density:.0f}%")

    def rule_utilization(self):
        cells = self.cells()
        if not cells:
            self.fail("utilization", "no placed cells")
            return
        unplaced = [name for name, inst in cells if not inst["placed"]]
        if unplaced:
            self.fail("utilization", f"{len(unplaced)} cells are not placed, first {unplaced[:3]}")
        if self.level == "part":
            self.part_utilization(cells)
            return
        x0, y0, x1, y1 = self.design.core
        core = (x1 - x0) * (y1 - y0)
        halo = self.need("partition_halo", self.setup)
        limit = self.need("max_utilization", self.setup)
        blocked = sum((b["box"][2] - b["box"][0] + 2 * halo) * (b["box"][3] - b["box"][1] + 2 * halo)
                      for b in self.blocks())
        area = sum((inst["box"][2] - inst["box"][0]) * (inst["box"][3] - inst["box"][1]) for _, inst in cells)
        free = core - blocked
        utilization = area / free if free > 0 else float("inf")
        print(f"utilization: {area:.1f} um2 of cells in {free:.1f} um2 free = {100 * utilization:.1f}%")
        if utilization > limit:
            self.fail("utilization", f"{100 * utilization:.1f}% of the free core, the limit is {100 * limit:.0f}%")

    # SRAM pairs: west macro R0 and east macro MY, on the south edge, with
    # a channel of rows to the west and east pin edges
    def rule_macros(self):
        pairs = {}
        for label, master in PART_SRAM_PAIRS.items():
            pair = sorted(((inst["box"][0], name, inst) for name, inst in self.design.insts.items()
                           if inst["master"] == master), key=lambda entry: entry[:2])
            if len(pair) != 2:
                self.fail("macros", f"expected 2 {master} in the {label} pair, found {len(pair)}")
                continue
            pairs[label] = pair
            for (_, name, inst), side, orient in zip(pair, ("west", "east"), PART_PAIR_ORIENTS):
                if inst["orient"] != orient:
                    self.fail("macros", f"{name}, the {side} macro of the {label} pair, is placed {inst['orient']}, "
                                        f"it must be {orient}")
        macros = [(name, inst) for pair in pairs.values() for _, name, inst in pair]
        if not macros:
            return
        x0, y0, x1, y1 = self.design.core
        for name, inst in macros:
            if inst["box"][1] - y0 > SOUTH_EDGE_TOLERANCE:
                self.fail("macros", f"{name} stands {inst['box'][1] - y0:.2f} um above the south edge of the core")
            if not inst["fixed"]:
                self.fail("macros", f"{name} is not fixed")
        channel = float(self.need("PART_MACRO_CHANNEL", self.settings))
        west = min(inst["box"][0] for _, inst in macros) - x0
        east = x1 - max(inst["box"][2] for _, inst in macros)
        for side, width in (("west", west), ("east", east)):
            if width < channel - 1e-6:
                self.fail("macros", f"{width:.2f} um of rows between the SRAMs and the {side} edge, "
                                    f"PART_MACRO_CHANNEL is {channel}")

    def expected_side(self, port):
        if self.level == "top":
            if port.startswith("act_"):
                return "west"
            if port.startswith("wfill_"):
                return "north"
            if port.startswith(("fp4_", "side_", "row_")):
                return "east"
            if port.startswith(("reg_", "scan_")) or port in ("clk", "rst_n", "test_mode"):
                return "south"
            return None
        if re.match(r"^[a-z0-9]+_in_", port):
            return "west"
        if re.match(r"^[a-z0-9]+_out_", port):
            return "east"
        return "north"

    def rule_pins(self):
        if not self.design.ports:
            self.fail("pins", "no ports")
            return
        x0, y0, x1, y1 = self.design.die
        wrong = []
        for port, data in sorted(self.design.ports.items()):
            side = self.expected_side(port)
            if side is None:
                self.fail("pins", f"{port} has no edge by the pin rules")
                continue
            if not data["boxes"]:
                self.fail("pins", f"{port} is not placed")
                continue
            for layer, bx0, by0, bx1, by1 in data["boxes"]:
                touches = {"west": abs(bx0 - x0) < 1e-3, "east": abs(bx1 - x1) < 1e-3,
                           "south": abs(by0 - y0) < 1e-3, "north": abs(by1 - y1) < 1e-3}
                if not touches[side]:
                    wrong.append(f"{port} ({side})")
        if wrong:
            self.fail("pins", f"{len(wrong)} ports off their edge, first {wrong[:4]}")

    def rule_layers(self):
        top = TOP_LAYER[self.level]
        limit = LAYER_ORDER.index(top)
        for port, data in sorted(self.design.ports.items()):
            for layer, *_ in data["boxes"]:
                if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > limit or layer == "M1":
                    self.fail("layers", f"port {port} is on {layer}, the level routes M2 to {top}")
                elif self.level == "part" and layer not in PART_PIN_LAYERS[self.expected_side(port)]:
                    self.fail("layers", f"port {port} is on {layer}, pins of the {self.expected_side(port)} edge "
                                        f"are on {' or '.join(PART_PIN_LAYERS[self.expected_side(port)])}")
        above = sorted(layer for layer in self.design.signal_layers
                       if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
        if above:
            self.fail("layers", f"signal wiring on {above}, above {top}")

    def follow(self, net, seen):
        """Loads of a net: scan flops (by SI) and ports, through buffers and inverters."""
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst is None:
                if self.design.ports.get(pin, {}).get("direction") == "OUTPUT":
                    found.append((None, pin))
                continue
            master = self.design.insts[inst]["master"]
            if self.design.pin_direction.get((master, pin)) != "INPUT" or (inst, pin) in seen:
                continue
            seen.add((inst, pin))
            if re.match(r"^(BUF|INV|HB)", master):
                output = next((name for (m, name), way in self.design.pin_direction.items()
                               if m == master and way == "OUTPUT"), None)
                following = self.design.inst_pins.get((inst, output))
                if following:
                    found += self.follow(following, seen)
            else:
                found.append((inst, pin))
        return found

    def trace(self, scan_in, scan_out):
        """Length and last flop of the chain from port scan_in to port scan_out, or a reason."""
        start = next((net for net, pins in self.design.nets.items() if (None, scan_in) in pins), None)
        if start is None:
            return None, None, f"{scan_in} drives nothing"
        length = 0
        last = None
        net = start
        seen = set()
        while True:
            loads = [load for load in self.follow(net, seen)
                     if load[1] == "SI" or load[1].startswith(("scan_in[", "scan_out["))]
            if not loads:
                return None, None, f"the chain from {scan_in} stops after {length} flops, short of {scan_out}"
            if len(loads) > 1:
                return None, None, f"the chain from {scan_in} forks after {length} flops"
            inst, pin = loads[0]
            if inst is None:
                if pin != scan_out:
                    return None, None, f"the chain from {scan_in} ends at {pin}, not {scan_out}"
                return length, last, None
            master = self.design.insts[inst]["master"]
            if master == "tkr_part":
                output = pin.replace("scan_in", "scan_out")
            elif master.startswith("SDF"):
                output = "QN" if (master, "QN") in self.design.pin_direction else "Q"
                length += 1
                last = inst
            else:
                return None, None, f"the chain from {scan_in} reaches {inst} ({master}), which is no scan flop"
            net = self.design.inst_pins.get((inst, output))
            if net is None:
                return None, None, f"the chain from {scan_in} stops at {inst}/{output}"

    def rule_scan(self):
        if self.level == "top":
            chains = [(f"scan_in[{16 + k}]", f"scan_out[{16 + k}]", True) for k in range(2)]
            chains += [(f"scan_in[{2 * p + k}]", f"scan_out[{2 * p + k}]", False) for p in range(8) for k in range(2)]
        else:
            chains = [(f"scan_in[{k}]", f"scan_out[{k}]", True) for k in range(2)]
        no_end = self.settings.get("SCAN_CHAIN_NO_END", "").split()
        flops_on_chains = 0
        for scan_in, scan_out, own in chains:
            length, last, reason = self.trace(scan_in, scan_out)
            if reason:
                self.fail("scan", reason)
            elif own and length == 0:
                self.fail("scan", f"the chain from {scan_in} holds no flop")
            elif own:
                flops_on_chains += length
                print(f"scan: {scan_in} to {scan_out}, {length} flops")
                if any(fnmatch.fnmatchcase(last, pattern) for pattern in no_end):
                    self.fail("scan", f"the chain from {scan_in} ends on {last}, which SCAN_CHAIN_NO_END keeps "
                                      f"off the end of a chain")
        excluded = self.settings.get("SCAN_EXCLUDE", "").split()
        plain = [name for name, inst in self.design.insts.items()
                 if re.match(r"^(DFF|DHL|DLL)", inst["master"])
                 and not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*").replace("[", r"\[")
                                          .replace("]", r"\]"), name) for pattern in excluded)]
        if plain:
            self.fail("scan", f"{len(plain)} flops are not scan flops, first {plain[:3]}")
        scan = sum(1 for inst in self.design.insts.values() if inst["master"].startswith("SDF"))
        if scan != flops_on_chains:
            self.fail("scan", f"{scan} scan flops, {flops_on_chains} of them on the level's own chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["top", "part"], required=True)
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--setup", help="the top's setup.tcl")
    parser.add_argument("--rules", default="", help="comma-separated rules, default all of the level")
    args = parser.parse_args()

    rules = args.rules.split(",") if args.rules else LEVEL_RULES[args.level]
    unknown = [rule for rule in rules if rule not in RULES]
    try:
        if unknown:
            raise Breach(f"unknown rules {unknown}")
        if bool(args.odb) == bool(args.def_file):
            raise Breach("give exactly one of --odb and --def")
        for path in [args.odb or args.def_file, args.config, *args.lef] + ([args.setup] if args.setup else []):
            if not pathlib.Path(path).is_file():
                raise Breach(f"cannot read {path}")
        if args.level == "top" and not args.setup:
            raise Breach("the top level needs --setup")
        design = read_odb(args.odb) if args.odb else read_def(args.def_file, args.lef)
        if design.die is None or not design.insts:
            raise Breach("the design has no die or no instances")
        checker = Checker(design, args.level, read_make_settings(args.config),
                          read_setup(args.setup) if args.setup else {})
        for rule in rules:
            getattr(checker, f"rule_{rule}")()
    except (Breach, OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot judge: {error}")
        sys.exit(1)

    for breach in checker.breaches:
        print(f"check_floorplan: BREACH {breach}")
    if checker.breaches:
        print(f"check_floorplan: FAIL, {len(checker.breaches)} breaches in {', '.join(rules)}")
        sys.exit(1)
    print(f"check_floorplan: PASS ({', '.join(rules)})")


if __name__ == "__main__":
    main()
