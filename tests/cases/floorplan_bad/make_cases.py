#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Small top-level DEFs for the floorplan check
# ============================================================================
"""Write reference.def, which keeps every floorplan rule of the top, and one
DEF for each breach next to it. The outline and copy places are those of the
stand-in run (partition 88 x 135 um). cells.lef holds the few masters.
"""

import pathlib

HERE = pathlib.Path(__file__).parent
UNITS = 1000
DIE = (426816, 297792)
PARTS = [(9984 + (index % 4) * 97920, 4032 + (index // 4) * 146880) for index in range(8)]
PART_SIZE = (88000, 135000)


def pin(name, direction, edge, position, layer):
    rect = {"west": "( 0 -12 ) ( 400 12 )", "east": "( -400 -12 ) ( 0 12 )",
            "south": "( -12 0 ) ( 12 400 )", "north": "( -12 -400 ) ( 12 0 )"}[edge]
    point = {"west": (0, position), "east": (DIE[0], position),
             "south": (position, 0), "north": (position, DIE[1])}[edge]
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + LAYER {layer} {rect} + PLACED ( {point[0]} {point[1]} ) N ;")


def design(parts=PARTS, orients=None, pins_moved=None, cell_moves=None, break_chain=False):
    orients = orients or {}
    pins_moved = pins_moved or {}
    cell_moves = cell_moves or {}
    components = [f"    - u_part_{index} tkr_part + FIXED ( {x} {y} ) {orients.get(index, 'N')} ;"
                  for index, (x, y) in enumerate(parts)]
    cells = {"chain_16": (410000, 20000), "chain_17": (410000, 40000), "out_16": (412000, 60000),
             "out_17": (412000, 80000)}
    cells.update(cell_moves)
    components += [f"    - {name} {'SDFHx1' if name.startswith('chain') else 'BUFx2'} + PLACED ( {x} {y} ) N ;"
                   for name, (x, y) in cells.items()]

    ports = [("act_data[0]", "INPUT", "west", 100000, "M4"), ("act_ready", "OUTPUT", "west", 148000, "M4"),
             ("wfill_valid", "INPUT", "north", 200000, "M5"), ("fp4_valid", "OUTPUT", "east", 150000, "M4"),
             ("row_last", "OUTPUT", "east", 151000, "M6"), ("reg_req", "INPUT", "south", 410000, "M5"),
             ("clk", "INPUT", "south", 201000, "M5"), ("rst_n", "INPUT", "south", 201400, "M5"),
             ("test_mode", "INPUT", "south", 201800, "M5"), ("scan_en", "INPUT", "south", 202200, "M5")]
    nets = []
    for chain in (16, 17):
        ports += [(f"scan_in[{chain}]", "INPUT", "south", 400000 + 2000 * chain, "M5"),
                  (f"scan_out[{chain}]", "OUTPUT", "south", 401000 + 2000 * chain, "M5")]
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( chain_{chain} SI ) ;")
        nets.append(f"    - chain_{chain}_q ( chain_{chain} QN ) ( out_{chain} A ) ;")
        if not (break_chain and chain == 17):
            nets.append(f"    - scan_out[{chain}] ( out_{chain} Y ) ( PIN scan_out[{chain}] ) ;")
    for index in range(8):
        for bit in range(2):
            port = 2 * index + bit
            x = 5000 + (index % 4) * 97920 + 400 * port
            ports += [(f"scan_in[{port}]", "INPUT", "south", x, "M5"),
                      (f"scan_out[{port}]", "OUTPUT", "south", x + 200, "M5")]
            nets.append(f"    - scan_in[{port}] ( PIN scan_in[{port}] ) ( u_part_{index} scan_in[{bit}] ) ;")
            nets.append(f"    - scan_out[{port}] ( u_part_{index} scan_out[{bit}] ) ( PIN scan_out[{port}] ) ;")
    for name, edge in pins_moved.items():
        ports = [(port[0], port[1], edge, DIE[0] // 2 if edge in ("north", "south") else DIE[1] // 2, port[4])
                 if port[0] == name else port for port in ports]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tkr_top ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"ROW core_row asap7sc7p5t 1080 1080 N DO {(DIE[0] - 2160) // 54} BY 1 STEP 54 0 ;",
             f"ROW core_top asap7sc7p5t 1080 {DIE[1] - 1350} N DO {(DIE[0] - 2160) // 54} BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(ports)} ;", *[pin(*port) for port in ports], "END PINS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    cases = {
        "reference.def": design(),
        "copy_mirrored.def": design(orients={5: "FS"}),
        "copy_off_grid.def": design(parts=[(x + 48, y) if index == 2 else (x, y)
                                           for index, (x, y) in enumerate(PARTS)]),
        "wide_channel.def": design(parts=[(x, y + 2496) if index >= 4 else (x, y)
                                          for index, (x, y) in enumerate(PARTS)]),
        "pin_wrong_side.def": design(pins_moved={"fp4_valid": "north"}),
        "cell_in_halo.def": design(cell_moves={"chain_16": (98500, 20000)}),
        "chain_broken.def": design(break_chain=True),
    }
    for name, text in cases.items():
        (HERE / name).write_text(f"# Generated by tests/cases/floorplan_bad/make_cases.py; do not edit.\n{text}")
    text = design()
    (HERE / "truncated.def").write_text(
        "# Generated by tests/cases/floorplan_bad/make_cases.py; do not edit.\n" + text[:text.index("DIEAREA")])


if __name__ == "__main__":
    main()
