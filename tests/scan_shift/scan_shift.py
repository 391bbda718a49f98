#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and testbench setup for gate netlists
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# ============================================================================
# Liberty functions
# ============================================================================

def function_tokens(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot read Liberty function '{text}'")
    return tokens


def parse_function(text):
    """Liberty expression to a tree of ('or'|'xor'|'and', a, b), ('not', a), name or constant."""
    tokens = function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = peek()
        if token == "!":
            take()
            node = ("not", operand())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token is not None and re.match(r"[A-Za-z_01]", token):
            node = take()
        else:
            raise CheckError(f"cannot read Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # A space between two operands is an AND as well
    def both():
        node = operand()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, operand())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"cannot read Liberty function '{text}'")
    return tree


def verilog_expression(tree, rename=None):
    rename = rename or {}
    if isinstance(tree, str):
        if tree in ("0", "1"):
            return "1'b" + tree
        return rename.get(tree, tree)
    if tree[0] == "not":
        return "~" + verilog_expression(tree[1], rename)
    symbol = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return f"({verilog_expression(tree[1], rename)} {symbol} {verilog_expression(tree[2], rename)})"


def evaluate(tree, values):
    if isinstance(tree, str):
        return int(tree) if tree in ("0", "1") else values[tree]
    if tree[0] == "not":
        return 1 - evaluate(tree[1], values)
    a = evaluate(tree[1], values)
    b = evaluate(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[tree[0]]


def names_in(tree):
    if isinstance(tree, str):
        return set() if tree in ("0", "1") else {tree}
    return set().union(*(names_in(branch) for branch in tree[1:]))


# ============================================================================
# Liberty cells
# ============================================================================

def liberty_groups(body):
    """Groups one level down in a Liberty body: (kind, arguments, inner text)."""
    groups = []
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{", body):
        start = match.end()
        if any(start > begin and start < end for begin, end in [(g[3], g[4]) for g in groups]):
            continue
        depth = 1
        index = start
        while depth:
            character = body[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        groups.append((match.group(1), match.group(2).strip().strip('"'), body[start:index - 1], start, index))
    return [group[:3] for group in groups]


def liberty_attributes(body):
    flat = body
    while True:
        reduced = re.sub(r"\{[^{}]*\}", "", flat)
        if reduced == flat:
            break
        flat = reduced
    attributes = {}
    for match in re.finditer(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]+)\s*;", flat):
        attributes[match.group(1)] = match.group(2).strip().strip('"')
    return attributes


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.gate = None
        self.storage = None
        attributes = liberty_attributes(body)
        gate_style = attributes.get("clock_gating_integrated_cell")
        gate_pins = {}
        for kind, arguments, inner in liberty_groups(body):
            if kind == "pin":
                pin = liberty_attributes(inner)
                direction = pin.get("direction")
                if direction == "input":
                    self.inputs.append(arguments)
                elif direction == "output":
                    self.outputs[arguments] = pin.get("function") or pin.get("state_function")
                for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                    if pin.get(role) == "true":
                        gate_pins[role] = arguments
            elif kind in ("ff", "latch"):
                state = [name.strip() for name in arguments.split(",")]
                self.storage = (kind, state, liberty_attributes(inner))
        if gate_style:
            if gate_style != "latch_posedge_precontrol" or len(gate_pins) != 4:
                raise CheckError(f"{name}: clock gate style {gate_style} is not modelled")
            self.gate = gate_pins

    # Scan view: the input pin that carries the chain and the inversion to each output
    def scan_paths(self):
        if self.gate or not self.storage or self.storage[0] != "ff":
            return None
        if "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        state, attributes = self.storage[1], self.storage[2]
        if attributes.get("clocked_on", "").replace(" ", "") not in ("CLK", "(CLK)"):
            return None
        next_state = parse_function(attributes["next_state"])
        paths = {}
        for output, function in self.outputs.items():
            if not function:
                continue
            tree = parse_function(function)
            results = set()
            for scan_bit in (0, 1):
                for data in (0, 1):
                    values = {pin: 0 for pin in self.inputs}
                    values.update(SE=1, SI=scan_bit, D=data)
                    stored = evaluate(next_state, values)
                    values[state[0]] = stored
                    if len(state) > 1:
                        values[state[1]] = 1 - stored
                    results.add((scan_bit, evaluate(tree, values)))
            if results == {(0, 0), (1, 1)}:
                paths[output] = 0
            elif results == {(0, 1), (1, 0)}:
                paths[output] = 1
        return paths

    # Buffer view: a single input whose output copies or inverts it
    def buffer_paths(self):
        if self.storage or self.gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        (output, function), = self.outputs.items()
        tree = parse_function(function)
        pin = self.inputs[0]
        if names_in(tree) != {pin}:
            return None
        table = tuple(evaluate(tree, {pin: value}) for value in (0, 1))
        return {(0, 1): (pin, output, 0), (1, 0): (pin, output, 1)}.get(table)

    # Gate view: two inputs, one of which, held at 1 by the scan enable,
    # leaves the output a copy or inversion of the other (the chain's output
    # gate)
    def enabled_paths(self):
        if self.storage or self.gate or len(self.inputs) != 2 or len(self.outputs) != 1:
            return None
        (output, function), = self.outputs.items()
        tree = parse_function(function)
        paths = {}
        for enable in self.inputs:
            pin = [name for name in self.inputs if name != enable][0]
            table = tuple(evaluate(tree, {pin: value, enable: 1}) for value in (0, 1))
            path = {(0, 1): (pin, output, 0), (1, 0): (pin, output, 1)}.get(table)
            if path:
                paths[enable] = path
        return paths or None

    def flop_lines(self, attributes):
        clock = parse_function(attributes["clocked_on"])
        if isinstance(clock, str):
            edge, clock_pin = "posedge", clock
        elif clock[0] == "not" and isinstance(clock[1], str):
            edge, clock_pin = "negedge", clock[1]
        else:
            raise CheckError(f"{self.name}: clock {attributes['clocked_on']} is not modelled")
        next_state = verilog_expression(parse_function(attributes["next_state"]))
        clear = attributes.get("clear")
        preset = attributes.get("preset")

        # A table primitive runs far faster in Icarus than an always block.
        # The small delay keeps the flop from racing the zero-delay clock tree.
        if not clear and not preset:
            lines = ["  wire state_q;", f"  wire next_w = {next_state};"]
            if edge == "negedge":
                lines.append(f"  wire clock_w = ~{clock_pin};")
                clock_pin = "clock_w"
            lines.append(f"  scan_check_dff #(0.001) state (state_q, {clock_pin}, next_w);")
            return lines

        # Flops with clear or preset
        if clear and preset and "clear_preset_var1" not in attributes:
            raise CheckError(f"{self.name}: clear and preset without priority")
        lines = ["  reg state_q;"]
        events = [f"{edge} {clock_pin}"]
        branches = []
        if clear:
            lines.append(f"  wire clear_w = {verilog_expression(parse_function(clear))};")
            events.append("posedge clear_w")
        if preset:
            lines.append(f"  wire preset_w = {verilog_expression(parse_function(preset))};")
            events.append("posedge preset_w")
        if clear and preset:
            both = "1'b0" if attributes["clear_preset_var1"] == "L" else "1'b1"
            branches.append(f"if (clear_w && preset_w) state_q <= {both};")
        if clear:
            branches.append("if (clear_w) state_q <= 1'b0;")
        if preset:
            branches.append("if (preset_w) state_q <= 1'b1;")
        branches.append(f"state_q <= {next_state};")
        lines.append(f"  always @({' or '.join(events)}) " + " else ".join(branches))
        return lines

    def verilog(self):
        ports = self.inputs + list(self.outputs)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for pin in self.inputs:
            lines.append(f"  input {pin};")
        for pin in self.outputs:
            lines.append(f"  output {pin};")

        if self.gate:
            enable = self.gate["clock_gate_enable_pin"]
            test = self.gate["clock_gate_test_pin"]
            clock = self.gate["clock_gate_clock_pin"]
            out = self.gate["clock_gate_out_pin"]
            lines += [
                "  reg open_q;",
                f"  always @(*) if (!{clock}) open_q = {enable} | {test};",
                f"  assign {out} = {clock} & open_q;",
                "endmodule", ""]
            return "\n".join(lines)

        rename = {}
        if self.storage:
            kind, state, attributes = self.storage
            rename[state[0]] = "state_q"
            if len(state) > 1:
                rename[state[1]] = "state_n"
            if kind == "ff":
                lines += self.flop_lines(attributes)
            else:
                if attributes.get("clear") or attributes.get("preset"):
                    raise CheckError(f"{self.name}: latch with clear or preset is not modelled")
                enable = verilog_expression(parse_function(attributes["enable"]))
                data = verilog_expression(parse_function(attributes["data_in"]))
                lines.append("  reg state_q;")
                lines.append(f"  always @(*) if ({enable}) state_q = {data};")
            lines.append("  wire state_n = ~state_q;")

        for pin, function in self.outputs.items():
            if not function:
                raise CheckError(f"{self.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(parse_function(function), rename)};")
        lines += ["endmodule", ""]
        return "\n".join(lines)


FLOP_PRIMITIVE = """primitive scan_check_dff (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (01) x : ? : x;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (0x) 0 : 1 : x;
    (0x) 1 : 0 : x;
    (0x) ? : x : x;
    (0x) x : ? : x;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (x1) 0 : 1 : x;
    (x1) 1 : 0 : x;
    (x1) ? : x : x;
    (x1) x : ? : x;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ? (??) : ? : -;
  endtable
endprimitive
"""


FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def load_cells(library_dir, names):
    """Liberty cells of the typical corner for every name in the set."""
    wanted = {}
    for name in names:
        match = re.match(r".*_ASAP7_75t_(\w+)$", name)
        if not match or match.group(1) not in FLAVORS:
            raise CheckError(f"cell {name} is not an ASAP7 standard cell")
        wanted.setdefault(FLAVORS[match.group(1)], set()).add(name)

    cells = {}
    for flavor, members in wanted.items():
        files = sorted(Path(library_dir).glob(f"asap7sc7p5t_*_{flavor}_TT_*.lib*"))
        if not files:
            raise CheckError(f"no {flavor} Liberty files in {library_dir}")
        for path in files:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
                name = match.group(1)
                if name not in members or name in cells:
                    continue
                depth = 1
                index = match.end()
                while depth:
                    character = text[index]
                    if character == "{":
                        depth += 1
                    elif character == "}":
                        depth -= 1
                    index += 1
                cells[name] = Cell(name, text[match.end():index - 1])
    return cells


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def netlist_tokens(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped:
            # An escaped simple identifier is the plain identifier
            name = escaped[1:]
            tokens.append(("id", name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else escaped))
        elif word:
            tokens.append(("id", word))
        elif number:
            tokens.append(("num", number))
        elif mark:
            tokens.append(("mark", mark))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBdDhHoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base in "ho":
        size = 4 if base == "h" else 3
        bits = []
        for digit in digits:
            bits += [digit] * size if digit in "xz" else list(format(int(digit, 16), f"0{size}b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def parse_netlist(text, source):
    tokens = netlist_tokens(text)
    modules = {}
    position = 0

    def fail(message):
        raise CheckError(f"{source}: {message} near token {position}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        position += 1
        if expected and token[1] != expected:
            fail(f"expected '{expected}', found '{token[1]}'")
        return token[1]

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def expression(module):
        if peek() == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take()
                    continue
                take("}")
                return bits
        kind, value = tokens[position]
        if kind == "num":
            take()
            return constant_bits(value)
        name = take()
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    while position < len(tokens):
        keyword = take()
        if keyword != "module":
            fail(f"expected 'module', found '{keyword}'")
        module = Module(take())
        if peek() == "(":
            take()
            while peek() != ")":
                name = take()
                if name != ",":
                    module.ports.append(name)
            take(")")
        take(";")

        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take()
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.directions[name] = word
                    if peek() == ",":
                        take()
                        continue
                    take(";")
                    break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail("assign with unequal widths")
                module.assigns += list(zip(left, right))
            else:
                instance = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((word, instance, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


# ============================================================================
# Chain tracing
# ============================================================================

class Design:
    def __init__(self, modules, cells, models):
        self.modules = modules
        self.cells = cells
        self.models = models
        self.scan = {name: cell.scan_paths() for name, cell in cells.items()}
        self.buffers = {name: cell.buffer_paths() for name, cell in cells.items()}
        self.enabled = {name: cell.enabled_paths() for name, cell in cells.items()}
        self.loads = {}
        self.traced = {}

    # Per module: net bit to the pins it feeds
    def load_map(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        # Nets that carry scan_en, through non-inverting buffers
        enables = {"scan_en"}
        grown = True
        while grown:
            grown = False
            for kind, instance, pins in module.instances:
                buffer = self.buffers.get(kind)
                if buffer and not buffer[2] and pins.get(buffer[0]) and pins[buffer[0]][0] in enables \
                        and pins.get(buffer[1]) and pins[buffer[1]][0] not in enables:
                    enables.add(pins[buffer[1]][0])
                    grown = True
        for kind, instance, pins in module.instances:
            if kind in self.modules:
                connections = block_connections(self.modules[kind], instance, pins)
                # Only the scan input of a block continues a chain
                for inner, bit in connections.items():
                    if split_bit(inner)[0] == "scan_in":
                        loads.setdefault(bit, []).append(("module", kind, instance, inner, connections))
                continue
            scan = self.scan.get(kind)
            if scan and "SI" in pins and pins["SI"]:
                loads.setdefault(pins["SI"][0], []).append(("flop", kind, instance, scan, pins))
            buffer = self.buffers.get(kind)
            if buffer and pins.get(buffer[0]):
                loads.setdefault(pins[buffer[0]][0], []).append(("buffer", kind, instance, buffer, pins))
            # A gate passes the chain only where its other input is scan_en
            for enable, path in (self.enabled.get(kind) or {}).items():
                if pins.get(enable) and pins[enable][0] in enables and pins.get(path[0]):
                    loads.setdefault(pins[path[0]][0], []).append(("buffer", kind, instance, path, pins))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left))
        self.loads[module.name] = loads
        return loads

    def next_element(self, module, net, outputs):
        """Walks buffers from a net to the one scan element it feeds."""
        loads = self.load_map(module)
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", current, parity))
            for load in loads.get(current, []):
                if load[0] == "flop":
                    found.append(("flop", load, parity))
                elif load[0] == "module":
                    found.append(("module", load, parity))
                elif load[0] == "buffer":
                    _, _, _, (pin, output, inversion), pins = load
                    if pins.get(output):
                        pending.append((pins[output][0], parity ^ inversion))
                elif load[0] == "assign":
                    pending.append((load[1], parity))
        return found

    def trace(self, module, start, context):
        """Length and inversion from an input bit to the output bit it reaches."""
        key = (module.name, start)
        if key in self.traced:
            return self.traced[key]
        if module.directions.get("scan_out") != "output":
            raise CheckError(f"{context}: {module.name} has no output scan_out")
        outputs = set(module.bits("scan_out"))
        net = start
        length = 0
        parity = 0
        visited = set()
        while True:
            found = self.next_element(module, net, outputs)
            where = f"{context}: {module.name} net {net}"
            if not found:
                raise CheckError(f"{where} feeds no scan flop or output port")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                raise CheckError(f"{where} branches to {len(found)} scan elements ({names})")
            kind, item, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                result = (length, parity, item)
                self.traced[key] = result
                return result
            if kind == "flop":
                _, cell, instance, scan, pins = item
                if instance in visited:
                    raise CheckError(f"{where} loops back to {instance}")
                visited.add(instance)
                if pins.get("SE") is None:
                    raise CheckError(f"{context}: {instance} has no SE connection")
                output = next((pin for pin in scan if pins.get(pin)), None)
                if output is None:
                    raise CheckError(f"{context}: scan flop {instance} drives no net")
                length += 1
                parity ^= scan[output]
                net = pins[output][0]
            else:
                _, cell, instance, inner, connections = item
                if instance in visited:
                    raise CheckError(f"{where} loops back to {instance}")
                visited.add(instance)
                sub = self.modules[cell]
                inner_length, inner_parity, end = self.trace(sub, inner, f"{context}/{instance}")
                length += inner_length
                parity ^= inner_parity
                if end not in connections:
                    raise CheckError(f"{context}: {instance} leaves {end} unconnected")
                net = connections[end]

    def scan_flops(self, module):
        total = 0
        for kind, instance, pins in module.instances:
            if kind in self.modules:
                total += self.scan_flops(self.modules[kind])
            elif self.scan.get(kind) is not None:
                total += 1
        return total


def block_connections(sub, instance, pins):
    """Port bit of a block instance to the net on it."""
    connections = {}
    for pin, bits in pins.items():
        if pin in sub.directions:
            ports = sub.bits(pin)
            if bits and len(bits) != len(ports):
                raise CheckError(f"{instance}: pin {pin} has {len(bits)} bits for {len(ports)}")
            connections.update(zip(ports, bits))
        else:
            raise CheckError(f"{instance}: {sub.name} has no port {pin}")
    return connections


def split_bit(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def describe(item):
    kind, load, _ = item
    if kind == "port":
        return f"port {load}"
    return f"{kind} {load[2]}"


# ============================================================================
# Testbench setup
# ============================================================================

def write_setup(path, top, chains, clocks, resets):
    inputs = [name for name in top.ports if top.directions.get(name) == "input"]
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(length for length, _ in chains)};",
        "",
        "function automatic int chain_length(int chain);",
        "  case (chain)",
        *[f"    {index}: return {length};" for index, (length, _) in enumerate(chains)],
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic bit chain_parity(int chain);",
        "  case (chain)",
        *[f"    {index}: return 1'b{parity};" for index, (_, parity) in enumerate(chains)],
        "    default: return 1'b0;",
        "  endcase",
        "endfunction",
        "",
        "logic [CHAINS-1:0] chain_in;",
        "wire [CHAINS-1:0] chain_out;",
        "",
    ]
    for name in top.ports:
        span = top.ranges.get(name)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"wire{width} dut_{name};")
    lines.append("")

    # Continuous assignments, because an always block would resend every
    # input to the netlist at each clock edge
    for name in inputs:
        if name in clocks:
            lines.append(f"assign dut_{name} = test_clock;")
        elif name in resets:
            lines.append(f"assign dut_{name} = reset_level;")
        elif name == "scan_en":
            lines.append(f"assign dut_{name} = scan_enable;")
        elif name == "scan_in":
            lines += [f"assign dut_scan_in[{index}] = chain_in[{index}];" for index in range(len(chains))]
        else:
            lines.append(f"assign dut_{name} = '0;")
    lines.append("")
    lines += [f"assign chain_out[{index}] = dut_scan_out[{index}];" for index in range(len(chains))]
    lines.append("")
    connections = ",\n".join(f"  .{name}(dut_{name})" for name in top.ports)
    lines.append(f"{top.name} dut (\n{connections}\n);")
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the testbench setup")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--top")
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--resets", default="rst_n,presetn")
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        modules = {}
        for path in options.netlists:
            for name, module in parse_netlist(Path(path).read_text(), path).items():
                if name in modules:
                    raise CheckError(f"module {name} is defined twice")
                modules[name] = module

        # Macro models by module name
        models = {}
        for path in options.model:
            for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M):
                models[name] = path

        used = {kind for module in modules.values() for kind, _, _ in module.instances}
        instantiated = used & set(modules)
        if options.top:
            if options.top not in modules:
                raise CheckError(f"module {options.top} is not in the netlists")
            top = modules[options.top]
        else:
            roots = [name for name in modules if name not in instantiated]
            if len(roots) != 1:
                raise CheckError(f"cannot choose the top module among {roots}")
            top = modules[roots[0]]

        library = used - set(modules) - set(models)
        physical = {kind for module in modules.values() for kind, _, pins in module.instances
                    if kind in library and not pins}
        cells = load_cells(options.liberty, library - physical)
        missing = library - physical - set(cells)
        if missing:
            raise CheckError(f"no Liberty cell for {', '.join(sorted(missing))}")

        # Ports of the chains
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in top.directions:
                raise CheckError(f"{top.name} has no port {port}")
        scan_in = top.bits("scan_in")
        scan_out = top.bits("scan_out")
        if len(scan_in) != len(scan_out):
            raise CheckError("scan_in and scan_out differ in width")
        clocks = [name for name in options.clocks.split(",") if name in top.directions]
        resets = [name for name in options.resets.split(",") if name in top.directions]
        if not clocks:
            raise CheckError(f"{top.name} has none of the clocks {options.clocks}")
        if not resets:
            raise CheckError(f"{top.name} has none of the resets {options.resets}")

        # Every chain from its input bit to the output bit of the same index
        design = Design(modules, cells, models)
        chains = []
        problems = []
        traced = 0
        for index in range(len(scan_in)):
            start = f"scan_in[{index}]"
            try:
                length, parity, end = design.trace(top, start, top.name)
                if end != f"scan_out[{index}]":
                    raise CheckError(f"{top.name}: chain from {start} ends at {end}")
                chains.append((length, parity))
                traced += 1
                print(f"chain {index:2d}  length {length:5d}  inversion {parity}")
            except CheckError as error:
                problems.append(str(error))
                chains.append((0, 0))
                print(f"chain {index:2d}  not traced: {error}")

        total = design.scan_flops(top)
        stitched = sum(length for length, _ in chains)
        print(f"scan flops {total}, on chains {stitched}")
        if not problems and stitched != total:
            problems.append(f"{total - stitched} scan flops are on no chain")

        # Cell models and setup for the simulation
        text = ["`timescale 1ns/1ps", FLOP_PRIMITIVE]
        text += [cell.verilog() for cell in cells.values()]
        text += [f"module {name} ();\nendmodule\n" for name in sorted(physical)]
        (out / "cells.v").write_text("\n".join(text))
        write_setup(out / "scan_setup.svh", top, chains, clocks, resets)
        (out / "sources.txt").write_text("\n".join(
            [str((out / "cells.v").resolve())] + sorted(str(Path(path).resolve()) for path in set(models.values())) + [str(Path(path).resolve()) for path in options.netlists]) + "\n")
        print(f"top {top.name}, clocks {' '.join(clocks)}, resets {' '.join(resets)}, "
              f"{len(cells)} cell types, {len(physical)} physical-only")
        for problem in problems:
            print(f"ERROR {problem}")
        print(f"trace: {traced} passed, {len(problems)} failed")
        return 1 if problems else 0
    except CheckError as error:
        print(f"ERROR {error}")
        print("trace: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
