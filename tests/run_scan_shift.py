#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist, one level at a time."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

CANNOT_RUN = 2
MISMATCH = 1
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "lqp_pkg.sv")


class CannotRun(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"netlist: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.alias = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Reader:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, (None, None))
        return self.ahead

    def take(self, value=None):
        token = self.peek()
        self.ahead = None
        if value is not None and token[1] != value:
            raise CannotRun(f"netlist: expected '{value}', found '{token[1]}'")
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise CannotRun(f"netlist: expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # An expression as a list of bit nets, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d*)'", value)
            width = int(match.group(1)) if match and match.group(1) else 1
            return ["constant"] * width
        if kind not in ("name", "escaped"):
            return []
        self.take()
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take()
        msb = self.number()
        if self.peek()[1] == ":":
            self.take()
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{value}[{msb}]"]


def read_netlist(path, modules):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CannotRun(f"netlist: {error}")
    reader = Reader(text)
    while reader.peek()[0] is not None:
        if reader.take()[1] != "module":
            continue
        module = Module(reader.take()[1])
        reader.skip_to(";")
        read_body(reader, module)
        modules[module.name] = module


def read_body(reader, module):
    while True:
        kind, value = reader.take()
        if value == "endmodule":
            return
        if kind is None:
            raise CannotRun(f"netlist: module {module.name} has no end")
        if value in ("input", "output", "inout", "wire"):
            width = None
            if reader.peek()[1] == "[":
                width = reader.range()
            while True:
                _, name = reader.take()
                if width is not None:
                    module.ranges[name] = width
                if value != "wire":
                    module.direction[name] = value
                if reader.take()[1] == ";":
                    break
        elif value == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            for target, source in zip(left, right):
                if target != source:
                    module.alias[target] = source
        elif kind in ("name", "escaped"):
            instance = Instance(value, None)
            if reader.peek()[1] == "#":
                reader.take()
                reader.take("(")
                depth = 1
                while depth:
                    mark = reader.take()[1]
                    depth += {"(": 1, ")": -1}.get(mark, 0)
            instance.name = reader.take()[1]
            reader.take("(")
            while reader.peek()[1] != ")":
                if reader.take()[1] != ".":
                    continue
                pin = reader.take()[1]
                reader.take("(")
                instance.pins[pin] = reader.expression(module) if reader.peek()[1] != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)
        else:
            reader.skip_to(";")


# Chain tracing

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "CKBUF"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


class Tracer:
    """Follows each chain from a scan_in bit to a scan_out bit through the netlist."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.summaries = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            index = {}
            for instance in module.instances:
                sub = self.modules.get(instance.cell)
                for pin, bits in instance.pins.items():
                    for position, bit in enumerate(bits):
                        name = pin
                        if sub is not None and pin in sub.ranges:
                            msb, lsb = sub.ranges[pin]
                            name = f"{pin}[{msb - position if msb >= lsb else msb + position}]"
                        index.setdefault(module.net(bit), []).append((instance, pin, name))
            self.loads[module.name] = index
        return self.loads[module.name]

    def pin_net(self, module, instance, name):
        sub = self.modules[instance.cell]
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match and match.group(1) in sub.ranges:
            bits = instance.pins.get(match.group(1), [])
            msb, lsb = sub.ranges[match.group(1)]
            position = msb - int(match.group(2)) if msb >= lsb else int(match.group(2)) - msb
            return module.net(bits[position]) if 0 <= position < len(bits) else None
        bits = instance.pins.get(name, [])
        return module.net(bits[0]) if bits else None

    def next_stop(self, module, net):
        loads = self.loads_of(module)
        stops = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.direction.get("scan_out") == "output":
                stops.append(("port", current, inversions))
            for instance, pin, name in loads.get(current, []):
                cell = instance.cell
                if is_scan_flop(cell) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = instance.pins.get("Y", [])
                    if output:
                        flip = 1 if is_inverter(cell) else 0
                        pending.append((module.net(output[0]), inversions ^ flip))
                elif cell in self.modules and name.startswith("scan_in["):
                    stops.append(("block", (instance, name), inversions))
        return stops

    def trace(self, module, start):
        key = (module.name, start)
        if key in self.summaries:
            return self.summaries[key]
        flops = []
        inverters = 0
        net = module.net(start)
        visited = set()
        while True:
            stops = self.next_stop(module, net)
            if len(stops) != 1:
                found = ", ".join(describe(stop) for stop in stops) or "nothing"
                raise TraceError(f"{module.name}: after {len(flops)} flops from {start}, {found}")
            kind, target, inversions = stops[0]
            inverters += inversions
            if kind == "port":
                result = (flops, inverters, target)
                self.summaries[key] = result
                return result
            if kind == "flop":
                if target.name in visited:
                    raise TraceError(f"{module.name}: chain from {start} loops at {target.name}")
                visited.add(target.name)
                flops.append((target.name,))
                output = target.pins.get("QN", [])
                if not output:
                    raise TraceError(f"{module.name}: {target.name} has no QN net")
                net = module.net(output[0])
                continue
            instance, pin = target
            sub = self.modules[instance.cell]
            inner, inner_inverters, out_port = self.trace(sub, pin)
            flops += [(instance.name,) + path for path in inner]
            inverters += inner_inverters
            net = self.pin_net(module, instance, out_port)
            if net is None:
                raise TraceError(f"{module.name}: {instance.name}/{out_port} is not connected")


class TraceError(Exception):
    pass


def describe(stop):
    kind, target, _ = stop
    if kind == "flop":
        return f"SI of {target.name}"
    if kind == "block":
        return f"{target[0].name}/{target[1]}"
    return target


# Chain tables

def read_chain_file(path):
    chains = []
    try:
        with open(path) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                scan_in, scan_out, clock, length = fields
                chains.append((bit_index(scan_in, "scan_in"), bit_index(scan_out, "scan_out"), clock, int(length)))
    except (OSError, ValueError) as error:
        raise CannotRun(f"chain file {path}: {error}")
    return chains


def bit_index(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    if not match:
        raise ValueError(f"'{name}' is not a bit of {port}")
    return int(match.group(1))


def package_constants():
    try:
        with open(PACKAGE) as source:
            text = source.read()
    except OSError as error:
        raise CannotRun(f"package: {error}")
    constants = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    try:
        return {name: int(constants[name]) for name in ("SLICE_CHAINS", "TOP_CLK_CHAINS", "TOP_PCLK_CHAINS")}
    except KeyError as error:
        raise CannotRun(f"package: no constant {error}")


# Every chain of the top: the slices' chains in slice order, then the top's own
def top_chains(slices, slice_chains, own_chains, per_slice):
    chains = []
    for block, owner in enumerate(slices):
        offset = block * per_slice
        for scan_in, scan_out, clock, length in slice_chains:
            chains.append((offset + scan_in, offset + scan_out, clock, length, owner))
    for scan_in, scan_out, clock, length in own_chains:
        chains.append((scan_in, scan_out, clock, length, "top"))
    return chains


# Cell models

CLOCK_GATE = """module {name} (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def kit_sources(kit):
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]
    modules = {}
    primitives = {}
    for path in sources:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise CannotRun(f"cell models: {error}")
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, list(primitives.values())


def write_cells(cells, kit, path):
    kit_modules, primitives = kit_sources(kit)
    parts = ["`timescale 1ns/10ps\n"] + [text + "\n" for text in primitives]
    missing = []
    for cell in sorted(cells):
        # The clock gate model replaces the kit's, whose latch is driven only through its timing checks
        if cell.startswith("ICG"):
            parts.append(CLOCK_GATE.format(name=cell))
            continue
        # The kit models only the R flavour, and L and SL cells have the same function
        model = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if model not in kit_modules:
            missing.append(cell)
            continue
        text = kit_modules[model]
        parts.append(re.sub(rf"^module\s+{model}\b", f"module {cell}", text, count=1) + "\n")
    if missing:
        raise CannotRun(f"cell models: no kit model for {' '.join(missing)}")
    with open(path, "w") as target:
        target.writelines(parts)


# Simulation

def simulate(level, chains, modules, netlists, out, args):
    command = os.environ.get("GATE_SIM", "").strip()
    if not command:
        raise CannotRun("GATE_SIM, the simulator command, is not set")

    cells = set()
    for module in modules.values():
        cells.update(instance.cell for instance in module.instances)
    cells -= set(modules)
    models = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.sv")))
    memories = {os.path.splitext(os.path.basename(path))[0] for path in models}
    cells -= memories
    cell_file = os.path.join(out, "cells.v")
    write_cells(cells, args.kit, cell_file)

    table = os.path.join(out, "chains.txt")
    with open(table, "w") as target:
        for scan_in, scan_out, clock, length, _ in chains:
            clock_code = {"clk": 0, "pclk": 1}[clock]
            target.write(f"{scan_in} {scan_out} {clock_code} {length} {length % 2}\n")

    bench = os.path.join(ROOT, "tb", "scan_shift")
    files = [os.path.join(ROOT, "rtl", "lqp_pkg.sv"), cell_file] + models + netlists
    files += [f"+incdir+{bench}", os.path.join(bench, "scan_shift_check.sv"),
              os.path.join(bench, f"scan_shift_{level}_tb.sv")]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as target:
        target.write("\n".join(files) + "\n")

    log = os.path.join(out, "sim.log")
    run = shlex.split(command) + ["-f", file_list, "--top", f"scan_shift_{level}_tb",
                                  f"+chains={table}", f"+bits={args.bits}", f"+stream_seed={args.seed}"]
    start = time.time()
    with open(log, "w") as target:
        target.write(" ".join(run) + "\n")
        target.flush()
        status = subprocess.run(run, stdout=target, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start

    results = {}
    pattern = re.compile(r"^chain (\d+) .* bits (\d+) errors (\d+) unknown (\d+) first (-?\d+) (PASS|FAIL)")
    verdict = None
    with open(log) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                results[int(match.group(1))] = match.groups()[1:]
            if line.startswith("SCAN SHIFT "):
                verdict = line.split()[2]
    if verdict is None or len(results) != len(chains):
        tail = open(log).read().splitlines()[-15:]
        print("\n".join(tail))
        raise CannotRun(f"the simulation gave no result (exit {status}, {len(results)} chain lines), see {log}")
    return results, verdict, status, seconds, log


def break_netlist(args):
    """Copy of a netlist with the SI nets of two neighbouring flops of one chain swapped."""
    modules = {}
    read_netlist(args.netlist, modules)
    module = modules[args.module]
    flops, _, _ = Tracer(modules).trace(module, f"scan_in[{args.chain}]")
    position = len(flops) // 2
    if len(flops) < 2 or len(flops[position]) != 1 or len(flops[position + 1]) != 1:
        raise CannotRun(f"break: chain {args.chain} has no two neighbouring flops in {args.module}")
    (first,), (second,) = flops[position], flops[position + 1]
    with open(args.netlist) as source:
        text = source.read()
    si_of = {}
    for name in (first, second):
        written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
        pattern = re.compile(r"^\s*SDFH\w+\s+" + re.escape(written) + r"\s*\(.*?;", re.MULTILINE | re.DOTALL)
        match = pattern.search(text)
        if not match:
            raise CannotRun(f"break: instance {name} not found")
        si = re.search(r"\.SI\(([^()]*)\)", match.group(0))
        si_of[name] = (match.start(), match.end(), si)
    pieces = []
    last = 0
    swapped = {first: si_of[second][2].group(1), second: si_of[first][2].group(1)}
    for name in sorted(si_of, key=lambda key: si_of[key][0]):
        start, end, si = si_of[name]
        statement = text[start:end]
        statement = statement[:si.start(1)] + swapped[name] + statement[si.end(1):]
        pieces += [text[last:start], statement]
        last = end
    pieces.append(text[last:])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as target:
        target.write("".join(pieces))
    print(f"chain {args.chain}: SI of {first} and {second} swapped (flops {position + 1} and {position + 2} of {len(flops)})")
    print(f"written {args.out}")


def check(args):
    os.makedirs(args.out, exist_ok=True)
    modules = {}
    start = time.time()
    netlists = [os.path.abspath(args.netlist)]
    read_netlist(args.netlist, modules)
    if args.level == "top":
        if not args.slice_netlist or not args.slice_chains:
            raise CannotRun("the top needs --slice-netlist and --slice-chains")
        netlists.insert(0, os.path.abspath(args.slice_netlist))
        read_netlist(args.slice_netlist, modules)
    name = f"lqp_{args.level}"
    if name not in modules:
        raise CannotRun(f"{args.netlist} has no module {name}")
    dut = modules[name]

    constants = package_constants()
    if args.level == "slice":
        chains = [chain + ("slice",) for chain in read_chain_file(args.chains)]
        wanted = constants["SLICE_CHAINS"]
    else:
        slices = sorted((instance.name for instance in dut.instances if instance.cell == "lqp_slice"),
                        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        chains = top_chains(slices, read_chain_file(args.slice_chains), read_chain_file(args.chains),
                            constants["SLICE_CHAINS"])
        wanted = len(slices) * constants["SLICE_CHAINS"] + constants["TOP_CLK_CHAINS"] + constants["TOP_PCLK_CHAINS"]
    print(f"netlists read in {time.time() - start:.1f} s")

    # Chain count against the ports and the layout constants
    problems = []
    widths = {port: len(dut.bits(port)) for port in ("scan_in", "scan_out")}
    for port, width in widths.items():
        if width != wanted:
            problems.append(f"{port} has {width} bits, {wanted} chains expected")
    if len(chains) != widths["scan_in"]:
        problems.append(f"{len(chains)} chains listed for {widths['scan_in']} scan_in bits")
    for column, port in ((0, "scan_in"), (1, "scan_out")):
        used = sorted(chain[column] for chain in chains)
        if used != list(range(widths[port])):
            problems.append(f"the chain list does not name each {port} bit once")
    if args.level == "top":
        pclk = [chain[0] for chain in chains if chain[2] == "pclk"]
        if pclk != [wanted - 1]:
            problems.append(f"pclk chains on scan_in {pclk}, only scan_in[{wanted - 1}] expected")
    for chain in chains:
        if chain[2] not in ("clk", "pclk"):
            problems.append(f"chain scan_in[{chain[0]}] on unknown clock {chain[2]}")
    if problems:
        for problem in problems:
            print(f"chain count: {problem}")
        print("scan shift: FAIL")
        return MISMATCH

    # Polarity follows the stitching. Each SDFH flop is entered at SI and left at QN, which inverts,
    # while the links and the scan_out buffer do not. The trace confirms this on the netlist.
    start = time.time()
    tracer = Tracer(modules)
    traces = {}
    for scan_in, scan_out, clock, length, owner in chains:
        try:
            flops, inverters, port = tracer.trace(dut, f"scan_in[{scan_in}]")
            if owner in ("slice", "top"):
                stray = [path for path in flops if len(path) != 1]
            else:
                stray = [path for path in flops if path[0] != owner]
            note = f"trace: {len(stray)} flops outside {owner}" if stray else None
            traces[scan_in] = (len(flops), (len(flops) + inverters) % 2, port, note)
        except TraceError as error:
            traces[scan_in] = (None, None, None, str(error))
    print(f"chains traced in {time.time() - start:.1f} s")

    results, verdict, status, seconds, log = simulate(args.level, chains, modules, netlists, args.out, args)

    failed = 0
    print(f"{'chain':>5}  {'scan_in':<13} {'scan_out':<14} {'owner':<9} {'clock':<5} {'length':>6} "
          f"{'polarity':<9} {'traced':>6}  {'bits':>4} {'errors':>6}  result")
    for row, (scan_in, scan_out, clock, length, owner) in enumerate(chains):
        bits, errors, unknown, first, sim_result = results[row]
        traced, parity, port, trace_error = traces[scan_in]
        notes = []
        if sim_result != "PASS":
            notes.append(f"simulation mismatch from shift {first}, {unknown} unknown")
        if trace_error:
            notes.append(trace_error if trace_error.startswith("trace:") else f"trace: {trace_error}")
        if traced is not None:
            if traced != length:
                notes.append(f"trace: {traced} flops")
            if port != f"scan_out[{scan_out}]":
                notes.append(f"trace: ends at {port}")
            if parity != length % 2:
                notes.append("trace: polarity differs from the stitching")
        result = "FAIL" if notes else "PASS"
        failed += result == "FAIL"
        polarity = "inverted" if length % 2 else "true"
        print(f"{row:>5}  scan_in[{scan_in}]".ljust(21) + f"scan_out[{scan_out}]".ljust(15)
              + f"{owner:<9} {clock:<5} {length:>6} {polarity:<9} {traced if traced is not None else '-':>6}  "
              f"{bits:>4} {errors:>6}  {result}" + (f"  ({'; '.join(notes)})" if notes else ""))

    print(f"simulation: {seconds:.1f} s, exit {status}, log {log}")
    print(f"scan shift {args.level}: {len(chains)} chains, {len(chains) - failed} passed, {failed} failed")
    if failed or verdict != "PASS" or status != 0:
        print("scan shift: FAIL")
        return MISMATCH
    print("scan shift: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check", help="shift every chain of one level")
    run.add_argument("--level", choices=("slice", "top"), required=True)
    run.add_argument("--netlist", required=True)
    run.add_argument("--chains", required=True, help="scan_chains.txt of the netlist")
    run.add_argument("--slice-netlist", help="the slice netlist that the top instantiates")
    run.add_argument("--slice-chains", help="scan_chains.txt of that slice")
    run.add_argument("--out", required=True)
    run.add_argument("--bits", type=int, default=256, help="stream bits checked on each chain")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                   "platforms", "asap7", "verilog", "stdcell"))

    broken = commands.add_parser("break", help="copy a netlist with one chain broken")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--module", default="lqp_slice")
    broken.add_argument("--chain", type=int, default=7)
    broken.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "break":
            break_netlist(args)
            return 0
        return check(args)
    except (CannotRun, TraceError) as error:
        print(f"scan shift: cannot run: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
