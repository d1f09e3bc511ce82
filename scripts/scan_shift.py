#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def constant_bits(token):
    width, rest = token.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if any(c in "xz" for c in digits.lower()):
        return [("const", "x")] * int(width)
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [("const", str((value >> bit) & 1)) for bit in reversed(range(int(width)))]


def parse_verilog(path):
    with open(path) as handle:
        return parse_text(handle.read(), path)


def parse_text(text, path="model"):
    stream = list(tokens(text))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected '{expected}', found '{token}' (token {position})")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bit_range():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        # bits, most significant first
        token = peek()
        if token in (")", ","):
            return []
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        take()
        if "'" in token:
            return constant_bits(token)
        signal = name(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [(signal, index) for index in range(high, low + step, step)]
            take("]")
            return [(signal, high)]
        span = module.range.get(signal)
        if span is None:
            return [(signal, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(signal, index) for index in range(msb, lsb + step, step)]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(name(take()))
        modules[module.name] = module
        if peek() == "(":
            take("(")
            direction, span = None, None
            while peek() != ")":
                token = take()
                if token in ("input", "output", "inout"):
                    direction, span = token, None
                elif token == "[":
                    position -= 1
                    span = bit_range()
                elif token not in (",", "wire", "reg", "logic", "signed"):
                    port = name(token)
                    module.ports.append(port)
                    if direction:
                        module.direction[port] = direction
                        if span:
                            module.range[port] = span
            take(")")
        take(";")
        while peek() != "endmodule":
            token = take()
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                while peek() in ("wire", "reg", "logic", "signed"):
                    take()
                span = bit_range()
                while True:
                    signal = name(take())
                    if span is not None:
                        module.range[signal] = span
                    if token in ("input", "output", "inout"):
                        module.direction[signal] = token
                    while peek() not in (",", ";"):
                        take()
                    if take() == ";":
                        break
            elif token == "assign":
                start = position
                try:
                    target = expression(module)
                    take("=")
                    source = expression(module)
                    take(";")
                    module.assigns += list(zip(target, source))
                except (SyntaxError, ValueError, IndexError):
                    # expressions in cell models are skipped
                    position = start
                    while take() != ";":
                        pass
            elif token in ("always", "initial", "specify", "function", "task", "primitive"):
                # only the ports of behavioural models are read
                while peek() != "endmodule":
                    take()
            elif re.match(r"^[A-Za-z_\\]", token):
                instance = Instance(name(token), None)
                if peek() == "#":
                    raise SyntaxError(f"{path}: parameterised instance of {instance.cell}")
                instance.name = name(take())
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take()
                        continue
                    take(".")
                    pin = name(take())
                    take("(")
                    instance.pins[pin] = expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
    return modules


def port_bits(module, port):
    span = module.range.get(port)
    if span is None:
        return [(port, None)]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [(port, index) for index in range(msb, lsb + step, step)]


def bit_name(bit):
    signal, index = bit
    return signal if index is None else f"{signal}[{index}]"


def parse_bit(text):
    match = re.match(r"^(.*)\[(\d+)\]$", text)
    return (match.group(1), int(match.group(2))) if match else (text, None)


class Netlist:
    def __init__(self, top, cells):
        self.top = top
        alias = dict(top.assigns)

        def resolve(bit):
            hops = 0
            while bit in alias and hops < 100:
                bit, hops = alias[bit], hops + 1
            return bit

        self.resolve = resolve
        self.ports_on = {}
        for port in top.ports:
            if top.direction.get(port) == "output":
                for bit in port_bits(top, port):
                    self.ports_on.setdefault(resolve(bit), set()).add(bit)
        self.loads = {}
        self.pins = {}
        for instance in top.instances:
            cell = cells.get(instance.cell)
            pins = self.pins[instance.name] = {}
            for pin, bits in instance.pins.items():
                direction = cell.direction.get(pin) if cell else None
                span = cell.range.get(pin) if cell else None
                for position, bit in enumerate(bits):
                    index = None if span is None else span[0] - position if span[0] >= span[1] else span[0] + position
                    net = resolve(bit)
                    pins[(pin, index)] = net
                    if direction == "input":
                        self.loads.setdefault(net, []).append((instance, pin, index))


class ChainError(Exception):
    pass


def trace_chain(netlist, scan_in, scan_out, blocks):
    net = netlist.resolve(scan_in)
    stages = []
    inversions = 0
    visited = set()
    entered = []
    while True:
        ends = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, parity = frontier.pop()
            for port in netlist.ports_on.get(current, ()):
                if port[0] == scan_out[0]:
                    ends.append(("port", port, parity))
            for instance, pin, index in netlist.loads.get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    ends.append(("flop", instance, parity))
                elif instance.cell in blocks and pin == "scan_in":
                    ends.append(("block", (instance, index), parity))
                elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                    target = netlist.pins[instance.name].get(("Y", None))
                    if target is not None and target not in seen:
                        seen.add(target)
                        frontier.append((target, parity ^ (1 if INVERTER.match(instance.cell) else 0)))
        where = stages[-1] if stages else bit_name(scan_in)
        if not ends:
            raise ChainError(f"after {len(stages)} stages ({where}) the chain reaches no scan input and no {scan_out[0]} bit")
        if len(ends) > 1:
            names = ", ".join(bit_name(item) if kind == "port" else getattr(item, "name", None) or item[0].name
                              for kind, item, _ in ends)
            raise ChainError(f"after {len(stages)} stages ({where}) the chain forks to {names}")
        kind, item, parity = ends[0]
        inversions += parity
        if kind == "port":
            return stages, inversions, item, entered
        if kind == "flop":
            if item.name in visited:
                raise ChainError(f"the chain loops back to {item.name}")
            visited.add(item.name)
            stages.append(item.name)
            inversions += 1
            net = netlist.pins[item.name].get(("QN", None))
            if net is None:
                raise ChainError(f"scan flop {item.name} has no QN net")
            continue
        instance, index = item
        chain = blocks[instance.cell].get(index)
        if chain is None:
            raise ChainError(f"block {instance.name} has no chain record for scan_in[{index}]")
        entered.append((instance.name, index))
        stages += [f"{instance.name}/{flop}" for flop in chain["flops"]]
        inversions += chain["inversions"]
        net = netlist.pins[instance.name].get(("scan_out", index))
        if net is None:
            raise ChainError(f"block {instance.name} leaves scan_out[{index}] open")


def load_records(paths):
    chains = []
    for path in paths:
        with open(path) as handle:
            for chain in json.load(handle)["chains"]:
                chain["flops"] = [flop.replace("\\", "") for flop in chain["flops"]]
                chain["in_bit"] = parse_bit(chain["scan_in"])
                chain["out_bit"] = parse_bit(chain["scan_out"])
                chains.append(chain)
    return chains


def run(command, log, cwd=None, timeout=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL {command[0]} ran out of its {timeout} s (see {log})")
    except FileNotFoundError:
        sys.exit(f"FAIL {command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-3000:]
        sys.exit(f"{tail}\nFAIL {os.path.basename(command[0])} returned {result.returncode} (see {log})")


def write_netlist(database, netlist, work, threads):
    stem = os.path.join(work, "write_" + os.path.splitext(os.path.basename(netlist))[0])
    with open(stem + ".tcl", "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_verilog {{{os.path.abspath(netlist)}}}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(threads), stem + ".tcl"], stem + ".log")
    print(f"{netlist} written from {database}")


LIBERTY = re.compile(r'(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{|\b(direction|function|clocked_on|next_state'
                     r'|clear|preset|data_in|enable)\s*:\s*"?([^";]*)"?\s*;|([{}])')


def liberty_expression(text):
    # in Liberty ! and ' negate, * & and a space mean and, + and | mean or
    out = []
    previous = None
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text):
        operand = re.match(r"^[A-Za-z_01(!]", token)
        if operand and previous is not None and (re.match(r"^[A-Za-z_0-9]", previous) or previous in (")", "'")):
            out.append("&")
        if token == "'":
            out.append("^1'b1")
        else:
            out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


def edge(expression):
    match = re.match(r"^\s*!\s*([A-Za-z_]\w*)\s*$", expression)
    if match:
        return f"negedge {match.group(1)}", f"!{match.group(1)}"
    match = re.match(r"^\s*([A-Za-z_]\w*)\s*$", expression)
    if match:
        return f"posedge {match.group(1)}", match.group(1)
    raise ValueError(f"unsupported clock or reset expression '{expression}'")


def liberty_cells(text):
    cells = {}
    stack = []
    cell = None
    group = None
    for match in LIBERTY.finditer(text):
        kind, argument, key, value, brace = match.groups()
        if kind:
            parent = stack[-1] if stack else ""
            stack.append(kind)
            if kind == "cell":
                cell = {"name": argument.strip().strip('"'), "pins": {}, "storage": None}
                cells[cell["name"]] = cell
            elif cell is not None and kind == "pin" and parent == "cell":
                group = cell["pins"].setdefault(argument.strip().strip('"'), {})
            elif cell is not None and kind in ("ff", "latch", "statetable") and parent == "cell":
                cell["storage"] = group = {"kind": kind, "states": [n.strip().strip('"') for n in argument.split(",")]}
            else:
                stack[-1] = ""
        elif brace == "{":
            stack.append("")
        elif brace == "}":
            closed = stack.pop() if stack else ""
            if closed == "cell":
                cell = None
            if closed in ("pin", "ff", "latch", "statetable"):
                group = None
        elif key and group is not None and stack and stack[-1] in ("pin", "ff", "latch", "statetable"):
            group[key] = value.strip()
    return cells


def cell_model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    internal = [pin for pin, data in pins.items() if data.get("direction") == "internal"]
    storage = cell["storage"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    body = []
    if storage and storage["kind"] == "ff":
        state, inverse = storage["states"]
        clock, _ = edge(storage["clocked_on"])
        events = [clock]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in storage:
                event, condition = edge(storage[key])
                events.append(event)
                branches.append(f"if ({condition}) {state} <= {value};")
        next_state = liberty_expression(storage["next_state"])
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  always @({' or '.join(events)})")
        body.append("    " + " else ".join(branches + [f"{state} <= {next_state};"]))
    elif storage and storage["kind"] == "latch":
        state, inverse = storage["states"]
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append("  always @*")
        body.append(f"    if ({liberty_expression(storage['enable'])}) {state} = {liberty_expression(storage['data_in'])};")
    elif storage or internal:
        return None
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            return None
        body.append(f"  assign {pin} = {liberty_expression(function)};")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n"


def cell_library(platform, names, work):
    # functions and storage groups from the kit's Liberty
    liberty = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*")))
    if not liberty:
        sys.exit(f"FAIL no Liberty under {platform}/lib/NLDM")
    library = os.path.join(work, "cells.v")
    stamp = library + ".list"
    listing = "\n".join(liberty + sorted(names) + [hashlib.sha256(open(__file__, "rb").read()).hexdigest()])
    if os.path.exists(library) and os.path.exists(stamp) and open(stamp).read() == listing:
        return library
    models = {}
    wanted = set(names)
    for path in liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"\bcell\s*\(", text)] + [len(text)]
        for begin, end in zip(starts, starts[1:]):
            name = re.match(r'cell\s*\(\s*"?([^")]+)', text[begin:begin + 200]).group(1).strip()
            if name not in wanted or name in models:
                continue
            for cell in liberty_cells(text[begin:end]).values():
                model = cell_model(cell)
                if model:
                    models[cell["name"]] = model
    with open(library, "w") as handle:
        handle.write("\n".join(models[name] for name in sorted(models)))
    with open(stamp, "w") as handle:
        handle.write(listing)
    return library


CLOCK_GATE = """module {cell} (input CLK, input ENA, input SE, output GCLK);
  reg latched;
  always @(CLK or ENA or SE)
    if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
"""


def shell_modules(modules, cells, path):
    # Liberty gives clock gates no function, and taps and fillers have no pins
    lines = []
    for module in modules:
        for cell in sorted({instance.cell for instance in module.instances}):
            if cell in cells:
                continue
            if re.match(r"^ICGx", cell):
                lines.append(CLOCK_GATE.format(cell=cell))
            elif not any(instance.pins for instance in module.instances if instance.cell == cell):
                lines.append(f"module {cell} ();\nendmodule\n")
            else:
                continue
            cells.update(parse_text(lines[-1]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def stand_in(cell, records, instances, clock, path):
    # the block's other outputs are left undriven
    pins = {}
    for instance in instances:
        for pin, bits in instance.pins.items():
            pins[pin] = max(pins.get(pin, 0), len(bits))
    if clock not in pins:
        sys.exit(f"FAIL block {cell} has no pin {clock}")
    header = []
    for pin, width in sorted(pins.items()):
        direction = "output" if pin == "scan_out" else "input"
        header.append(f"  {direction} wire {'[%d:0] ' % (width - 1) if width > 1 else ''}{pin}")
    lines = [f"module {cell} (", ",\n".join(header), ");"]
    for index, chain in sorted(records.items()):
        length = chain["length"]
        lines.append(f"  reg [{length}:0] chain_{index};")
        lines.append(f"  always @(posedge {clock}) chain_{index}[{length}:1] <= chain_{index}[{length - 1}:0];")
        lines.append(f"  assign chain_{index}[0] = scan_in[{index}];")
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{length}] ^ 1'b{chain['inversions'] % 2};")
    lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def lfsr_bits(seed, count):
    state = (seed * 0x9E3779B1 | 1) & 0xFFFFFFFF
    bits = []
    for _ in range(count):
        feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) | feedback) & 0xFFFFFFFF
        bits.append(feedback)
    return bits


def pattern(number, length, cycles):
    # 1100 fills the chain, a marker with the chain's number follows, then a pseudo-random tail
    marker = [1, 1, 1, 0, 0, 0, 1, 0] + [(number >> bit) & 1 for bit in reversed(range(8))]
    bits = ([1, 1, 0, 0] * (length // 4 + 1))[:length] + marker
    return bits + lfsr_bits(number + 1, max(0, cycles - len(bits)))


def harness(top, chains, clocks, holds, cycles, stimulus, work):
    scan_inputs = {chain["in_bit"][0] for chain in chains}
    scan_outputs = {chain["out_bit"][0] for chain in chains}
    width = len(chains)
    lines = ["module scan_tb (input clock, input [%d:0] chain_in, output [%d:0] chain_out);" % (width - 1, width - 1)]
    connections = []
    for port in top.ports:
        span = top.range.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        direction = top.direction.get(port)
        if direction == "output":
            if port in scan_outputs:
                lines.append(f"  wire {declared}{port};")
                connections.append(f".{port}({port})")
            else:
                connections.append(f".{port}()")
            continue
        if port in clocks:
            lines.append(f"  wire {port} = clock;")
        elif port in holds:
            lines.append(f"  wire {declared}{port} = {holds[port]};")
        elif port not in scan_inputs:
            lines.append(f"  wire {declared}{port} = '0;")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    used = {chain["in_bit"] for chain in chains}
    for port in sorted(scan_inputs):
        for bit in port_bits(top, port):
            if bit not in used:
                lines.append(f"  assign {bit_name(bit)} = 1'b0;")
    for number, chain in enumerate(chains):
        lines.append(f"  assign {bit_name(chain['in_bit'])} = chain_in[{number}];")
        lines.append(f"  assign chain_out[{number}] = {bit_name(chain['out_bit'])};")
    lines.append(f"  {top.name} dut (\n    {(',' + chr(10) + '    ').join(connections)});")
    lines.append("endmodule\n")
    with open(os.path.join(work, "scan_tb.v"), "w") as handle:
        handle.write("\n".join(lines))

    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[number][cycle]) for number in range(width)) + "\n")

    # the chains' inputs change with the clock low, and outputs are sampled before its rising edge
    word = "uint64_t" if width <= 64 else None
    if word is None:
        sys.exit("FAIL more than 64 chains")
    main = f"""#include "Vscan_tb.h"
#include "verilated.h"
#include <cstdint>
#include <fstream>
#include <string>

int main(int argc, char** argv) {{
  VerilatedContext context;
  context.randReset(2);
  context.commandArgs(argc, argv);
  Vscan_tb top{{&context}};
  std::ifstream stimulus("stimulus.txt");
  std::ofstream observed("observed.txt");
  std::string line;
  top.clock = 0;
  top.chain_in = 0;
  top.eval();
  while (std::getline(stimulus, line)) {{
    uint64_t bits = 0;
    for (int chain = 0; chain < {width}; ++chain)
      if (line[chain] == '1') bits |= uint64_t(1) << chain;
    top.chain_in = bits;
    top.eval();
    uint64_t out = top.chain_out;
    for (int chain = 0; chain < {width}; ++chain)
      observed << ((out >> chain) & 1 ? '1' : '0');
    observed << '\\n';
    top.clock = 1;
    top.eval();
    top.clock = 0;
    top.eval();
  }}
  top.final();
  return 0;
}}
"""
    with open(os.path.join(work, "scan_main.cpp"), "w") as handle:
        handle.write(main)


def simulate(sources, work, timeout, threads):
    sources = [os.path.abspath(source) for source in sources]
    trace = os.path.join(work, "observed.txt")
    if os.path.exists(trace):
        os.remove(trace)
    build = os.path.abspath(os.path.join(work, "obj"))
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--build", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_tb", "-j", str(threads), "--x-initial", "unique", "-fno-dfg",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", build, "-o", "scan_sim"] + sources + [os.path.abspath(os.path.join(work, "scan_main.cpp"))]
    run(command, os.path.join(work, "build.log"), timeout=timeout)
    run([os.path.join(build, "scan_sim")], os.path.join(work, "sim.log"), cwd=work, timeout=timeout)
    if not os.path.exists(trace):
        sys.exit(f"FAIL the simulation wrote no {trace}")
    with open(trace) as handle:
        return [line.strip() for line in handle if line.strip()]


def explain(column, stimulus, cycles, names):
    tail = 64
    values = column[cycles - tail:]
    if all(value == values[0] for value in values):
        return f"stuck at {values[0]}"
    for source, bits in enumerate(stimulus):
        for delay in range(cycles - tail + 1):
            for polarity in (0, 1):
                if all(values[i] == str(bits[cycles - tail + i - delay] ^ polarity) for i in range(tail)):
                    return f"follows {names[source]} after {delay} stages, {'inverted' if polarity else 'not inverted'}"
    return "follows no chain's input at any delay"


def cut_chain(netlist, chain, work):
    flop = chain["flops"][len(chain["flops"]) // 2]
    with open(netlist) as handle:
        text = handle.read()
    escaped = "\\" + flop if re.search(r"[^A-Za-z0-9_$]", flop) else flop
    found = re.search(r"^\s*\S+\s+" + re.escape(escaped) + r"\s+\(", text, re.M)
    if not found:
        sys.exit(f"FAIL flop {flop} not found in {netlist}")
    start, end = found.start(), text.find(";", found.start())
    body = text[start:end]
    cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
    if cut == body:
        sys.exit(f"FAIL flop {flop} has no SI connection")
    path = os.path.join(work, "cut_" + os.path.basename(netlist))
    with open(path, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"cut {chain['scan_in']} -> {chain['scan_out']}: SI of {flop} tied to 0 in {path}")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="OpenROAD database to write the netlist from")
    parser.add_argument("--netlist", required=True, help="netlist to check, written here when --db is given")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", default=[], help="chain record of the level's own chains")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=RECORD[=NETLIST or DATABASE]: a hardened block whose chains the level passes through")
    parser.add_argument("--block-clock", default="core_clk", help="shift clock pin of a block's stand-in")
    parser.add_argument("--pass-through", help="IN:OUT ports whose remaining bits carry the blocks' chains")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros and clock gates")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, held through the shift")
    parser.add_argument("--cut", type=int, help="tie the scan input of the middle flop of this chain to 0 first")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # inputs
    if args.db:
        if not os.path.exists(args.db):
            sys.exit(f"FAIL database {args.db} is missing")
        write_netlist(args.db, args.netlist, args.work, args.threads)
    for path in [args.netlist] + args.chains + args.model:
        if not os.path.exists(path):
            sys.exit(f"FAIL {path} is missing")
    chains = load_records(args.chains)
    if not chains and not args.pass_through:
        sys.exit("FAIL no chains to check")

    netlist_path = args.netlist
    if args.cut is not None:
        netlist_path = cut_chain(args.netlist, chains[args.cut], args.work)
    modules = parse_verilog(netlist_path)
    if args.top not in modules:
        sys.exit(f"FAIL {netlist_path} has no module {args.top}")
    top = modules[args.top]

    # blocks from their own netlists, or stand-ins from their chain records
    blocks = {}
    block_sources = []
    block_modules = []
    for text in args.block:
        cell, record, *given = text.split("=")
        if not os.path.exists(record):
            sys.exit(f"FAIL chain record {record} of {cell} is missing")
        blocks[cell] = {chain["in_bit"][1]: chain for chain in load_records([record])}
        if given:
            source = given[0]
            if not os.path.exists(source):
                sys.exit(f"FAIL netlist {source} of {cell} is missing")
            if source.endswith(".odb"):
                source = os.path.join(args.work, f"{cell}.v")
                write_netlist(given[0], source, args.work, args.threads)
            block_modules += list(parse_verilog(source).values())
            block_sources.append(source)
        else:
            instances = [instance for instance in top.instances if instance.cell == cell]
            path = os.path.join(args.work, f"{cell}_stand_in.v")
            stand_in(cell, blocks[cell], instances, args.block_clock, path)
            block_modules += list(parse_verilog(path).values())
            block_sources.append(path)

    # cell models
    cells = {}
    for path in args.model:
        cells.update(parse_verilog(path))
    for module in block_modules:
        cells.setdefault(module.name, module)
    used = {instance.cell for module in [top] + block_modules for instance in module.instances} - set(cells)
    library = cell_library(args.platform, used, args.work)
    cells.update(parse_verilog(library))
    shells = os.path.join(args.work, "shells.v")
    shell_modules([top] + block_modules, cells, shells)
    missing = sorted({instance.cell for module in [top] + block_modules for instance in module.instances
                      if instance.cell not in cells})
    if missing:
        sys.exit(f"FAIL no model for {', '.join(missing)}")
    netlist = Netlist(top, cells)
    print(f"{netlist_path}: {len(top.instances)} instances, read in {time.time() - started:.1f} s")

    # chains of the blocks on the remaining bits of the pass-through ports
    if args.pass_through:
        scan_in, scan_out = args.pass_through.split(":")
        own = {chain["in_bit"] for chain in chains}
        for bit in port_bits(top, scan_in):
            if bit not in own:
                chains.append({"scan_in": bit_name(bit), "scan_out": bit_name((scan_out, bit[1])), "in_bit": bit,
                               "out_bit": (scan_out, bit[1]), "length": None, "inversions": None, "flops": None})
    chains.sort(key=lambda chain: chain["in_bit"][1] if chain["in_bit"][1] is not None else -1)

    failures = []
    netlist_cells = {instance.name: instance.cell for instance in top.instances}

    # trace
    for chain in chains:
        label = f"{chain['scan_in']} -> {chain['scan_out']}"
        try:
            stages, inversions, end, entered = trace_chain(netlist, chain["in_bit"], chain["out_bit"], blocks)
        except ChainError as error:
            failures.append(f"{label}: trace: {error}")
            chain["parity"] = (chain["inversions"] or 0) % 2
            continue
        chain["parity"] = inversions % 2
        notes = []
        if end != chain["out_bit"]:
            notes.append(f"ends on {bit_name(end)}")
        if chain["flops"] is None:
            chain["length"], chain["flops"] = len(stages), stages
            chain["inversions"] = inversions
            if len(entered) != 1:
                notes.append(f"passes {len(entered)} blocks")
            else:
                # block n carries chain c on bit k*n+c, k being its number of chains
                instance, index = entered[0]
                cell = netlist_cells[instance]
                number = re.search(r"\[(\d+)\]", instance)
                if number and chain["in_bit"][1] != len(blocks[cell]) * int(number.group(1)) + index:
                    notes.append(f"enters chain {index} of {instance}")
        if len(stages) != chain["length"]:
            notes.append(f"{len(stages)} stages, the record has {chain['length']}")
        if inversions % 2 != chain["inversions"] % 2:
            notes.append(f"{inversions} inversions, the record has {chain['inversions']}")
        if not notes and stages != chain["flops"]:
            first = next(i for i, (a, b) in enumerate(zip(stages, chain["flops"])) if a != b)
            notes.append(f"order departs from the record at stage {first} ({stages[first]}, not {chain['flops'][first]})")
        if notes:
            failures.append(f"{label}: trace: {'; '.join(notes)}")
        else:
            blocks_note = f" through {stages[0].split('/')[0]}" if "/" in stages[0] else ""
            print(f"trace {label}: {len(stages)} flops{blocks_note}, {inversions} inversions")

    # shift
    longest = max(chain["length"] or 0 for chain in chains)
    cycles = 2 * longest + 64
    holds = dict(text.split("=", 1) for text in args.hold)
    stimulus = [pattern(number, chain["length"] or 0, cycles) for number, chain in enumerate(chains)]
    harness(top, chains, args.clock, holds, cycles, stimulus, args.work)
    sources = [library, shells] + args.model + block_sources + [netlist_path, os.path.join(args.work, "scan_tb.v")]
    simulated = time.time()
    observed = simulate(sources, args.work, args.timeout, args.threads)
    print(f"verilator: built and shifted {cycles} cycles in {time.time() - simulated:.1f} s")
    if len(observed) != cycles:
        failures.append(f"the simulation wrote {len(observed)} of {cycles} cycles")
    else:
        names = [chain["scan_in"] for chain in chains]
        for number, chain in enumerate(chains):
            column = [line[number] for line in observed]
            label = f"{chain['scan_in']} -> {chain['scan_out']}"
            length, parity = chain["length"], chain["parity"]
            polarity = "inverted" if parity else "not inverted"
            if length is None:
                failures.append(f"{label}: simulation: length unknown; output {explain(column, stimulus, cycles, names)}")
                continue
            wrong = [cycle for cycle in range(length, cycles)
                     if column[cycle] != str(stimulus[number][cycle - length] ^ parity)]
            if wrong:
                failures.append(f"{label}: simulation: {len(wrong)} of {cycles - length} bits wrong from cycle {wrong[0]}, "
                                f"expected {length} stages {polarity}; output {explain(column, stimulus, cycles, names)}")
            else:
                print(f"shift {label}: {length} stages, {polarity}, {cycles - length} bits as expected")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} scan shift of {len(chains)} chains of {args.top}, "
          f"{time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
