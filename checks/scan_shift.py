#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py    Scan chain trace and shift testbench generator
# ==========================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path


# --------------------------------------------------------------------------
# Verilog reading
# --------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.X | re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value[0].lower() if value[:1].lower() in "bhdo" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection or assign side, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if kind == "escaped" or self.peek()[1] != "[":
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if span is not None:
                module.ranges[name] = span
            value = self.take()
            if value == ";":
                return
            if value == "=":
                self.skip_to(";")
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        parser = Parser(Path(path).read_text())
        try:
            modules.update(parser.modules())
        except (ValueError, IndexError) as error:
            raise SystemExit(f"{path}: cannot read: {error}")
    return modules


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

class Cell:
    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.kind = "logic"
        self.invert = False
        if {"SI", "SE"} <= set(inputs) and outputs:
            self.kind = "scan"
            self.invert = outputs[0].endswith("N")


MODEL = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*(.*)$", re.S)
FOLLOWER = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(~|!)?\s*\(?\s*(\w+)\s*\)?\s*$")


def read_cells(paths):
    """Pin directions of every model, and which models only buffer or invert."""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for name, header, body in MODEL.findall(text):
            inputs, outputs = [], []
            direction = None
            for item in header.split(","):
                match = DECLARATION.match(item)
                if match:
                    direction = match.group(1)
                    item = match.group(2)
                if direction and item.strip():
                    (inputs if direction == "input" else outputs).append(item.strip().split()[-1])
            statements = []
            for statement in body.split(";"):
                match = DECLARATION.match(statement)
                if match:
                    names = [word.strip() for word in match.group(2).split(",") if word.strip()]
                    (inputs if match.group(1) == "input" else outputs).extend(names)
                elif statement.strip():
                    statements.append(statement)
            cell = Cell(name, inputs, outputs)
            if len(inputs) == 1 and len(outputs) == 1 and len(statements) == 1:
                match = FOLLOWER.match(statements[0])
                if match and match.group(1) == outputs[0] and match.group(3) == inputs[0]:
                    cell.kind = "inverter" if match.group(2) else "buffer"
                    cell.invert = bool(match.group(2))
            cells[name] = cell
    return cells


# --------------------------------------------------------------------------
# Flat connectivity
# --------------------------------------------------------------------------

class Nets:
    """Union of names that one wire carries, across assigns and ports."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while name != root:
            self.parent[name], name = root, self.parent.get(name, name)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Design:
    def __init__(self, modules, cells, top):
        self.cells = cells
        self.modules = modules
        self.nets = Nets()
        self.instances = []
        self.unknown_cells = set()
        self.partitions = {}
        self.top = modules[top]
        self.flatten(self.top, ())

    @staticmethod
    def local(path, bit):
        if bit.startswith("1'b"):
            return bit
        return "/".join(path + (bit,))

    def flatten(self, module, path):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.nets.join(self.local(path, first), self.local(path, second))
        for cell, name, pins in module.instances:
            inner_path = path + (name,)
            if cell in self.modules:
                inner = self.modules[cell]
                self.partitions[inner_path] = cell
                for pin, bits in pins.items():
                    inner_bits = self.port_bits(inner, pin)
                    for outer, own in zip(bits, inner_bits):
                        self.nets.join(self.local(path, outer), self.local(inner_path, own))
                self.flatten(inner, inner_path)
            elif cell in self.cells:
                connections = {pin: self.local(path, bits[0]) for pin, bits in pins.items() if bits}
                self.instances.append((cell, inner_path, connections))
            else:
                self.unknown_cells.add(cell)

    @staticmethod
    def port_bits(module, port):
        if port in module.ranges:
            high, low = module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]

    def loads(self):
        """Input pins on every net, by root name."""
        loads = {}
        for cell, path, connections in self.instances:
            model = self.cells[cell]
            for pin, net in connections.items():
                if pin not in model.outputs:
                    loads.setdefault(self.nets.find(net), []).append((cell, path, pin))
        return loads


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

def trace_chains(design, scan_in, scan_out, muxes=None):
    """Follow each chain from its input port through SI pins to its output.

    Each chain is a list of (path, output pin, polarity), where the polarity
    is what the cell's output holds against the bit that scan_in gave it,
    with the polarity at scan_out. The nets that the first step passes are
    kept to tell which partition pin a chain enters. A multiplexer's scan
    input (muxes, from mux_flops) stands for the SI pin of its flop.
    """
    muxes = muxes or {}
    mux_inputs = {(mux, pin): flop for flop, (mux, pin, _) in muxes.items()}
    loads = design.loads()
    top = design.top
    inputs = Design.port_bits(top, scan_in)[::-1]
    outputs = Design.port_bits(top, scan_out)[::-1]
    output_roots = {design.nets.find(name): index for index, name in enumerate(outputs)}
    connections = {path: (cell, pins) for cell, path, pins in design.instances}
    faults = []
    chains = []
    entries = []
    seen = set()

    def reach(root, polarity):
        """SI pins and scan outputs behind buffers and inverters."""
        found = []
        ports = []
        stack = [(root, polarity)]
        visited = set()
        while stack:
            net, parity = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in output_roots:
                ports.append((output_roots[net], parity))
            for cell, path, pin in loads.get(net, []):
                model = design.cells[cell]
                if model.kind == "scan" and pin == "SI":
                    found.append((path, parity))
                elif (path, pin) in mux_inputs:
                    found.append((mux_inputs[(path, pin)], parity))
                elif model.kind in ("buffer", "inverter"):
                    output = connections[path][1].get(model.outputs[0])
                    if output is not None:
                        stack.append((design.nets.find(output), parity ^ model.invert))
        return found, ports, visited

    for index, port in enumerate(inputs):
        chain = []
        net = design.nets.find(port)
        parity = False
        out_invert = False
        entries.append(None)
        while True:
            found, ports, visited = reach(net, parity)
            if entries[-1] is None:
                entries[-1] = visited
            if len(found) > 1:
                names = ", ".join(show(path) for path, _ in found[:4])
                faults.append(f"chain {index}: forks after {len(chain)} cells into {names}")
                break
            if not found:
                if not chain and not ports:
                    faults.append(f"chain {index}: {port} reaches no scan cell")
                elif not ports:
                    faults.append(f"chain {index}: ends after {len(chain)} cells without reaching {scan_out}")
                elif ports[0][0] != index:
                    faults.append(f"chain {index}: ends at {outputs[ports[0][0]]}")
                else:
                    out_invert = ports[0][1]
                break
            path, parity = found[0]
            if path in seen:
                faults.append(f"chain {index}: loops back to {show(path)} after {len(chain)} cells")
                break
            seen.add(path)
            cell, pins = connections[path]
            model = design.cells[cell]
            parity ^= muxes[path][2] if path in muxes else model.invert
            chain.append((path, model.outputs[0], parity))
            output = pins.get(model.outputs[0])
            if output is None:
                faults.append(f"chain {index}: {show(path)} has no output net")
                break
            net = design.nets.find(output)
        chains.append((chain, out_invert))

    scan_cells = [path for cell, path, pins in design.instances if design.cells[cell].kind == "scan"]
    scan_cells += list(muxes)
    unchained = [path for path in scan_cells if path not in seen]
    if unchained:
        names = ", ".join(show(path) for path in unchained[:4])
        faults.append(f"{len(unchained)} of {len(scan_cells)} scan cells are on no chain: {names}")
    return chains, entries, faults, len(scan_cells)


def show(path):
    return "/".join(part.lstrip("\\") for part in path)


# --------------------------------------------------------------------------
# Multiplexed scan flops
# --------------------------------------------------------------------------

def reaches_port(design, net, port, drivers, connections):
    """Whether a net comes from a top port through buffers and inverters
    alone, and whether it is inverted on the way."""
    target = design.nets.find(port)
    parity = False
    for _ in range(64):
        root = design.nets.find(net)
        if root == target:
            return True, parity
        if root not in drivers:
            return False, parity
        cell, path = drivers[root]
        model = design.cells[cell]
        net = connections[path][1].get(model.inputs[0]) if model.inputs else None
        if model.kind not in ("buffer", "inverter") or net is None:
            return False, parity
        parity ^= model.invert
    return False, parity


def mux_flops(design, path, scan_enable):
    """Plain flops whose D comes from a scan multiplexer, from a table of
    rows 'FLOP MUX SCAN_PIN SELECT_PIN ...', names as the netlist has them.

    The select pin must hang on the scan enable without an inversion, as
    A1 of an OA22 or AO22 does. Returns {flop path: (mux path, scan pin,
    inverts)} and the faults found.
    """
    by_name = {show(inner): (cell, inner, pins) for cell, inner, pins in design.instances}
    connections = {inner: (cell, pins) for cell, inner, pins in design.instances}
    drivers = {}
    for cell, inner, pins in design.instances:
        for pin in design.cells[cell].outputs:
            if pin in pins:
                drivers[design.nets.find(pins[pin])] = (cell, inner)

    muxes = {}
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if not line.strip() or line.startswith("#"):
            continue
        if len(fields) < 4:
            faults.append(f"{path}:{number}: not FLOP, MUX, SCAN_PIN and SELECT_PIN")
            continue
        flop_name, mux_name, scan_pin, select_pin = fields[:4]
        if flop_name not in by_name or mux_name not in by_name:
            faults.append(f"scan mux {mux_name} or its flop {flop_name} is not in the netlist")
            continue
        flop_cell, flop_path, flop_pins = by_name[flop_name]
        mux_cell, mux_path, mux_pins = by_name[mux_name]
        flop_model, mux_model = design.cells[flop_cell], design.cells[mux_cell]
        if flop_model.kind == "scan" or "D" not in flop_model.inputs or len(flop_model.outputs) != 1:
            faults.append(f"{flop_name} ({flop_cell}) is not a plain flop with one output")
            continue
        missing = [pin for pin in (scan_pin, select_pin) if pin not in mux_model.inputs]
        if missing or len(mux_model.outputs) != 1:
            faults.append(f"{mux_name} ({mux_cell}) has no input {' or '.join(missing)}, or not one output")
            continue
        output = mux_pins.get(mux_model.outputs[0])
        if output is None or design.nets.find(output) != design.nets.find(flop_pins.get("D", "")):
            faults.append(f"{mux_name}/{mux_model.outputs[0]} does not drive {flop_name}/D")
            continue
        reached, inverted = reaches_port(design, mux_pins.get(select_pin, ""), scan_enable,
                                         drivers, connections)
        if not reached or inverted:
            faults.append(f"{mux_name}/{select_pin} is not on {scan_enable}"
                          f"{' but on its complement' if reached else ''}")
            continue
        muxes[flop_path] = (mux_path, scan_pin, flop_model.outputs[0].endswith("N"))
    return muxes, faults


# --------------------------------------------------------------------------
# Stitch record
# --------------------------------------------------------------------------

def read_order(path, scan_in):
    """Chain order from a stitch record: rows 'pin CELL SI SOURCE'.

    SOURCE is @port:scan_in[i] for the first cell of chain i, and
    @qn:CELL for the cell before.
    """
    after = {}
    starts = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 4 or fields[0] != "pin" or fields[2] != "SI":
            continue
        cell, source = fields[1], fields[3]
        kind, _, name = source.partition(":")
        if kind == "@port":
            match = re.fullmatch(re.escape(scan_in) + r"\[(\d+)\]", name)
            if not match:
                raise SystemExit(f"{path}: unexpected source {source}")
            starts[int(match.group(1))] = cell
        else:
            after[name] = cell
    chains = {}
    for index, cell in starts.items():
        order = []
        while cell is not None and len(order) <= len(after) + 1:
            order.append(cell)
            cell = after.get(cell)
        chains[index] = order
    return chains


def expected_order(design, chains, entries, record, partition_records, scan_in):
    """The stitch record's order of each chain, by the top's or a partition's record.

    A chain that the top's record lacks takes the chain of the partition
    whose scan input pin it enters first.
    """
    expected = {}
    faults = []
    for index, (chain, _) in enumerate(chains):
        if index in record:
            expected[index] = record[index]
            continue
        if not chain:
            continue
        owner = chain[0][0][:-1]
        module = design.partitions.get(owner)
        if module not in partition_records:
            faults.append(f"chain {index}: no stitch record holds it")
            continue
        pins = [number for number in partition_records[module]
                if design.nets.find(Design.local(owner, f"{scan_in}[{number}]")) in entries[index]]
        if len(pins) != 1:
            faults.append(f"chain {index}: enters {show(owner)} through no single chain of its record")
            continue
        expected[index] = [show(owner + (name,)) for name in partition_records[module][pins[0]]]
    for index in record:
        if index >= len(chains):
            faults.append(f"chain {index}: in the stitch record but the netlist has no such port")
    return expected, faults


def compare_order(chains, expected):
    faults = []
    for index, (chain, _) in enumerate(chains):
        if index not in expected:
            continue
        found = [show(path) for path, _, _ in chain]
        wanted = expected[index]
        if len(found) != len(wanted):
            faults.append(f"chain {index}: {len(found)} cells in the netlist, {len(wanted)} in the stitch record")
        for position, (have, want) in enumerate(zip(found, wanted)):
            if have != want:
                faults.append(f"chain {index}: cell {position} is {have}, the stitch record has {want}")
                break
    return faults


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

def escape(part):
    return part + " " if part.startswith("\\") else part


def probe_name(path, pin):
    return "dut." + ".".join(escape(part) for part in path) + "." + pin


def write_testbench(path, design, chains, lengths, probes, clocks, scan_enable, scan_in, scan_out, top):
    module = design.top
    longest = max(lengths + [1])
    code_bits = max(1, math.ceil(math.log2(longest)))
    polarity = [int(out_invert) for _, out_invert in chains]
    chain_count = len(chains)

    lines = []
    add = lines.append
    add("// Generated by checks/scan_shift.py")
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam int      CHAINS      = {chain_count};")
    add(f"  localparam int      LONGEST     = {longest};")
    add(f"  localparam int      CODE_BITS   = {code_bits};")
    add("  localparam int      FLUSH       = LONGEST + 64;")
    add(f"  localparam int      CELLS       = {sum(lengths)};")
    add("  localparam realtime HALF_PERIOD = 5.0;")
    add("")
    add(f"  int chain_length [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    add(f"  bit out_polarity [CHAINS] = '{{{', '.join(str(value) for value in polarity)}}};")
    add("")
    add("  logic                clock = 1'b0;")
    add("  logic                scan_enable = 1'b1;")
    add("  logic [CHAINS-1:0]   scan_data = '0;")
    add("  wire  [CHAINS-1:0]   scan_result;")
    add("")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == scan_enable:
            connections.append(f".{port}(scan_enable)")
        elif port == scan_in:
            connections.append(f".{port}(scan_data)")
        elif port == scan_out:
            connections.append(f".{port}(scan_result)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    add(f"  {top} dut (")
    add(",\n".join("    " + item for item in connections))
    add("  );")
    add("")
    add(TESTBENCH_BODY)
    add("  task automatic check_cells(input int phase);")
    for index, chain_probes in enumerate(probes):
        for position, cell_path, pin, parity in chain_probes:
            add(f"    probe({index}, {position}, phase, 1'b{int(parity)}, {probe_name(cell_path, pin)}, \"{show(cell_path)}\");")
    add("  endtask")
    add("")
    add("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


TESTBENCH_BODY = r"""
  int  failures = 0;
  int  edges = 0;
  int  output_faults [CHAINS];
  int  cell_faults [CHAINS];
  bit  applied [CHAINS][$];
  bit  [31:0] noise [CHAINS];

  function automatic bit stimulus(input int chain, input int phase, input int shift);
    int position;
    position = LONGEST - 1 - shift;
    if (phase > CODE_BITS) begin
      noise[chain] ^= noise[chain] << 13;
      noise[chain] ^= noise[chain] >> 17;
      noise[chain] ^= noise[chain] << 5;
      return noise[chain][0];
    end
    if (phase == 0 || position >= chain_length[chain]) return 1'b0;
    return position[phase - 1];
  endfunction

  task automatic probe(input int chain, input int position, input int phase, input bit parity,
                       input logic value, input string name);
    logic expected;
    expected = (phase == 0 ? 1'b0 : position[phase - 1]) ^ parity;
    if (value !== expected) begin
      failures++;
      if (cell_faults[chain]++ < 3) begin
        $error("chain %0d cell %0d (%s) holds %b after pattern %0d, expected %b",
               chain, position, name, value, phase, expected);
      end
    end
  endtask

  task automatic check_outputs();
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) continue;
      if (edges < chain_length[chain]) begin
        expected = 1'bx;
      end else begin
        expected = applied[chain][edges - chain_length[chain]] ^ out_polarity[chain];
      end
      if (scan_result[chain] !== expected) begin
        failures++;
        if (output_faults[chain]++ < 3) begin
          $error("chain %0d output is %b after %0d shifts, expected %b",
                 chain, scan_result[chain], edges, expected);
        end
      end
    end
  endtask

  // The clock is driven here, not free running, so that no edge goes uncounted
  task automatic shift(input int phase, input int count);
    for (int step = 0; step < count; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_data[chain] = stimulus(chain, phase, step);
        applied[chain].push_back(scan_data[chain]);
      end
      #(HALF_PERIOD / 2.0);
      clock = 1'b1;
      edges++;
      #(HALF_PERIOD);
      clock = 1'b0;
      #(HALF_PERIOD / 2.0);
      check_outputs();
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      noise[chain] = 32'h9E37_79B9 + chain * 32'h0101_0101;
      if (chain_length[chain] == 0) begin
        failures++;
        $error("chain %0d has no cells", chain);
      end
    end

    #1.0;
    check_outputs();

    // Position codes, so that every cell is checked in place
    for (int phase = 0; phase <= CODE_BITS; phase++) begin
      shift(phase, LONGEST);
      check_cells(phase);
    end

    shift(CODE_BITS + 1, FLUSH);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d cells, %0d output faults, %0d cell faults",
               chain, chain_length[chain], output_faults[chain], cell_faults[chain]);
    end
    $display("%0d chains, %0d cells, %0d shifts", CHAINS, CELLS, edges);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d faults", failures);
    end
    $finish;
  end
"""


# --------------------------------------------------------------------------
# Clock gate models
# --------------------------------------------------------------------------

CLOCK_GATE = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""


def write_extra_cells(path, netlist_modules, cells):
    """Clock gate models, and empty ones for cells with no pins (taps, fill)."""
    gates = set()
    empty = set()
    for module in netlist_modules.values():
        for cell, _, pins in module.instances:
            if cell in cells or cell in netlist_modules:
                continue
            if cell.startswith("ICG"):
                gates.add(cell)
            elif not pins:
                empty.add(cell)
    text = "".join(CLOCK_GATE.format(name=name) + "\n" for name in sorted(gates))
    text += "".join(f"module {name};\nendmodule\n\n" for name in sorted(empty))
    Path(path).write_text(text)
    for name in gates:
        cells[name] = Cell(name, ["CLK", "ENA", "SE"], ["GCLK"])
    for name in empty:
        cells[name] = Cell(name, [], [])


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlist, then its partitions' netlists")
    parser.add_argument("--design", required=True, help="design.json of the level")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--order", required=True, help="stitch record of the level")
    parser.add_argument("--partition-order", nargs="*", default=[], help="MODULE=RECORD of each partition")
    parser.add_argument("--scan-muxes", help="table of plain flops fed by a scan multiplexer")
    parser.add_argument("--out", required=True, help="folder for the testbench and chain table")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    description = json.loads(Path(args.design).read_text())
    top = description["top"]
    clocks = {clock["port"] for clock in description["clocks"]}

    cells = read_cells(args.models)
    netlist = read_modules(args.netlist)
    if top not in netlist:
        raise SystemExit(f"no module {top} in {' '.join(args.netlist)}")
    write_extra_cells(out / "extra_cells.v", netlist, cells)
    design = Design(netlist, cells, top)
    faults = [f"no model for cell {name}" for name in sorted(design.unknown_cells)]

    muxes = {}
    if args.scan_muxes:
        muxes, mux_faults = mux_flops(design, args.scan_muxes, args.scan_enable)
        faults += mux_faults
    chains, entries, trace_faults, scan_cells = trace_chains(design, args.scan_in, args.scan_out, muxes)
    faults += trace_faults

    record = read_order(args.order, args.scan_in)
    partition_records = {}
    for item in args.partition_order:
        module, _, path = item.partition("=")
        partition_records[module] = read_order(path, args.scan_in)
    expected, order_faults = expected_order(design, chains, entries, record, partition_records, args.scan_in)
    faults += order_faults + compare_order(chains, expected)

    # Cells are probed where the stitch record puts them, with the polarity
    # that the traced chain has at that place.
    by_name = {show(path): path for cell, path, _ in design.instances
               if design.cells[cell].kind == "scan" or path in muxes}
    probes = []
    for index, (chain, _) in enumerate(chains):
        chain_probes = []
        for position, name in enumerate(expected.get(index, [])[:len(chain)]):
            if name in by_name:
                _, pin, parity = chain[position]
                chain_probes.append((position, by_name[name], pin, parity))
            else:
                faults.append(f"chain {index}: {name} of the stitch record is not in the netlist")
        probes.append(chain_probes)

    table = ["chain\tcells\tfirst\tlast\tout_polarity"]
    for index, (chain, out_invert) in enumerate(chains):
        first = show(chain[0][0]) if chain else "-"
        last = show(chain[-1][0]) if chain else "-"
        polarity = int(out_invert)
        table.append(f"{index}\t{len(chain)}\t{first}\t{last}\t{polarity}")
    (out / "chains.tsv").write_text("\n".join(table) + "\n")

    # The shift length expected at each output is the stitch record's
    lengths = [len(expected.get(index, chain)) for index, (chain, _) in enumerate(chains)]
    write_testbench(out / "scan_shift_tb.sv", design, chains, lengths, probes, clocks,
                    args.scan_enable, args.scan_in, args.scan_out, top)

    print(f"{len(chains)} chains, {sum(len(chain) for chain, _ in chains)} of {scan_cells} scan cells")
    for fault in faults:
        print(f"fault: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
