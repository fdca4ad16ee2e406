#!/usr/bin/env python3
# ======================================================================
# stream_latency.py  Flip-flop count from stream ports to partitions
# ======================================================================
"""Counts, for every bit of every stream port of sdf_top, the flip-flops
from the port up to and including the first register inside the partition
that the bit reaches. Every bit of stream k must reach partition k, and
only it, after exactly the expected number of flip-flops on every path.

usage: stream_latency.py --liberty GLOB [--liberty GLOB ...] NETLIST ...

The netlists are structural Verilog, the top's and the partition's (a
synthesized or a placed one); a module defined in them is traced through,
and every other cell must be a Liberty cell.
"""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict, deque

STREAM_PORT = re.compile(r"^cs(\d+)_")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    group_head = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in handle:
                match = group_head.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell" and cell is None:
                        cell = LibertyCell(name)
                        cells[name] = cell
                        cell_depth = depth + 1
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = name
                        pin_depth = depth + 1
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                elif cell is not None:
                    if "clock_gating_integrated_cell" in line:
                        cell.sequential = True
                    if pin is not None and depth == pin_depth:
                        direction = re.match(r"^\s*direction\s*:\s*(\w+)", line)
                        if direction:
                            if direction.group(1) == "output":
                                cell.outputs.add(pin)
                            else:
                                cell.inputs.add(pin)
                        if re.match(r"^\s*clock\s*:\s*true", line):
                            cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\[|\]|:|\{|\}|,)")


def tokens(text):
    position = 0
    found = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the expression '{text}'")
        found.append(match.group(1))
        position = match.end()
    return found


def constant_width(token):
    size = token.split("'")[0]
    return int(size) if size else 32


def expand(expression, module):
    """Bits of an expression, most significant first; None for a constant."""
    items = tokens(expression)
    bits, rest = expand_items(items, module)
    if rest:
        raise CheckError(f"cannot read the expression '{expression}' in {module.name}")
    return bits


def expand_items(items, module):
    if not items:
        return [], []
    head = items[0]
    if head == "{":
        bits = []
        rest = items[1:]
        while rest and rest[0] != "}":
            part, rest = expand_items(rest, module)
            bits.extend(part)
            if rest and rest[0] == ",":
                rest = rest[1:]
        return bits, rest[1:]
    if "'" in head:
        return [None] * constant_width(head), items[1:]
    if head[0].isdigit():
        return [None] * 32, items[1:]
    name = head[1:] if head.startswith("\\") else head
    rest = items[1:]
    if rest and rest[0] == "[":
        high = int(rest[1])
        if rest[2] == ":":
            low = int(rest[3])
            rest = rest[5:]
        else:
            low = high
            rest = rest[3:]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)], rest
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)], rest
    return [name], rest


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_connections(body):
    connections = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        match = re.match(r"\.\s*(\\\S+|[\w$]+)\s*\(", body[start:])
        if not match:
            position = start + 1
            continue
        pin = match.group(1).lstrip("\\")
        depth = 1
        index = start + match.end()
        expression_start = index
        while depth:
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        connections.append((pin, body[expression_start:index - 1]))
        position = index
    return connections


def read_verilog(paths):
    modules = {}
    declaration = re.compile(r"^(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", re.S)
    for path in paths:
        with open(path, errors="replace") as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1).lstrip("\\"))
            body = match.group(2)
            header_end = body.find(";")
            header = body[:header_end]
            module.ports = [p.strip().lstrip("\\") for p in re.sub(r"[()]", " ", header).split(",") if p.strip()]
            statements = body[header_end + 1:].split(";")
            for statement in statements:
                statement = statement.strip()
                if not statement:
                    continue
                found = declaration.match(statement)
                if found:
                    kind, high, low, names = found.groups()
                    for name in names.split(","):
                        name = name.strip().lstrip("\\").split("=")[0].strip()
                        if not name:
                            continue
                        if high is not None:
                            module.ranges[name] = (int(high), int(low))
                        if kind in ("input", "output", "inout"):
                            module.directions[name] = kind
                    continue
                if statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    module.assigns.append((left, right))
                    continue
                instance = re.match(r"^(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
                if instance:
                    cell, name, connections = instance.groups()
                    module.instances.append((cell.lstrip("\\"), name.lstrip("\\"), split_connections(connections)))
                    continue
                raise CheckError(f"{path}: unread statement in module {module.name}: '{statement[:80]}'")
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------
# Flat graph
# ----------------------------------------------------------------------
class Graph:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def module_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def elaborate(modules, liberty, top, partition):
    graph = Graph()
    partitions = {}

    def build(module, prefix, port_nets, partition_index):
        def net(bit):
            if bit is None:
                return None
            if bit in port_nets:
                return port_nets[bit]
            return prefix + bit

        for left, right in module.assigns:
            left_bits = expand(left, module)
            right_bits = expand(right, module)
            for a, b in zip(left_bits, right_bits):
                if a is not None and b is not None:
                    graph.join(net(a), net(b))

        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                child_ports = {}
                for pin, expression in connections:
                    pin_bits = module_bits(child, pin)
                    bits = expand(expression, module)
                    for pin_bit, bit in zip(pin_bits, bits):
                        if bit is not None:
                            child_ports[pin_bit] = net(bit)
                index = partition_index
                if cell == partition:
                    found = re.search(r"\[(\d+)\]", name)
                    if not found:
                        raise CheckError(f"partition {path} has no index in its name")
                    index = int(found.group(1))
                    partitions[index] = path
                build(child, path + "/", child_ports, index)
            elif cell in liberty:
                view = liberty[cell]
                if cell == partition:
                    raise CheckError(f"{path} is a view of {partition} without its netlist, so its first register is unseen")
                pins_in = []
                pins_out = []
                for pin, expression in connections:
                    bits = [net(b) for b in expand(expression, module)]
                    if pin in view.outputs:
                        pins_out.extend(b for b in bits if b is not None)
                    elif pin not in view.clocks:
                        pins_in.extend(b for b in bits if b is not None)
                graph.cells.append((path, view.sequential, pins_in, pins_out, partition_index))
            else:
                raise CheckError(f"{path}: cell {cell} is neither a module of the netlists nor a Liberty cell")

    if top not in modules:
        raise CheckError(f"module {top} is not in the netlists")
    top_module = modules[top]
    build(top_module, "", {}, None)
    return graph, partitions, top_module


# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------
def load_table(graph):
    loads = defaultdict(list)
    for number, (path, sequential, pins_in, pins_out, index) in enumerate(graph.cells):
        for bit in pins_in:
            loads[graph.find(bit)].append(number)
    return loads


def trace(graph, loads, start, limit):
    """Least flip-flop count from a net to each partition register it
    reaches. A register that holds its value through a feedback mux only
    lengthens a path, so the least count is the latency."""
    reached = {}
    best = {}
    queue = deque([(graph.find(start), 0)])
    while queue:
        net, depth = queue.popleft()
        if best.get(net, limit + 1) <= depth:
            continue
        best[net] = depth
        for number in loads[net]:
            path, sequential, pins_in, pins_out, index = graph.cells[number]
            if not sequential:
                for bit in pins_out:
                    queue.appendleft((graph.find(bit), depth))
                continue
            if index is not None:
                reached[path] = min(reached.get(path, limit + 1), depth + 1)
                continue
            if depth + 1 < limit:
                for bit in pins_out:
                    queue.append((graph.find(bit), depth + 1))
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files, glob patterns allowed")
    parser.add_argument("--top", default="sdf_top")
    parser.add_argument("--partition", default="sdf_part")
    parser.add_argument("--cycles", type=int, default=3)
    parser.add_argument("--streams", type=int, default=6)
    arguments = parser.parse_args()

    try:
        liberty_files = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
        if not liberty_files:
            raise CheckError("no Liberty file matches " + " ".join(arguments.liberty))
        liberty = read_liberty(liberty_files)
        modules = read_verilog(arguments.netlists)
        graph, partitions, top = elaborate(modules, liberty, arguments.top, arguments.partition)
        if sorted(partitions) != list(range(arguments.streams)):
            raise CheckError(f"expected partitions 0 to {arguments.streams - 1}, found {sorted(partitions)}")

        stream_bits = defaultdict(list)
        for port in top.ports:
            found = STREAM_PORT.match(port)
            if found and top.directions.get(port) == "input":
                stream_bits[int(found.group(1))].extend(module_bits(top, port))
        if sorted(stream_bits) != list(range(arguments.streams)):
            raise CheckError(f"expected stream ports cs0_ to cs{arguments.streams - 1}_, found {sorted(stream_bits)}")

        loads = load_table(graph)
        owner = {path: index for path, sequential, pins_in, pins_out, index in graph.cells}
        failures = 0
        for stream in sorted(stream_bits):
            good = 0
            wrong = []
            for bit in stream_bits[stream]:
                reached = trace(graph, loads, bit, arguments.cycles + 4)
                if not reached:
                    wrong.append(f"{bit} reaches no partition register")
                bad = [(path, depth) for path, depth in sorted(reached.items())
                       if owner[path] != stream or depth != arguments.cycles]
                for path, depth in bad[:2]:
                    wrong.append(f"{bit} reaches {path} after {depth} flip-flops")
                if reached and not bad:
                    good += 1
            status = "ok" if not wrong else "FAIL"
            print(f"stream {stream}  {len(stream_bits[stream]):4d} bits, "
                  f"{good:4d} of them at {arguments.cycles} cycles into {partitions[stream]}  {status}")
            for line in wrong[:10]:
                print(f"    {line}")
            if len(wrong) > 10:
                print(f"    ... {len(wrong) - 10} more")
            failures += len(stream_bits[stream]) - good

    except CheckError as error:
        print(f"STREAM LATENCY FAIL: {error}")
        return 1

    if failures:
        print(f"STREAM LATENCY FAIL: {failures} stream bits not at {arguments.cycles} cycles")
        return 1
    print(f"STREAM LATENCY PASS: every stream bit reaches its partition's input register in {arguments.cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
