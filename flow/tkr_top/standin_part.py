#!/usr/bin/env python3
# ============================================================================
# standin_part.py
# Stand-in abstract of tkr_part for early top runs
# ============================================================================
"""Write a LEF and three Liberty views of tkr_part at the planned outline.

The top flow uses these only until the partition flow has written its own
abstract. Ports come from the partition RTL. Edge pins follow the partition's
slot order: a feedthrough pin on the east edge stands at the height of the
matching pin on the west edge, so a channel crossing is a straight wire.
"""

import argparse
import json
import pathlib
import subprocess
import sys
import tempfile

WIDTH = 88.0
HEIGHT = 135.0

# Edge pin windows of 192 nm hold two M4 pins and one M6 pin, each on track
WINDOW = 0.192
WINDOW_PINS = (("M4", 0.012), ("M6", 0.080), ("M4", 0.108))
PIN_DEPTH = 0.2
LAYER_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}

NORTH_PITCH = 0.192
NORTH_TRACK = 0.012

# M6 supply straps as the partition flow draws them: VDD and VSS pairs from
# the core's origin, which is inset as below
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
CORE_INSET = (0.432, 0.54)

# Slot fields: bus name stem and the width of one slot
SLOT_FIELDS = {
    "bank": [("data", 256)],
    "fp4": [("valid", 1), ("last", 1), ("data", 32), ("scale", 8)],
    "cand": [("valid", 1), ("value", 16), ("index", 9)],
    "act": [("valid", 1), ("data", 128)],
}
EDGE_ORDER = ["bank", "fp4", "cand", "act"]

# Estimated boundary timing (ps) at SS, scaled for the other corners
CORNERS = {"slow": 1.0, "typ": 0.6, "fast": 0.4}
SETUP = -100.0
HOLD = 140.0
CLOCK_TO_OUT = ((170.0, 250.0), (180.0, 260.0))
OUT_SLEW = ((15.0, 80.0), (20.0, 90.0))
PIN_CAP = 1.0


def read_ports(rtl_files, kit_libs):
    with tempfile.TemporaryDirectory() as folder:
        out = pathlib.Path(folder) / "ports.json"
        # One module per file: everything below tkr_part is read as a black box
        inner = [pathlib.Path(name).stem for name in rtl_files]
        boxes = " ".join(f"--blackboxed-module {stem}" for stem in inner if stem not in ("tkr_part", "tkr_pkg"))
        script = (f"read_liberty -lib {' '.join(map(str, kit_libs))}; "
                  f"read_slang {' '.join(map(str, rtl_files))} --top tkr_part {boxes}; write_json {out}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"standin_part: yosys could not read the partition RTL\n{result.stdout}{result.stderr}")
        module = json.loads(out.read_text())["modules"]["tkr_part"]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def edge_positions():
    """Position index of (bus, field, slot, bit), shared by the west and east edges."""
    positions = {}
    index = 0
    for bus in EDGE_ORDER:
        for field, width in SLOT_FIELDS[bus]:
            for bit in range(width):
                for slot in range(4):
                    positions[(bus, field, slot, bit)] = index
                    index += 1
    return positions, index


def strap_free(y):
    """An M6 edge pin keeps 0.1 um from every supply strap pair."""
    phase = (y - CORE_INSET[1] - STRAP_OFFSET + 0.1) % STRAP_PITCH
    return phase > 2 * STRAP_WIDTH + STRAP_SPACING + 0.2


def edge_slots(count):
    slots = []
    window = 0
    while len(slots) < count:
        for layer, track in WINDOW_PINS:
            y = window * WINDOW + track
            if layer != "M6" or strap_free(y):
                slots.append((layer, y))
        window += 1
    shift = round((HEIGHT - window * WINDOW) / 2 / WINDOW) * WINDOW
    return [(layer, y + shift) for layer, y in slots[:count]]


def edge_pins(ports):
    positions, count = edge_positions()
    slots = edge_slots(count)
    pins = []
    for name, (direction, width) in ports.items():
        stem, _, field = name.partition("_in_") if "_in_" in name else name.partition("_out_")
        if stem not in SLOT_FIELDS or not field:
            continue
        slot_width = dict(SLOT_FIELDS[stem])[field]
        edge = "W" if "_in_" in name else "E"
        for bit in range(width):
            slot, offset = divmod(bit, slot_width)
            layer, y = slots[positions[(stem, field, slot, offset)]]
            pins.append((bus_bit(name, width, bit), direction, edge, layer, y))
    return pins


def north_pins(ports, taken):
    names = [(name, direction, width) for name, (direction, width) in ports.items() if name not in taken]
    count = sum(width for _, _, width in names)
    first = round((WIDTH - count * NORTH_PITCH) / 2 / NORTH_PITCH) * NORTH_PITCH + NORTH_TRACK
    pins = []
    for name, direction, width in names:
        for bit in range(width):
            pins.append((bus_bit(name, width, bit), direction, "N", "M5", first + len(pins) * NORTH_PITCH))
    return pins


def bus_bit(name, width, bit):
    return f"{name}[{bit}]" if width > 1 else name


def pin_rect(edge, layer, centre):
    half = LAYER_WIDTH[layer] / 2
    if edge == "W":
        return (0.0, centre - half, PIN_DEPTH, centre + half)
    if edge == "E":
        return (WIDTH - PIN_DEPTH, centre - half, WIDTH, centre + half)
    return (centre - half, HEIGHT - PIN_DEPTH, centre + half, HEIGHT)


def straps():
    found = []
    y = CORE_INSET[1] + STRAP_OFFSET
    while y + 2 * STRAP_WIDTH + STRAP_SPACING < HEIGHT - CORE_INSET[1]:
        found.append(("VDD", y))
        found.append(("VSS", y + STRAP_WIDTH + STRAP_SPACING))
        y += STRAP_PITCH
    return found


def write_lef(path, pins):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO tkr_part", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN tkr_part 0 0 ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]
    for name, direction, edge, layer, centre in pins:
        rect = " ".join(f"{value:.3f}" for value in pin_rect(edge, layer, centre))
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;",
                  "    PORT", f"      LAYER {layer} ;", f"        RECT {rect} ;", "    END", f"  END {name}"]
    strap_list = straps()
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        for strap_net, y in strap_list:
            if strap_net == net:
                lines.append(f"        RECT {CORE_INSET[0]:.3f} {y:.3f} {WIDTH - CORE_INSET[0]:.3f} {y + STRAP_WIDTH:.3f} ;")
        lines += ["    END", f"  END {net}"]
    inner = (PIN_DEPTH + 0.1, PIN_DEPTH + 0.1, WIDTH - PIN_DEPTH - 0.1, HEIGHT - PIN_DEPTH - 0.1)
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", "      RECT " + " ".join(f"{value:.3f}" for value in inner) + " ;"]
    lines += ["    LAYER M6 ;"]
    bottom = inner[1]
    for _, y in sorted(strap_list, key=lambda strap: strap[1]):
        if y - 0.1 > bottom:
            lines.append(f"      RECT {inner[0]:.3f} {bottom:.3f} {inner[2]:.3f} {y - 0.1:.3f} ;")
        bottom = y + STRAP_WIDTH + 0.1
    lines.append(f"      RECT {inner[0]:.3f} {bottom:.3f} {inner[2]:.3f} {inner[3]:.3f} ;")
    lines += ["  END", "END tkr_part", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def table(values, scale):
    return ", ".join('"' + ", ".join(f"{value * scale:.1f}" for value in row) + '"' for row in values)


def write_lib(path, ports, corner, scale):
    lines = [f"library (tkr_part_{corner}) {{",
             '  delay_model : table_lookup ;', '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
             '  leakage_power_unit : "1nW" ;', "  capacitive_load_unit (1, ff) ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  nom_process : 1 ;", "  nom_voltage : 0.7 ;", "  nom_temperature : 25 ;",
             "  lu_table_template (boundary_2d) {", "    variable_1 : input_net_transition ;",
             "    variable_2 : total_output_net_capacitance ;",
             '    index_1 ("10, 100") ;', '    index_2 ("1, 50") ;', "  }"]
    for name, (_, width) in ports.items():
        if width > 1:
            lines += [f"  type (bus_{name}) {{", "    base_type : array ;", "    data_type : bit ;",
                      f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                      "    downto : true ;", "  }"]
    lines += ["  cell (tkr_part) {", f"    area : {WIDTH * HEIGHT:.1f} ;", "    dont_use : true ;",
              "    dont_touch : true ;", "    interface_timing : true ;"]
    for name, (direction, width) in ports.items():
        body = [f"      direction : {direction} ;"]
        if name == "clk":
            body += ["      clock : true ;", f"      capacitance : {PIN_CAP:.1f} ;"]
        elif direction == "input":
            body += [f"      capacitance : {PIN_CAP:.1f} ;",
                     "      timing () {", '        related_pin : "clk" ;', "        timing_type : setup_rising ;",
                     f"        rise_constraint (scalar) {{ values (\"{SETUP * scale:.1f}\") ; }}",
                     f"        fall_constraint (scalar) {{ values (\"{SETUP * scale:.1f}\") ; }}", "      }",
                     "      timing () {", '        related_pin : "clk" ;', "        timing_type : hold_rising ;",
                     f"        rise_constraint (scalar) {{ values (\"{HOLD * scale:.1f}\") ; }}",
                     f"        fall_constraint (scalar) {{ values (\"{HOLD * scale:.1f}\") ; }}", "      }"]
        else:
            body += ["      timing () {", '        related_pin : "clk" ;', "        timing_type : rising_edge ;",
                     f"        cell_rise (boundary_2d) {{ values ({table(CLOCK_TO_OUT, scale)}) ; }}",
                     f"        cell_fall (boundary_2d) {{ values ({table(CLOCK_TO_OUT, scale)}) ; }}",
                     f"        rise_transition (boundary_2d) {{ values ({table(OUT_SLEW, scale)}) ; }}",
                     f"        fall_transition (boundary_2d) {{ values ({table(OUT_SLEW, scale)}) ; }}", "      }"]
        if width > 1:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{name} ;"] + body + ["    }"]
        else:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", nargs="+", required=True, help="partition RTL files, package first")
    parser.add_argument("--kit-libs", nargs="+", required=True, help="Liberty of the kit cells that the RTL instantiates")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    ports = read_ports(args.rtl, args.kit_libs)
    pins = edge_pins(ports)
    taken = {name for name, (_, _) in ports.items() if "_in_" in name or "_out_" in name}
    pins += north_pins(ports, taken)
    if len(pins) != sum(width for _, width in ports.values()):
        sys.exit("standin_part: some partition port bits found no pin place")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "tkr_part.lef", pins)
    for corner, scale in CORNERS.items():
        write_lib(out / f"tkr_part_{corner}.lib", ports, corner, scale)
    print(f"standin_part: {len(pins)} pins, {WIDTH} x {HEIGHT} um, views in {out}")


if __name__ == "__main__":
    main()
