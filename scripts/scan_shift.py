#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

# Liberty groups and threshold flavours that the flow maps to
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]

# Yosys leaves the clock gate out when it reads the Liberty, because its
# statetable has no equivalent there. The project's own models stand in for
# it and for the SRAMs.
OWN_MODELS = {
    "ICGx1_ASAP7_75t_R": "tb/models/ICGx1_ASAP7_75t_R.sv",
    "fakeram_256x128": "tb/models/fakeram_256x128.sv",
    "fakeregfile_128x64": "tb/models/fakeregfile_128x64.sv",
}

SCAN_FLOP = re.compile(r"^SDFH")
SINGLE_INPUT = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed"}


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port name -> (direction, bits)
        self.vectors = {}     # declared vector -> bits, most significant first
        self.instances = {}   # instance -> (master, {pin bit: net})
        self.aliases = []     # (net, net) from assign


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "x" * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"<const{bit}>" for bit in bits]


def parse_netlist(path):
    with open(path) as source:
        tokens = TOKEN.findall(strip_comments(source.read()))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected '{value}' near token {position} ('{tokens[position]}')")
        position += 1

    def name_at():
        nonlocal position
        token = tokens[position]
        position += 1
        return token[1:] if token.startswith("\\") else token

    def parse_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position])
        position += 1
        if tokens[position] == ":":
            position += 1
            lsb = int(tokens[position])
            position += 1
        else:
            lsb = msb
        expect("]")
        return msb, lsb

    def expand(base, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += parse_expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        escaped = token.startswith("\\")
        base = name_at()
        if not escaped and tokens[position] == "[":
            msb, lsb = parse_range()
            return expand(base, msb, lsb)
        if not escaped and base in module.vectors:
            return list(module.vectors[base])
        return [base]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(name_at())
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = parse_range()
                while True:
                    escaped = tokens[position].startswith("\\")
                    name = name_at()
                    bits = expand(name, msb, lsb) if msb is not None else [name]
                    if msb is not None and not escaped:
                        module.vectors[name] = bits
                    if keyword != "wire":
                        module.ports[name] = (keyword, bits)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = parse_expression(module)
                expect("=")
                right = parse_expression(module)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            else:
                master = name_at()
                if tokens[position] == "#":
                    raise CheckError(f"{path}: parameterized instance of {master} is not supported")
                instance = name_at()
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = name_at()
                    expect("(")
                    bits = [] if tokens[position] == ")" else parse_expression(module)
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances[instance] = (master, pins)
        position += 1
    return modules


def port_directions(path):
    """Directions of the ports of every module in a model file."""
    with open(path) as source:
        text = strip_comments(source.read())
    result = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                       match.group(2)):
            words = re.sub(r"\[[^\]]*\]", " ", declaration.group(2)).replace(",", " ").split()
            for word in words:
                if word not in KEYWORDS:
                    directions[word] = declaration.group(1)
        result[match.group(1)] = directions
    return result


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, module, directions):
        self.module = module
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.loads = {}
        self.outputs = {}
        for instance, (master, pins) in module.instances.items():
            master_directions = directions[master]
            for pin, net in pins.items():
                direction = master_directions.get(pin.split("[")[0])
                if direction is None:
                    raise CheckError(f"{module.name}: {master} has no pin {pin} (instance {instance})")
                if direction == "input":
                    self.loads.setdefault(find(net), []).append((instance, pin))
                else:
                    self.outputs[(instance, pin)] = find(net)
        self.port_of = {}
        if "scan_out" in module.ports:
            for bit in module.ports["scan_out"][1]:
                self.port_of[find(bit)] = bit

    def net(self, instance, pin):
        return self.outputs.get((instance, pin))

    def net_of(self, instance, pin):
        """The net on any pin of an instance."""
        net = self.module.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def scan_flops(self):
        return [name for name, (master, _) in self.module.instances.items() if SCAN_FLOP.match(master)]

    def follow(self, net):
        """Next chain element reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_of:
                found.append(("port", self.port_of[net], parity))
            for instance, pin in self.loads.get(net, []):
                master = self.module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif master == "tkr_part" and pin.startswith("scan_in["):
                    found.append(("part", (instance, int(pin[8:-1])), parity))
                elif SINGLE_INPUT.match(master):
                    output = self.net(instance, "Y")
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTING.match(master))))
        return found


def scan_port_loads(graph, chain_count):
    """Every load that scan_in and scan_en reach. Returns the problems found.

    Mode func holds scan_en at 0 and takes scan_in out of timing
    (tkr_top.sdc). That holds only where each scan_in bit reaches nothing
    but SI pins of scan flops (or the scan_in pins of a partition), through
    buffers and inverters, and where every scan flop's SE pin is driven from
    scan_en the same way, so that SE = 0 selects D."""
    problems = []
    module = graph.module
    for chain in range(chain_count):
        pending = [graph.find(f"scan_in[{chain}]")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in graph.loads.get(net, []):
                master = module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    continue
                if master == "tkr_part" and pin.startswith("scan_in["):
                    continue
                if SINGLE_INPUT.match(master):
                    output = graph.net(instance, "Y")
                    if output is not None:
                        pending.append(output)
                    continue
                problems.append(f"scan_in[{chain}] reaches {pin} of {instance} ({master}), not an SI pin")
    enable = graph.find("scan_en")
    drivers = {net: instance for (instance, pin), net in graph.outputs.items()}
    for name in graph.scan_flops():
        net = graph.net_of(name, "SE")
        for _ in range(64):
            if net is None or net == enable or net not in drivers:
                break
            driver = drivers[net]
            master = module.instances[driver][0]
            if not SINGLE_INPUT.match(master) or INVERTING.match(master):
                break
            net = graph.net_of(driver, "A")
        if net != enable:
            problems.append(f"SE of {name} is not driven from scan_en through buffers")
    return problems


def trace_chains(graph, chain_count, part_chains=None):
    """Follow each chain from scan_in[i] and return its flops, length and parity."""
    chains = []
    problems = []
    on_chain = set()
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        net = graph.find(start)
        flops = []
        length = 0
        parity = 0
        visited = set()
        end = None
        while True:
            found = graph.follow(net)
            if len(found) != 1:
                where = f"at the QN of {flops[-1]}" if flops else f"at {start}"
                if not found:
                    problems.append(f"chain {chain} stops {where}, after {length} flops")
                else:
                    names = ", ".join(str(item[1]) for item in found[:4])
                    problems.append(f"chain {chain} forks {where} to {names}")
                break
            kind, item, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                end = item
                break
            if item in visited:
                problems.append(f"chain {chain} loops at {item}")
                break
            visited.add(item)
            if kind == "flop":
                flops.append(item)
                on_chain.add(item)
                length += 1
                parity ^= 1
                net = graph.net(item, "QN")
                if net is None:
                    problems.append(f"chain {chain}: QN of {item} drives nothing")
                    break
            else:
                instance, index = item
                inner = part_chains[index]
                length += inner["length"]
                parity ^= inner["parity"]
                flops.append(f"{instance}/chain {index}")
                net = graph.net(instance, f"scan_out[{inner['end_index']}]")
                if net is None:
                    problems.append(f"chain {chain}: scan_out of {instance} drives nothing")
                    break
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} from {start} ends at {end}")
        chains.append({"length": length, "parity": parity, "flops": flops, "end": end,
                       "end_index": int(end[9:-1]) if end else chain, "complete": end is not None})

    missing = [name for name in graph.scan_flops() if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops of {graph.module.name} on no chain, first {missing[0]}")
    return chains, problems


def read_chain_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[fields[2]] = int(fields[4])
    if not lengths:
        raise CheckError(f"{path}: no chain lines")
    return lengths


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def netlist_from(netlist, odb, work, name):
    """The netlist, or one written from the database when a database is given."""
    if not odb:
        if not netlist or not os.path.isfile(netlist):
            raise CheckError(f"no {name} netlist at {netlist}")
        return netlist
    if not os.path.isfile(odb):
        raise CheckError(f"no {name} database at {odb}")
    written = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"write_{name}.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {odb}\nwrite_verilog {written}\n")
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    if run(["openroad", "-no_init", "-exit", script], os.path.join(work, f"write_{name}.log")) != 0 \
            or not os.path.isfile(written):
        raise CheckError(f"openroad could not write {written} from {odb}")
    say(f"{name} netlist written from {odb}")
    return written


def cell_library(work):
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(name for name in os.listdir(LIBERTY_DIR)
                           if name.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_"))
            if not found:
                raise CheckError(f"no {group} {flavour} TT Liberty in {LIBERTY_DIR}")
            libraries.append(os.path.join(LIBERTY_DIR, found[0]))
    cells = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    if run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], os.path.join(work, "cells.log")) != 0:
        raise CheckError("yosys could not read the Liberty files")
    return cells


def stub_physical_cells(modules, directions, work):
    """Empty modules for physical-only cells, which have no model and no pins."""
    masters = {}
    for module in modules:
        for master, pins in module.instances.values():
            masters.setdefault(master, 0)
            masters[master] += len(pins)
    stubs = []
    for master, pin_count in sorted(masters.items()):
        if master in directions:
            continue
        if pin_count:
            raise CheckError(f"no simulation model for {master}")
        stubs.append(master)
        directions[master] = {}
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as output:
        output.write("// Generated by scripts/scan_shift.py: physical-only cells\n")
        for master in stubs:
            output.write(f"module {master}; endmodule\n")
    return path


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(bench, sources, chains, margin, seed, work):
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    chain_count = len(chains)
    longest = max(chain["length"] for chain in chains)
    pattern_length = longest + margin
    cycles = pattern_length + longest
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(chain_count)] for _ in range(cycles)]
    pattern_file = os.path.join(work, "pattern.txt")
    capture_file = os.path.join(work, "capture.txt")
    with open(pattern_file, "w") as output:
        for word in pattern:
            output.write("".join(str(bit) for bit in reversed(word)) + "\n")
    if os.path.exists(capture_file):
        os.remove(capture_file)

    top = os.path.splitext(os.path.basename(bench))[0]
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    started = time.time()
    # The data-flow optimizer took most of the conversion time on the
    # assembled top and is left out.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-fno-dfg", "--top-module", top, "--Mdir", objects,
               "--build-jobs", "2", "-CFLAGS", "-O1", "-I" + os.path.dirname(bench), bench] + sources
    if run(command, os.path.join(work, "verilator.log")) != 0:
        raise CheckError(f"verilator could not build the bench (log {work}/verilator.log)")
    built = time.time()
    status = run([os.path.join(objects, "V" + top), f"+pattern={pattern_file}", f"+capture={capture_file}",
                  f"+cycles={cycles}"], os.path.join(work, "simulation.log"))
    finished = time.time()
    if status != 0:
        raise CheckError(f"the bench ended with status {status} (log {work}/simulation.log)")

    with open(capture_file) as capture:
        lines = [line.strip() for line in capture if line.strip()]
    if len(lines) != cycles + 1:
        raise CheckError(f"{len(lines)} capture lines, expected {cycles + 1}")
    captured = []
    for line in lines:
        if len(line) != chain_count or set(line) - set("01"):
            raise CheckError(f"capture line '{line}' is not {chain_count} known bits")
        captured.append([int(bit) for bit in reversed(line)])

    # Bit j of the pattern leaves chain c at capture j + length, inverted
    # once for each QN and inverter on the way.
    results = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        errors = []
        for bit in range(pattern_length):
            expected = pattern[bit][index] ^ chain["parity"]
            seen = captured[bit + length][index]
            if seen != expected:
                errors.append(bit)
        results.append({"compared": pattern_length, "errors": errors})
    return results, built - started, finished - built


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def check_chains(label, chains, report, offset):
    """Lengths against the flow's report. Returns the problems found."""
    problems = []
    for index, chain in enumerate(chains):
        number = index + offset
        port = f"scan_in[{number}]"
        if report is not None:
            if port not in report:
                problems.append(f"{label} chain {number}: {port} not in the flow's report")
            elif chain["complete"] and report[port] != chain["length"]:
                problems.append(f"{label} chain {number}: {chain['length']} flops traced, "
                                f"{report[port]} in the flow's report")
            if not chain["complete"] and port in report:
                chain["length"] = report[port]
                chain["parity"] = report[port] % 2
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlists")
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--part-netlist", default="")
    parser.add_argument("--part-odb", default="")
    parser.add_argument("--part-chains", default="", help="the partition flow's scan_chains.txt")
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--top-odb", default="")
    parser.add_argument("--top-chains", default="", help="the top flow's scan_chains.txt")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    problems = []
    try:
        part_netlist = netlist_from(args.part_netlist, args.part_odb, args.work, "tkr_part")
        top_netlist = None
        if args.level == "top":
            top_netlist = netlist_from(args.top_netlist, args.top_odb, args.work, "tkr_top")
        say(f"partition netlist {part_netlist}")
        if top_netlist:
            say(f"top netlist {top_netlist}")

        # Models
        cells = cell_library(args.work)
        directions = port_directions(cells)
        directions.pop("ICGx1_ASAP7_75t_R", None)
        model_files = []
        for master, path in OWN_MODELS.items():
            path = os.path.join(ROOT, path)
            directions.update({master: port_directions(path)[master]})
            model_files.append(path)

        part_modules = parse_netlist(part_netlist)
        if "tkr_part" not in part_modules:
            raise CheckError(f"{part_netlist} holds no module tkr_part")
        part = part_modules["tkr_part"]
        modules = [part]
        if top_netlist:
            top_modules = parse_netlist(top_netlist)
            if "tkr_top" not in top_modules:
                raise CheckError(f"{top_netlist} holds no module tkr_top")
            top = top_modules["tkr_top"]
            modules.append(top)
            directions["tkr_part"] = {name: direction for name, (direction, _) in part.ports.items()}
        stubs = stub_physical_cells(modules, directions, args.work)

        # Chains
        part_graph = Graph(part, directions)
        part_chains, found = trace_chains(part_graph, 2)
        problems += [f"tkr_part: {problem}" for problem in found]
        found = scan_port_loads(part_graph, 2)
        problems += [f"tkr_part: {problem}" for problem in found]
        if not found:
            say("tkr_part: scan_in reaches only SI pins, and every SE comes from scan_en")
        part_report = read_chain_report(args.part_chains) if args.part_chains else None
        problems += check_chains("tkr_part", part_chains, part_report, 0)
        chains = part_chains
        if top_netlist:
            if not all(chain["complete"] for chain in part_chains):
                raise CheckError("the partition's chains are broken, so the top's cannot be traced: "
                                 + "; ".join(problems))
            top_graph = Graph(top, directions)
            chains, found = trace_chains(top_graph, 18, part_chains)
            problems += [f"tkr_top: {problem}" for problem in found]
            found = scan_port_loads(top_graph, 18)
            problems += [f"tkr_top: {problem}" for problem in found]
            if not found:
                say("tkr_top: scan_in reaches only SI and partition scan_in pins, and every SE comes from scan_en")
            top_report = read_chain_report(args.top_chains) if args.top_chains else None
            problems += check_chains("tkr_top", chains[16:], top_report, 16)
            for index in range(16):
                if not chains[index]["complete"]:
                    chains[index]["length"] = part_chains[index % 2]["length"]
                    chains[index]["parity"] = part_chains[index % 2]["parity"]

        for index, chain in enumerate(chains):
            say(f"chain {index}: {chain['length']} flops, "
                f"{'inverting' if chain['parity'] else 'non-inverting'}"
                f"{'' if chain['complete'] else ', trace incomplete'}")
        if any(chain["length"] == 0 for chain in chains):
            raise CheckError("a chain has no known length, so it cannot be simulated: " + "; ".join(problems))

        # Simulation
        bench = os.path.join(ROOT, "tb/scan", f"tkr_{args.level}_scan_tb.sv")
        sources = [cells, stubs] + model_files + [part_netlist] + ([top_netlist] if top_netlist else [])
        results, build_time, run_time = simulate(bench, sources, chains, args.margin, args.seed, args.work)
        for index, result in enumerate(results):
            errors = result["errors"]
            if errors:
                problems.append(f"chain {index}: {len(errors)} of {result['compared']} bits wrong at scan_out, "
                                f"first pattern bit {errors[0]}")
            else:
                say(f"chain {index}: {result['compared']} bits compared at scan_out[{index}], all equal")
        say(f"Verilator build {build_time:.0f} s, simulation {run_time:.0f} s")
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        say(f"error: {problem}")
    elapsed = time.time() - started
    if problems:
        say(f"FAIL {args.level}, {len(problems)} errors, {elapsed:.0f} s")
        return 1
    say(f"PASS {args.level}, {len(chains)} chains, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
