import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNER = "TT"
STDCELL = re.compile(r"(\w+?)x(\d\w*)_ASAP7_75t_(L|R|SL)")
SEQUENTIAL = {"flop": "flops", "clock gate": "clock gates", "latch": "latches"}
SUPPLIES = {"VDD", "VSS"}
# Net bits are (name, index) pairs; a constant is the one with an empty name.
CONSTANTS = {"0": ("", 0), "1": ("", 1)}


class CheckError(Exception):
    pass


def say(message):
    print(f"netlist_match: {message}", flush=True)


def fail(message):
    print(f"NETLIST MATCH FAIL: {message}", flush=True)
    sys.exit(1)


# LIBERTY
LIBERTY = re.compile(
    r"/\*.*?\*/"
    r"|(?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;',
    re.S,
)
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    root = Group("", "")
    stack = [root]
    for match in LIBERTY.finditer(text):
        if match["open"]:
            group = Group(match["open"], match["args"].strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match["close"]:
            if len(stack) > 1:
                stack.pop()
        elif match["attr"]:
            value = re.sub(r"\\\s*\n", " ", match["value"].strip())
            stack[-1].attrs[match["attr"]] = " ".join(value.strip('"').split())
    return root


class Cell:
    def __init__(self, group, source, bus_types):
        self.name = group.args
        self.source = source
        self.inputs = {}
        self.outputs = {}
        self.functions = {}
        self.problems = []
        self.supplies = SUPPLIES | {pin.args for pin in group.find("pg_pin")}
        for pin in group.find("pin") + group.find("bus"):
            direction = pin.attrs.get("direction")
            bits = [None]
            if pin.kind == "bus":
                width = bus_types.get(pin.attrs.get("bus_type"))
                if width is None:
                    self.problems.append(f"bus {pin.args} has no known bus_type")
                    continue
                step = -1 if width[0] >= width[1] else 1
                bits = list(range(width[0], width[1] + step, step))
            if direction == "input":
                self.inputs[pin.args] = bits
            elif direction == "output":
                self.outputs[pin.args] = bits
                if "function" in pin.attrs:
                    self.functions[pin.args] = pin.attrs["function"]
                if "three_state" in pin.attrs:
                    self.problems.append(f"pin {pin.args} is three-state")
            elif direction != "internal":
                self.problems.append(f"pin {pin.args} has direction {direction}")

        # CELL KIND
        groups = {sub.kind for sub in group.groups}
        if self.name in MACROS or "memory" in groups:
            self.kind = "macro"
        elif "clock_gating_integrated_cell" in group.attrs:
            self.kind = "clock gate"
        elif groups & {"ff", "ff_bank"}:
            self.kind = "flop"
        elif groups & {"latch", "latch_bank", "statetable"}:
            self.kind = "latch"
        else:
            self.kind = "logic"
            for pin in self.outputs:
                if pin not in self.functions:
                    self.problems.append(f"output {pin} has no function")
        match = STDCELL.fullmatch(self.name)
        self.family = match[1] if match else self.name

        # SEQUENTIAL FUNCTION
        state = []
        for sub in group.groups:
            if sub.kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
                attrs = " ".join(f"{key}={value}" for key, value in sorted(sub.attrs.items()))
                state.append(f"{sub.kind}({sub.args}) {attrs}")
        for pin in group.find("pin"):
            for key in ("function", "state_function", "internal_node"):
                if key in pin.attrs:
                    state.append(f"{pin.args}.{key}={pin.attrs[key]}")
        self.signature = " | ".join(
            [",".join(sorted(self.inputs)), ",".join(sorted(self.outputs))] + sorted(state))


def liberty_files(platform, flavours):
    folder = platform / "lib" / "NLDM"
    files = []
    for flavour in sorted(flavours):
        found = sorted(folder.glob(f"asap7sc7p5t_*_{THRESHOLDS[flavour]}_{CORNER}_nldm_*.lib*"))
        if not found:
            raise CheckError(f"no {THRESHOLDS[flavour]} {CORNER} Liberty in {folder}")
        files += found
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def load_cells(platform, names, optional=()):
    """Models for names; a type in optional, whose instances connect no signal, may have none."""
    cells = {}
    flavours = set()
    for name in set(names) | set(optional):
        match = STDCELL.fullmatch(name)
        if match:
            flavours.add(match[3])
        elif name not in MACROS and name not in optional:
            raise CheckError(f"cell {name} is neither an ASAP7 standard cell nor a known macro")
    macros = [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS if macro in names]
    sources = liberty_files(platform, flavours) + macros
    for path in sources:
        if not path.is_file():
            raise CheckError(f"no Liberty {path}")
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        wanted = [(index, match) for index, match in enumerate(starts) if match[1] in names or match[1] in optional]
        if not wanted:
            continue
        bus_types = {}
        for group in parse_liberty(text[: starts[0].start()]).groups:
            for kind in group.find("type"):
                if "bit_from" in kind.attrs and "bit_to" in kind.attrs:
                    bus_types[kind.args] = (int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"]))
        for index, match in wanted:
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            group = parse_liberty(text[match.start():end]).find("cell")[0]
            cell = Cell(group, path.name, bus_types)
            known = cells.get(cell.name)
            if known and known.signature != cell.signature:
                raise CheckError(f"{cell.name} differs between {known.source} and {path.name}")
            cells.setdefault(cell.name, cell)
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CheckError(f"no Liberty model for {', '.join(missing)}")
    problems = [f"{cell.name}: {problem}" for cell in cells.values() for problem in cell.problems]
    if problems:
        raise CheckError("unusable Liberty models: " + "; ".join(problems[:5]))
    return cells, sources


# NETLIST
VERILOG = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<word>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+\s*'\s*[bBdDhHoO]\s*[0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<mark>\S)",
    re.S,
)


class Instance:
    def __init__(self, cell, name, written, pins):
        self.cell = cell
        self.name = name
        self.written = written
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = [(match.lastgroup, match[match.lastgroup])
                       for match in VERILOG.finditer(self.text) if match.lastgroup]
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.names = set()
        self.assigns = []
        self.parse()

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        kind, text = self.tokens[self.position]
        if expected is not None and text != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{text}' at token {self.position}")
        self.position += 1
        return kind, text

    def name(self):
        kind, text = self.take()
        if kind not in ("word", "escaped"):
            raise CheckError(f"{self.path}: expected a name, found '{text}'")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "number" or not text.isdigit():
            raise CheckError(f"{self.path}: expected an index, found '{text}'")
        return int(text)

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                self.assigns += zip(target, source)
            else:
                self.instance()

    def declaration(self):
        _, kind = self.take()
        width = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if width:
                self.vectors[name] = width
            if kind != "wire":
                if kind == "inout":
                    raise CheckError(f"{self.path}: inout port {name} is not supported")
                self.ports[name] = (kind, width)
            if self.take()[1] == ";":
                break

    def bits(self, name):
        if name not in self.vectors:
            return [(name, None)]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, text = self.take()
        if text == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            match = re.fullmatch(r"(\d+)\s*'\s*[bB]\s*([01_]+)", text)
            if not match:
                raise CheckError(f"{self.path}: constant {text} is not supported")
            value = match[2].replace("_", "").zfill(int(match[1]))[-int(match[1]):]
            return [CONSTANTS[digit] for digit in value]
        if kind not in ("word", "escaped"):
            raise CheckError(f"{self.path}: unexpected '{text}' in a connection")
        if self.peek() != "[":
            return self.bits(text)
        if text not in self.vectors:
            raise CheckError(f"{self.path}: {text} is selected but not declared as a vector")
        self.take()
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [(text, index) for index in range(msb, lsb + step, step)]

    def instance(self):
        cell = self.name()
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on {cell} are not supported")
        kind, name = self.take()
        if name in self.names:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        self.names.add(name)
        written = f"\\{name} " if kind == "escaped" else name
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise CheckError(f"{self.path}: {name} connects by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append(Instance(cell, name, written, {pin: bits for pin, bits in pins.items() if bits}))

    def port_bits(self, direction):
        return [bit for name in sorted(self.ports) if self.ports[name][0] == direction for bit in self.bits(name)]


def pin_bits(instance, pin, cell):
    """The instance's bits on one pin, as (pin bit index, net bit) pairs."""
    bits = instance.pins.get(pin, [])
    if not bits:
        return []
    indexes = cell.inputs.get(pin) or cell.outputs.get(pin)
    if len(bits) != len(indexes):
        raise CheckError(f"{instance.name}: pin {pin} of {cell.name} has {len(indexes)} bits, connected to {len(bits)}")
    return list(zip(indexes, bits))


def point_name(instance, pin, index):
    return f"{instance}/{pin}" if index is None else f"{instance}/{pin}[{index}]"


def port_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# INTERFACE CHECKS
def physical(instance, cells):
    cell = cells.get(instance.cell)
    supplies = cell.supplies if cell else SUPPLIES
    return not set(instance.pins) - supplies and (cell is None or cell.kind == "logic")


def boxes(netlist, cells):
    found = {}
    for instance in netlist.instances:
        if not physical(instance, cells) and cells[instance.cell].kind != "logic":
            found[instance.name] = instance
    return found


def check_interfaces(gold, gate, cells):
    problems = []
    if gold.module != gate.module:
        problems.append(f"modules {gold.module} and {gate.module}")
    for name in sorted(set(gold.ports) | set(gate.ports)):
        if gold.ports.get(name) != gate.ports.get(name):
            problems.append(f"port {name}: {gold.ports.get(name)} against {gate.ports.get(name)}")

    gold_boxes, gate_boxes = boxes(gold, cells), boxes(gate, cells)
    for name in sorted(set(gold_boxes) - set(gate_boxes)):
        problems.append(f"{cells[gold_boxes[name].cell].kind} {name} ({gold_boxes[name].cell}) only in {gold.path}")
    for name in sorted(set(gate_boxes) - set(gold_boxes)):
        problems.append(f"{cells[gate_boxes[name].cell].kind} {name} ({gate_boxes[name].cell}) only in {gate.path}")
    for name in sorted(set(gold_boxes) & set(gate_boxes)):
        first, second = cells[gold_boxes[name].cell], cells[gate_boxes[name].cell]
        if (first.kind, first.family) != (second.kind, second.family):
            problems.append(f"{name}: {first.kind} {first.name} against {second.kind} {second.name}")
        elif first.signature != second.signature:
            problems.append(f"{name}: {first.name} and {second.name} model different functions")
        elif first.kind == "macro" and first.name != second.name:
            problems.append(f"{name}: macro {first.name} against {second.name}")
    return gold_boxes, gate_boxes, problems


# CUT MODULES
def cut_points(gold, gold_boxes, gate_boxes, cells):
    """Primary inputs and box outputs feed both cut modules; primary outputs and box inputs are compared."""
    inputs = [("port",) + bit for bit in gold.port_bits("input")]
    outputs = set()
    for found in (gold_boxes, gate_boxes):
        for name, instance in found.items():
            cell = cells[instance.cell]
            for pin in cell.outputs:
                for index, _ in pin_bits(instance, pin, cell):
                    outputs.add(("box", name, pin, index))
    inputs += sorted(outputs, key=lambda key: (key[1], key[2], -1 if key[3] is None else key[3]))

    # Every input pin of a box is a point of its own, D, SE and SI alike, which is at least as
    # strict as the next state that the cell's ff group makes of them.
    points = [("port",) + bit for bit in gold.port_bits("output")]
    for name in sorted(gold_boxes):
        cell = cells[gold_boxes[name].cell]
        for pin in sorted(cell.inputs):
            for index in cell.inputs[pin]:
                points.append(("box", name, pin, index))
    return inputs, points


def write_cut(netlist, found, cells, inputs, points, module, path):
    nets = {}

    def net(bit):
        if bit[0] == "":
            return f"1'b{bit[1]}"
        if bit not in nets:
            nets[bit] = len(nets)
        return f"n[{nets[bit]}]"

    drivers = Counter()
    reads = set()
    body = []
    input_index = {key: position for position, key in enumerate(inputs)}

    # PRIMARY AND CUT INPUTS
    for bit in netlist.port_bits("input"):
        body.append(f"  assign {net(bit)} = pi[{input_index[('port',) + bit]}];")
        drivers[bit] += 1
    for name, instance in sorted(found.items()):
        cell = cells[instance.cell]
        for pin in cell.outputs:
            for index, bit in pin_bits(instance, pin, cell):
                if bit[0] == "":
                    raise CheckError(f"{netlist.path}: output {pin} of {name} drives a constant")
                body.append(f"  assign {net(bit)} = pi[{input_index[('box', name, pin, index)]}];")
                drivers[bit] += 1

    # LOGIC CELLS
    left_out = 0
    for instance in netlist.instances:
        if physical(instance, cells):
            left_out += 1
            continue
        cell = cells[instance.cell]
        if cell.kind != "logic":
            continue
        connections = []
        for pin, bits in sorted(instance.pins.items()):
            if pin in cell.supplies:
                continue
            if pin not in cell.inputs and pin not in cell.outputs:
                raise CheckError(f"{netlist.path}: {instance.name} connects {pin}, which {cell.name} does not have")
            if len(bits) != 1:
                raise CheckError(f"{netlist.path}: {instance.name} connects {len(bits)} bits to {pin}")
            if pin in cell.outputs:
                if bits[0][0] == "":
                    raise CheckError(f"{netlist.path}: output {pin} of {instance.name} drives a constant")
                drivers[bits[0]] += 1
            else:
                reads.add(bits[0])
            connections.append(f".{pin}({net(bits[0])})")
        for pin in cell.inputs:
            if pin not in instance.pins:
                raise CheckError(f"{netlist.path}: input {pin} of {instance.name} ({cell.name}) is open")
        body.append(f"  {cell.name} {instance.written} ({', '.join(connections)});")

    for target, source in netlist.assigns:
        if target[0] == "":
            raise CheckError(f"{netlist.path}: assign to a constant")
        body.append(f"  assign {net(target)} = {net(source)};")
        drivers[target] += 1
        reads.add(source)

    # COMPARED POINTS
    for position, key in enumerate(points):
        if key[0] == "port":
            bit = key[1:]
        else:
            _, name, pin, index = key
            instance = found[name]
            bits = dict(pin_bits(instance, pin, cells[instance.cell]))
            if index not in bits:
                raise CheckError(f"{netlist.path}: input {point_name(name, pin, index)} is open")
            bit = bits[index]
        reads.add(bit)
        body.append(f"  assign po[{position}] = {net(bit)};")

    # DRIVERS
    multiple = sorted(port_name(bit) for bit, count in drivers.items() if count > 1)
    if multiple:
        raise CheckError(f"{netlist.path}: {len(multiple)} nets have more than one driver, first {', '.join(multiple[:5])}")
    undriven = sorted(port_name(bit) for bit in reads if bit[0] != "" and bit not in drivers)
    if undriven:
        raise CheckError(f"{netlist.path}: {len(undriven)} nets are read but not driven, first {', '.join(undriven[:5])}")

    header = [
        f"module {module} (pi, po);",
        f"  input [{len(inputs) - 1}:0] pi;",
        f"  output [{len(points) - 1}:0] po;",
        f"  wire [{max(len(nets), 1) - 1}:0] n;",
    ]
    path.write_text("\n".join(header + body + ["endmodule", ""]))
    return left_out


def write_models(cells, path):
    lines = ["library (netlist_match_cells) {"]
    for name in sorted(cells):
        cell = cells[name]
        if cell.kind != "logic":
            continue
        lines.append(f"  cell ({name}) {{")
        for pin in sorted(cell.inputs):
            lines.append(f"    pin ({pin}) {{ direction : input; }}")
        for pin in sorted(cell.outputs):
            lines.append(f'    pin ({pin}) {{ direction : output; function : "{cell.functions[pin]}"; }}')
        lines.append("  }")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def write_miter(inputs, points, path):
    path.write_text(
        f"module miter (pi, diff);\n"
        f"  input [{len(inputs) - 1}:0] pi;\n"
        f"  output [{len(points) - 1}:0] diff;\n"
        f"  wire [{len(points) - 1}:0] gold_po, gate_po;\n"
        f"  gold u_gold (.pi(pi), .po(gold_po));\n"
        f"  gate u_gate (.pi(pi), .po(gate_po));\n"
        f"  assign diff = gold_po ^ gate_po;\n"
        f"endmodule\n")


# MUTATION
def mutate(netlist, found, cells, path):
    """Turns one AND2 that feeds a flop's D pin into the OR2 of the same drive and flavour."""
    feeds = {}
    for name in sorted(found):
        if cells[found[name].cell].kind == "flop":
            for bit in found[name].pins.get("D", []):
                feeds.setdefault(bit, name)
    candidates = []
    for instance in netlist.instances:
        match = re.fullmatch(r"AND2x(\d+)_ASAP7_75t_(L|R|SL)", instance.cell)
        if not match or "Y" not in instance.pins:
            continue
        output = instance.pins["Y"][0]
        if output in feeds and instance.pins.get("A") != instance.pins.get("B"):
            candidates.append((instance.name, instance, f"OR2x{match[1]}_ASAP7_75t_{match[2]}", feeds[output]))
    if not candidates:
        raise CheckError(f"{netlist.path}: no AND2 drives a flop's D pin")
    _, instance, replacement, flop = min(candidates, key=lambda candidate: candidate[0])
    if replacement not in cells:
        raise CheckError(f"no Liberty model for {replacement}")
    statement = re.compile(rf"^\s*({re.escape(instance.cell)})\s+{re.escape(instance.written.strip())}\s*\(", re.M)
    found_at = [match.start(1) for match in statement.finditer(netlist.text)]
    if len(found_at) != 1:
        raise CheckError(f"{instance.name} appears {len(found_at)} times in {netlist.path}")
    start = found_at[0]
    path.write_text(netlist.text[:start] + replacement + netlist.text[start + len(instance.cell):])
    return instance, replacement, flop


# PROOF
def run(command, log, timeout, cwd):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=max(timeout, 1), cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout:.0f} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} returned {result.returncode}, see {log}: " + " / ".join(tail))
    return result.stdout + result.stderr


def read_outputs(path):
    """The output literals of a binary or ASCII AIGER file."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] not in (b"aig", b"aag"):
            raise CheckError(f"{path} is not an AIGER file")
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        if header[0] == b"aag":
            for _ in range(inputs):
                handle.readline()
        for _ in range(latches):
            handle.readline()
        return inputs, [int(handle.readline().split()[0]) for _ in range(outputs)]


def prove(work, points, tools, deadline):
    yosys, abc = tools
    # MITER
    # The purge after flatten keeps write_aiger from taking the miter's own inputs for undriven bits.
    (work / "miter.ys").write_text(
        "read_liberty cells.lib\n"
        "read_verilog gold.v\n"
        "read_verilog gate.v\n"
        "read_verilog miter.v\n"
        "hierarchy -check -top miter\n"
        "flatten -noscopeinfo\n"
        "opt_clean -purge\n"
        "check -assert\n"
        "techmap\n"
        "aigmap\n"
        "opt_clean -purge\n"
        "stat\n"
        "write_aiger -map miter.map miter.aig\n")
    say(f"yosys: building the miter, {work / 'miter.ys'}")
    run([yosys, "-q", "-l", "yosys.log", "-s", "miter.ys"], work / "yosys.out", deadline - time.time(), work)
    order = {}
    for line in (work / "miter.map").read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "output" and fields[3] == "diff":
            order[int(fields[1])] = int(fields[2])
    if sorted(order.values()) != list(range(len(points))):
        raise CheckError(f"the miter has {len(order)} diff outputs for {len(points)} points")

    # SWEEP AND PROOF
    # Sweeping merges only nodes that SAT proves equal, so a diff output left nonzero is unproved.
    # iprove then checks all outputs of the unswept miter at once. &cec -m is not used: it reads
    # a miter of many outputs as one of a single output and can report equivalence for a bad copy.
    (work / "miter.abc").write_text("&r miter.aig\n&ps\n&fraig\n&ps\n&w swept.aig\nread_aiger miter.aig\niprove\n")
    say(f"yosys-abc: sweeping the miter and proving every point, {work / 'miter.abc'}")
    output = run([abc, "-f", "miter.abc"], work / "abc.log", deadline - time.time(), work)
    output = re.sub(r"\x1b\[[0-9;]*m", "", output)
    for line in output.splitlines():
        if "i/o =" in line or "SATISFIABLE" in line or "UNDECIDED" in line:
            say("abc: " + " ".join(line.split()))
    _, literals = read_outputs(work / "swept.aig")
    if len(literals) != len(order):
        raise CheckError(f"the swept miter has {len(literals)} outputs, not {len(order)}")
    unproved = sorted(order[position] for position, literal in enumerate(literals) if literal != 0)

    differs = re.search(r"^SATISFIABLE \(output = (\d+)\)", output, re.M)
    if differs:
        position = int(differs[1])
        if position not in order:
            raise CheckError(f"iprove names output {position}, which the miter does not have")
        return sorted(set(unproved) | {order[position]}), order[position]
    if not re.search(r"^UNSATISFIABLE", output, re.M):
        raise CheckError(f"iprove gave no verdict, see {work / 'abc.log'}")
    if unproved:
        raise CheckError(f"iprove proved the miter, but the sweep left {len(unproved)} points, see {work / 'abc.log'}")
    return unproved, None


def describe(key):
    if key[0] == "port":
        return f"output {port_name(key[1:])}"
    return point_name(key[1], key[2], key[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold", type=Path, help="reference netlist")
    parser.add_argument("gate", type=Path, help="netlist proved against it")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--mutate", action="store_true",
                        help="prove a copy of the second netlist with one AND2 in a flop's D cone made OR2, which must fail")
    parser.add_argument("--timeout", type=float, default=1200, help="seconds for the whole check")
    args = parser.parse_args()
    started = time.time()
    deadline = started + args.timeout

    try:
        tools = shutil.which("yosys"), shutil.which("yosys-abc")
        if None in tools:
            raise CheckError("yosys or yosys-abc not found")
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set")
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
        for path in (args.gold, args.gate):
            if not path.is_file():
                raise CheckError(f"no netlist {path}")
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        for stale in ("gold.v", "gate.v", "miter.v", "cells.lib", "miter.aig", "miter.map", "swept.aig", "mutated.v",
                      "yosys.log", "abc.log"):
            (work / stale).unlink(missing_ok=True)

        # NETLISTS AND MODELS
        gold, gate = Netlist(args.gold), Netlist(args.gate)
        say(f"{args.gold}: {len(gold.instances)} instances; {args.gate}: {len(gate.instances)} instances")
        instances = gold.instances + gate.instances
        names = {instance.cell for instance in instances if set(instance.pins) - SUPPLIES}
        if args.mutate:
            names |= {re.sub(r"^AND2x", "OR2x", name) for name in names if name.startswith("AND2x")}
        cells, sources = load_cells(platform, names, {instance.cell for instance in instances} - names)
        say(f"{len(cells)} cell types from {len(sources)} Liberty files of {platform / 'lib' / 'NLDM'} ({CORNER})")

        # REGISTERS, MACROS AND PORTS
        gold_boxes, gate_boxes, problems = check_interfaces(gold, gate, cells)
        if problems:
            for problem in problems[:20]:
                say(problem)
            raise CheckError(f"{len(problems)} differences in ports, registers or macros, first: {problems[0]}")
        kinds = Counter((cells[instance.cell].kind, cells[instance.cell].family) for instance in gold_boxes.values())
        for (kind, family), count in sorted(kinds.items()):
            say(f"{kind} {family}: {count} in both netlists, names and kinds equal")
        ports = Counter(direction for direction, _ in gold.ports.values())
        widths = {direction: len(gold.port_bits(direction)) for direction in ports}
        say(f"ports equal: {ports['input']} inputs of {widths['input']} bits, "
            f"{ports['output']} outputs of {widths['output']} bits")

        if args.mutate:
            mutated = work / "mutated.v"
            instance, replacement, flop = mutate(gate, gate_boxes, cells, mutated)
            say(f"mutated {instance.name}: {instance.cell} made {replacement}, into {flop}/D; copy {mutated}")
            gate = Netlist(mutated)
            gate_boxes = boxes(gate, cells)

        # CUT MODULES
        inputs, points = cut_points(gold, gold_boxes, gate_boxes, cells)
        left_out = write_cut(gold, gold_boxes, cells, inputs, points, "gold", work / "gold.v")
        left_out += write_cut(gate, gate_boxes, cells, inputs, points, "gate", work / "gate.v")
        write_models(cells, work / "cells.lib")
        write_miter(inputs, points, work / "miter.v")
        if left_out:
            say(f"{left_out} instances without signal connections left out")
        say(f"{len(inputs)} cut inputs, {len(points)} points to prove")

        unproved, differs = prove(work, points, tools, deadline)
    except CheckError as error:
        fail(str(error))

    # VERDICT
    categories = Counter()
    for key in points:
        if key[0] == "port":
            categories["output"] += 1
        else:
            categories[cells[gold_boxes[key[1]].cell].kind] += 1
    register_inputs = sum(categories[kind] for kind in SEQUENTIAL)
    registers = Counter(cells[instance.cell].kind for instance in gold_boxes.values())
    breakdown = ", ".join(f"{registers[kind]} {plural}" for kind, plural in SEQUENTIAL.items() if registers[kind])
    say(f"{time.time() - started:.0f} s")
    if differs is not None:
        say(f"iprove found inputs on which {describe(points[differs])} differs")
    if unproved or differs is not None:
        names = ", ".join(describe(points[position]) for position in unproved[:10])
        fail(f"{len(unproved)} of {len(points)} points not proved equal, first: {names}")
    print(f"NETLIST MATCH PASS: {categories['output']} outputs, {register_inputs} register inputs ({breakdown}), "
          f"{categories['macro']} macro inputs proved equal", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        fail(f"the check stopped on {type(error).__name__}: {error}")
