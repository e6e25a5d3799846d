#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Small two-level designs for the flat timing script
# ============================================================================
"""Write a top netlist and SPEF for each case, and the partition they share.

The top has the ports of tkr_top, one bit of each bus, so that its
constraints read as they are. It holds one copy u_part_0 of a partition with
two registers, every output is driven from one register, and a register
behind a clock gate with its enable tied low stands for a tied-off slot. The
reference times clean. setup_miss puts a long buffer chain on the path into
the copy, hold_miss delays the copy's clock, which also breaks the skew
limit, hold_only_miss delays it by six buffers, which misses hold at SS and
FF but meets setup, and unclocked clocks a register from a data input.
no_module_part.v lacks the module tkr_part, and unannotated_part.spef lacks
one loaded net. Every net has a lumped 1 fF and 10 ohm to each pin.
budgets.csv holds the partition's port budgets, which the reference meets.
over_budgets.csv gives act_in_data[0] 100 ps, early_budgets.csv gives it a
minimum of 200 ps, unknown_budgets.csv budgets a port act_in_data[1] that
the partition lacks, and unbudgeted_budgets.csv leaves act_out_data[0] out.
"""

import pathlib

HERE = pathlib.Path(__file__).parent
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"

TOP_PORTS = [
    ("input", "act_valid", None), ("output", "act_ready", None), ("input", "act_first", None),
    ("input", "act_data", 1),
    ("input", "wfill_valid", None), ("output", "wfill_ready", None), ("input", "wfill_addr", 1),
    ("input", "wfill_data", 1),
    ("output", "fp4_valid", None), ("output", "fp4_last", None), ("output", "fp4_flush", None),
    ("output", "fp4_data", 1), ("output", "fp4_scale", 1),
    ("output", "side_valid", None), ("output", "side_count", 1), ("output", "side_value", 1),
    ("output", "side_index", 1),
    ("output", "row_valid", 1), ("output", "row_last", None), ("output", "row_data", 1),
    ("input", "reg_req", None), ("input", "reg_write", None), ("input", "reg_addr", 1),
    ("input", "reg_wdata", 1), ("output", "reg_ack", None), ("output", "reg_error", None),
    ("output", "reg_rdata", 1),
    ("input", "scan_en", None), ("input", "test_mode", None), ("input", "scan_in", 1),
    ("output", "scan_out", 1), ("input", "clk", None), ("input", "rst_n", None),
]
PART_PORTS = [("input", "clk", None), ("input", "act_in_data", 1), ("output", "act_out_data", 1)]


class Design:
    """One module: ports, cell instances and the nets between them."""

    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.instances = []   # (master, name, {pin: net})
        self.nets = {}        # net: [(instance or None, pin, "I" or "O")]

    def connect(self, instance, pin, net, direction):
        self.nets.setdefault(net, []).append((instance, pin, direction))

    def add(self, master, name, pins, outputs=("QN", "Y", "GCLK", "L")):
        self.instances.append((master, name, pins))
        for pin, net in pins.items():
            self.connect(name, pin, net, "O" if pin in outputs else "I")

    def port(self, net, direction):
        self.connect(None, net, net, "I" if direction == "input" else "O")

    def chain(self, stem, source, length):
        net = source
        for index in range(length):
            self.add(BUFFER, f"{stem}_{index}", {"A": net, "Y": f"{stem}_{index}_y"})
            net = f"{stem}_{index}_y"
        return net

    def verilog(self, title):
        names = [name for _, name, _ in self.ports]
        lines = banner("//", title) + [f"module {self.name} ({', '.join(names)});"]
        for direction, name, width in self.ports:
            lines.append(f"  {direction} {'' if width is None else f'[{width - 1}:0] '}{name};")
        for net in sorted(self.nets):
            if net.split("[")[0] not in names:
                lines.append(f"  wire {net};")
        for master, name, pins in self.instances:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {name} ({connections});")
        return "\n".join(lines + ["endmodule", ""])

    def spef(self, title, skip=()):
        lines = ['*SPEF "ieee 1481-1999"'] + banner("//", title) + [
            f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "Tirano-TKR"', '*PROGRAM "make_cases.py"',
            '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
            "*L_UNIT 1 HENRY", ""]
        for net, pins in sorted(self.nets.items()):
            if net in skip:
                continue
            nodes = [(pin if instance is None else f"{instance}:{pin}", direction, instance)
                     for instance, pin, direction in pins]
            lines += [f"*D_NET {net} 1.0", "*CONN"]
            lines += [f"*P {node} {direction}" if instance is None else f"*I {node} {direction}"
                      for node, direction, instance in nodes]
            lines += ["*CAP", f"1 {net}:1 1.0", "*RES"]
            lines += [f"{index} {node} {net}:1 0.01" for index, (node, _, _) in enumerate(nodes, 1)]
            lines += ["*END", ""]
        return "\n".join(lines)


BUDGET_HEADER = "port,direction,edge,layer,max_ps,min_ps,reference_pin"
BUDGETS = {
    "act_in_data[0]":  ("input",  "west", "M4", 460.0, 15.0),
    "act_out_data[0]": ("output", "east", "M4", 500.0, -7.0),
}


def budget_table(title, budgets):
    lines = banner("#", title) + [BUDGET_HEADER]
    for port, (direction, edge, layer, maximum, minimum) in budgets.items():
        lines.append(f"{port},{direction},{edge},{layer},{maximum:.1f},{minimum:.1f},out_reg/CLK")
    return "\n".join(lines + [""])


def banner(mark, title):
    rule = mark + " " + "=" * 76
    return [rule, f"{mark} {title[0]}", f"{mark} {title[1]}", rule]


def partition():
    part = Design("tkr_part", PART_PORTS)
    part.port("clk", "input")
    part.port("act_in_data[0]", "input")
    part.port("act_out_data[0]", "output")
    part.add(FLOP, "station_reg", {"CLK": "clk", "D": "act_in_data[0]", "QN": "station_q"})
    part.add(BUFFER, "relay_buffer", {"A": "station_q", "Y": "relay"})
    part.add(FLOP, "out_reg", {"CLK": "clk", "D": "relay", "QN": "act_out_data[0]"})
    return part


def top(data_buffers, clock_buffers, capture_clock="clk"):
    design = Design("tkr_top", TOP_PORTS)
    design.port("clk", "input")
    design.port("scan_en", "input")
    if capture_clock != "clk":
        design.port(capture_clock, "input")
    design.add(FLOP, "launch_reg", {"CLK": "clk", "D": "launch_q", "QN": "launch_q"})

    # A tied-off slot, whose gate holds its register's clock in func
    design.add(TIE_LOW, "tie_low", {"L": "tie_low_net"})
    design.add(GATE, "slot_gate", {"CLK": "clk", "ENA": "tie_low_net", "SE": "scan_en", "GCLK": "slot_clk"})
    design.add(FLOP, "slot_reg", {"CLK": "slot_clk", "D": "launch_q", "QN": "slot_q"})
    slot_out = design.chain("slot_buffer", "slot_q", 1)
    design.add(FLOP, "slot_capture_reg", {"CLK": "clk", "D": slot_out, "QN": "slot_capture_q"})

    part_in = design.chain("data_buffer", "launch_q", data_buffers)
    part_clock = design.chain("clock_buffer", "clk", clock_buffers)
    design.instances.append(("tkr_part", "u_part_0",
                             {"clk": part_clock, "act_in_data": part_in, "act_out_data": "part_out"}))
    design.connect("u_part_0", "clk", part_clock, "I")
    design.connect("u_part_0", "act_in_data[0]", part_in, "I")
    design.connect("u_part_0", "act_out_data[0]", "part_out", "O")
    capture_in = design.chain("return_buffer", "part_out", 2)
    design.add(FLOP, "capture_reg", {"CLK": capture_clock, "D": capture_in, "QN": "capture_q"})
    for direction, name, width in TOP_PORTS:
        if direction == "output":
            net = name if width is None else f"{name}[0]"
            design.port(net, direction)
            design.add(BUFFER, f"{name}_buffer", {"A": "capture_q", "Y": net})
    return design


def main():
    part = partition()
    (HERE / "part.v").write_text(part.verilog(("part.v", "Partition of the flat timing cases, generated by make_cases.py")))
    (HERE / "part.spef").write_text(part.spef(("part.spef", "Partition parasitics, generated by make_cases.py")))
    (HERE / "unannotated_part.spef").write_text(
        part.spef(("unannotated_part.spef", "Partition parasitics without the net relay, generated by make_cases.py"),
                  skip={"relay"}))
    renamed = part.verilog(("no_module_part.v", "Partition netlist under another name, generated by make_cases.py"))
    (HERE / "no_module_part.v").write_text(renamed.replace("module tkr_part ", "module tkr_part_spare "))

    tables = {
        "budgets": ("Port budgets of the partition", BUDGETS),
        "over_budgets": ("Port budgets with act_in_data[0] at 100 ps",
                         {**BUDGETS, "act_in_data[0]": ("input", "west", "M4", 100.0, 15.0)}),
        "early_budgets": ("Port budgets with act_in_data[0] at a minimum of 200 ps",
                          {**BUDGETS, "act_in_data[0]": ("input", "west", "M4", 460.0, 200.0)}),
        "unknown_budgets": ("Port budgets with a port that the partition lacks",
                            {**BUDGETS, "act_in_data[1]": ("input", "west", "M4", 460.0, 15.0)}),
        "unbudgeted_budgets": ("Port budgets without act_out_data[0]",
                               {"act_in_data[0]": BUDGETS["act_in_data[0]"]}),
    }
    for name, (description, budgets) in tables.items():
        (HERE / f"{name}.csv").write_text(
            budget_table((f"{name}.csv", f"{description}, generated by make_cases.py"), budgets))

    cases = {"reference": (2, 0, "clk"), "setup_miss": (150, 0, "clk"), "hold_miss": (0, 24, "clk"),
             "hold_only_miss": (2, 6, "clk"), "unclocked": (2, 0, "act_valid")}
    for name, (data_buffers, clock_buffers, capture_clock) in cases.items():
        design = top(data_buffers, clock_buffers, capture_clock)
        (HERE / f"{name}_top.v").write_text(
            design.verilog((f"{name}_top.v", f"Top of the {name} case, generated by make_cases.py")))
        (HERE / f"{name}_top.spef").write_text(
            design.spef((f"{name}_top.spef", f"Top parasitics of the {name} case, generated by make_cases.py")))


if __name__ == "__main__":
    main()
