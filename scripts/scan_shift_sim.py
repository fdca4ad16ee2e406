#!/usr/bin/env python3
# ======================================================================
# scan_shift_sim.py  Scan chain trace and shift simulation
# ======================================================================
"""Traces every scan chain of a placed or final netlist from its scan_out
port back to its scan_in port, then shifts patterns through all chains in
a Verilator simulation of the same netlist and compares the two.

usage: scan_shift_sim.py --liberty GLOB [--liberty GLOB ...] [--model FILE ...]
                         --work DIR NETLIST ...
"""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

# The netlist reader is shared with stream_latency.py. No bytecode is
# written, so the checkout stays clean.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stream_latency import CheckError, Graph, expand, module_bits, read_verilog

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SYNCHRONIZER_MODULES = ("sdf_sync", "sdf_reset_sync")

# Held on these inputs where the block has them. Every other input is 0.
STATIC_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}

FLUSH_MARGIN = 16
PATTERN_EXTRA = 64


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
class LibertyCell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.functions = {}
        self.pin_flags = defaultdict(set)
        self.storage = []
        self.gating = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def flop(self):
        return next((group for group in self.storage if group["kind"] == "ff"), None)

    def sequential(self):
        return bool(self.storage) or self.gating is not None

    def asynchronous(self):
        return any("clear" in group or "preset" in group for group in self.storage)

    def scan(self):
        return self.flop() is not None and "SI" in self.directions and "SE" in self.directions

    def gate_pin(self, flag):
        return next((pin for pin, flags in self.pin_flags.items() if flag in flags), None)


def read_liberty(paths):
    cells = {}
    group_head = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            stack = []
            for line in handle:
                head = group_head.match(line)
                if head:
                    kind, arguments = head.groups()
                    arguments = arguments.replace('"', "").strip()
                    entry = {"kind": kind, "arguments": arguments}
                    if kind == "cell" and not any(group["kind"] == "cell" for group in stack):
                        entry["cell"] = LibertyCell(arguments, path)
                        cells[arguments] = entry["cell"]
                    stack.append(entry)
                    closing = line.count("}") - line.count("{") + 1
                else:
                    found = attribute.match(line)
                    if found and stack:
                        store_attribute(stack, found.group(1), found.group(2).strip())
                    closing = line.count("}") - line.count("{")
                for _ in range(max(closing, 0)):
                    if stack:
                        stack.pop()
    return cells


def store_attribute(stack, key, value):
    group = stack[-1]
    owner = next((entry["cell"] for entry in reversed(stack) if "cell" in entry), None)
    if owner is None:
        return
    kind = group["kind"]
    if kind == "cell" and key == "clock_gating_integrated_cell":
        owner.gating = value
    elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2].get("cell") is owner:
        pin = group["arguments"]
        if key == "direction":
            owner.directions[pin] = value
        elif key == "function":
            owner.functions[pin] = value
        elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                     "clock_gate_out_pin") and value == "true":
            owner.pin_flags[pin].add(key)
    elif kind in ("ff", "latch") and stack[-2].get("cell") is owner:
        if "record" not in group:
            variables = [name.strip() for name in group["arguments"].split(",")]
            group["record"] = {"kind": kind, "variables": variables}
            owner.storage.append(group["record"])
        group["record"][key] = value


# ----------------------------------------------------------------------
# Liberty boolean functions
# ----------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]")


def evaluate(function, values):
    items = FUNCTION_TOKEN.findall(function)
    if "".join(items) != re.sub(r"\s+", "", function):
        raise CheckError(f"cannot read the Liberty function '{function}'")

    def parse_or(index):
        value, index = parse_xor(index)
        while index < len(items) and items[index] in ("+", "|"):
            other, index = parse_xor(index + 1)
            value = value or other
        return value, index

    def parse_xor(index):
        value, index = parse_and(index)
        while index < len(items) and items[index] == "^":
            other, index = parse_and(index + 1)
            value = value != other
        return value, index

    def parse_and(index):
        value, index = parse_factor(index)
        while index < len(items) and items[index] not in ("+", "|", "^", ")"):
            if items[index] in ("*", "&"):
                index += 1
            other, index = parse_factor(index)
            value = value and other
        return value, index

    def parse_factor(index):
        token = items[index]
        if token == "!":
            value, index = parse_factor(index + 1)
            value = not value
        elif token == "(":
            value, index = parse_or(index + 1)
            index += 1
        elif token in ("0", "1"):
            value, index = token == "1", index + 1
        else:
            if token not in values:
                raise CheckError(f"the Liberty function '{function}' uses '{token}'")
            value, index = values[token], index + 1
        while index < len(items) and items[index] == "'":
            value, index = not value, index + 1
        return value, index

    value, index = parse_or(0)
    if index != len(items):
        raise CheckError(f"cannot read the Liberty function '{function}'")
    return value


def buffer_polarity(cell):
    """Input pin and inversion of a one-input, one-output logic cell, else None."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.sequential() or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    function = cell.functions[outputs[0]]
    low = evaluate(function, {inputs[0]: False})
    high = evaluate(function, {inputs[0]: True})
    if low == high:
        return None
    return inputs[0], low


def scan_polarity(cell, pin):
    """True when a scan flop's output pin gives the inverse of SI in shift."""
    group = cell.flop()
    function = cell.functions.get(pin)
    if function is None:
        raise CheckError(f"{cell.name} output {pin} has no function")
    results = set()
    for scan_in in (False, True):
        for data in (False, True):
            values = {name: False for name in cell.inputs()}
            values.update({"SE": True, "SI": scan_in, "D": data})
            state = evaluate(group["next_state"], values)
            values[group["variables"][0]] = state
            if len(group["variables"]) > 1:
                values[group["variables"][1]] = not state
            results.add((scan_in, evaluate(function, values)))
    if results == {(False, False), (True, True)}:
        return False
    if results == {(False, True), (True, False)}:
        return True
    raise CheckError(f"{cell.name} pin {pin} does not follow SI with SE high")


def clock_pin(cell):
    group = cell.flop()
    names = re.findall(r"[A-Za-z_]\w*", group.get("clocked_on", ""))
    if len(names) != 1:
        raise CheckError(f"{cell.name} is clocked on '{group.get('clocked_on')}'")
    return names[0], "!" in group["clocked_on"]


# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------
class Instance:
    def __init__(self, path, cell, pins):
        self.path = path
        self.cell = cell
        self.pins = pins


# The nets are joined with the stream latency check's union-find.
class Design(Graph):
    def __init__(self):
        super().__init__()
        self.instances = []
        self.used_cells = set()
        self.physical_only = set()


def elaborate(modules, library, top):
    design = Design()

    def build(module, prefix, port_nets):
        def net(bit):
            if bit is None:
                return None
            return port_nets.get(bit, prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(expand(left, module), expand(right, module)):
                if first is not None and second is not None:
                    design.join(net(first), net(second))

        for cell_name, name, connections in module.instances:
            path = prefix + name
            if cell_name in modules:
                child = modules[cell_name]
                child_ports = {}
                for pin, expression in connections:
                    for pin_bit, bit in zip(module_bits(child, pin), expand(expression, module)):
                        if bit is not None:
                            child_ports[pin_bit] = net(bit)
                build(child, path + "/", child_ports)
            elif cell_name in library:
                cell = library[cell_name]
                pins = {}
                for pin, expression in connections:
                    bits = expand(expression, module)
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                    for pin_bit, bit in zip(names, bits):
                        if bit is not None:
                            pins[pin_bit] = net(bit)
                design.instances.append(Instance(path, cell, pins))
                design.used_cells.add(cell_name)
            elif not any(expression.strip() for pin, expression in connections):
                design.physical_only.add(cell_name)
            else:
                raise CheckError(f"{path}: cell {cell_name} is neither a module of the netlists nor a Liberty cell")

    if top not in modules:
        raise CheckError(f"module {top} is not in the netlists")
    build(modules[top], "", {})
    return design


def pin_direction(cell, pin):
    return cell.directions.get(pin.split("[")[0])


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.inverting_flops = 0
        self.clocks = set()
        self.problems = []
        self.simulated = None

    def length(self):
        return len(self.flops)

    def inverting(self):
        return (self.inverters + self.inverting_flops) % 2 == 1


class Tracer:
    def __init__(self, design, top, synchronizer_names):
        self.design = design
        self.synchronizer_names = synchronizer_names
        self.drivers = {}
        self.ports = {}
        for number, instance in enumerate(design.instances):
            for pin, net in instance.pins.items():
                if pin_direction(instance.cell, pin) == "output":
                    self.drivers.setdefault(design.find(net), (number, pin))
        for port in top.ports:
            if top.directions.get(port) == "input":
                for bit in module_bits(top, port):
                    self.ports[design.find(bit)] = bit
        self.clock_roots = {}
        self.enable_roots = {}

    def synchronizer(self, path):
        parts = re.split(r"[./]", path.replace("\\", ""))
        return any(re.sub(r"\[\d+\]$", "", part) in self.synchronizer_names for part in parts)

    def describe(self, instance):
        notes = []
        if self.synchronizer(instance.path):
            notes.append("a synchronizer stage")
        if instance.cell.asynchronous():
            notes.append("asynchronously reset")
        return f"{instance.path} ({instance.cell.name}{', ' + ', '.join(notes) if notes else ''})"

    def back_through_buffers(self, net, accept_gate):
        """Port behind a net through buffers, inverters and, where asked,
        clock gates. Returns (port or None, inversions, last cell seen)."""
        inversions = 0
        for _ in range(256):
            net = self.design.find(net)
            if net in self.ports:
                return self.ports[net], inversions, None
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions, "no driver"
            instance = self.design.instances[driver[0]]
            if accept_gate and instance.cell.gating is not None:
                net = instance.pins.get(instance.cell.gate_pin("clock_gate_clock_pin"))
                if net is None:
                    return None, inversions, instance.path
                continue
            through = buffer_polarity(instance.cell)
            if through is None or through[0] not in instance.pins:
                return None, inversions, instance.path
            inversions += through[1]
            net = instance.pins[through[0]]
        return None, inversions, "a loop"

    def clock_of(self, instance):
        pin, falling = clock_pin(instance.cell)
        net = self.design.find(instance.pins.get(pin, ""))
        if net not in self.clock_roots:
            port, inversions, stop = self.back_through_buffers(net, True)
            self.clock_roots[net] = (port or f"? ({stop})", (inversions % 2 == 1))
        port, inverted = self.clock_roots[net]
        return f"{port}{' falling' if inverted != falling else ''}"

    def enable_of(self, instance):
        net = self.design.find(instance.pins.get("SE", ""))
        if net not in self.enable_roots:
            port, inversions, stop = self.back_through_buffers(net, False)
            self.enable_roots[net] = port if port and inversions % 2 == 0 else f"? ({stop or 'inverted ' + port})"
        return self.enable_roots[net]

    def trace(self, index, scan_in, scan_out):
        chain = Chain(index)
        net = self.design.find(scan_out)
        seen = set()
        while True:
            if net in self.ports:
                if self.ports[net] != scan_in:
                    chain.problems.append(f"starts at port {self.ports[net]}, not {scan_in}")
                break
            driver = self.drivers.get(net)
            if driver is None:
                chain.problems.append(f"is broken, net {net} has no driver")
                break
            number, pin = driver
            if number in seen:
                chain.problems.append(f"loops back at {self.design.instances[number].path}")
                break
            seen.add(number)
            instance = self.design.instances[number]
            cell = instance.cell
            if cell.scan():
                chain.flops.append(number)
                chain.inverting_flops += scan_polarity(cell, pin)
                if "SI" not in instance.pins:
                    chain.problems.append(f"is broken, {instance.path} has no SI connection")
                    break
                net = self.design.find(instance.pins["SI"])
                continue
            through = buffer_polarity(cell)
            if through is not None and through[0] in instance.pins:
                chain.inverters += through[1]
                net = self.design.find(instance.pins[through[0]])
                continue
            if cell.flop() is not None:
                chain.problems.append(f"is broken, it reaches the non-scan flop {self.describe(instance)}")
            else:
                chain.problems.append(f"is broken, it reaches {instance.path} ({cell.name})")
            break
        chain.flops.reverse()

        for number in chain.flops:
            instance = self.design.instances[number]
            chain.clocks.add(self.clock_of(instance))
            if self.synchronizer(instance.path) or instance.cell.asynchronous():
                chain.problems.append(f"holds {self.describe(instance)}")
            enable = self.enable_of(instance)
            if enable != "scan_en":
                chain.problems.append(f"holds {instance.path}, whose SE comes from {enable}")
        if len(chain.clocks) > 1:
            chain.problems.append(f"mixes the clocks {', '.join(sorted(chain.clocks))}")
        return chain


def synchronizer_instances(rtl_folder):
    names = set()
    pattern = re.compile(r"\b(" + "|".join(SYNCHRONIZER_MODULES) + r")\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.S)
    sources = sorted(glob.glob(os.path.join(rtl_folder, "*.sv")))
    if not sources:
        raise CheckError(f"no RTL in {rtl_folder} to find the synchronizer instances")
    for path in sources:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        names.update(name for module, name in pattern.findall(text))
    if not names:
        raise CheckError(f"no instance of {' or '.join(SYNCHRONIZER_MODULES)} in {rtl_folder}")
    return names


def stitch_log_lengths(paths):
    lengths = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                found = re.search(r"chain (\d+) holds (\d+)", line)
                if found:
                    lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        raise CheckError(f"no chain length in {' '.join(paths)}")
    return lengths


# ----------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------
# Yosys turns every Liberty cell with functions into a Verilog model. The
# clock gate is a statetable, which read_liberty skips, so its model is
# written here as the latch and AND gate of latch_posedge_precontrol.
def clock_gate_model(cell):
    if cell.gating != "latch_posedge_precontrol":
        raise CheckError(f"{cell.name} is a {cell.gating} clock gate, which has no model here")
    clock = cell.gate_pin("clock_gate_clock_pin")
    enable = cell.gate_pin("clock_gate_enable_pin")
    test = cell.gate_pin("clock_gate_test_pin")
    output = cell.gate_pin("clock_gate_out_pin")
    if None in (clock, enable, test, output):
        raise CheckError(f"{cell.name} lacks a clock gate pin")
    return "\n".join([
        f"module {cell.name} ({clock}, {enable}, {test}, {output});",
        f"  input {clock};",
        f"  input {enable};",
        f"  input {test};",
        f"  output {output};",
        "  reg enable_latch;",
        "  always_latch begin",
        f"    if (!{clock}) begin",
        f"      enable_latch = {enable} | {test};",
        "    end",
        "  end",
        f"  assign {output} = {clock} & enable_latch;",
        "endmodule",
        ""])


def write_models(design, library, model_files, work):
    modelled = set()
    for path in model_files:
        with open(path) as handle:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    wanted = design.used_cells - modelled
    gates = sorted(name for name in wanted if library[name].gating is not None)
    from_liberty = sorted(wanted - set(gates))
    liberty_files = sorted({library[name].path for name in from_liberty})

    script = os.path.join(work, "cell_models.ys")
    generated = os.path.join(work, "cell_models_all.v")
    with open(script, "w") as handle:
        for path in liberty_files:
            handle.write(f"read_liberty -ignore_miss_func -overwrite {path}\n")
        handle.write(f"write_verilog -noattr {generated}\n")
    run(["yosys", "-q", "-s", script], work, "yosys cell models", os.path.join(work, "cell_models.log"))

    with open(generated) as handle:
        text = handle.read()
    bodies = {found.group(1): found.group(0)
              for found in re.finditer(r"^module\s+\\?(\S+?)\s*\(.*?^endmodule\s*$", text, re.M | re.S)}
    missing = [name for name in from_liberty if name not in bodies]
    if missing:
        raise CheckError(f"yosys wrote no model for {', '.join(missing[:5])}")

    models = os.path.join(work, "cell_models.v")
    with open(models, "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py from the Liberty files below.\n")
        for path in liberty_files:
            handle.write(f"//   {path}\n")
        for name in from_liberty:
            handle.write(bodies[name] + "\n")
        for name in gates:
            handle.write(clock_gate_model(library[name]))
        for name in sorted(design.physical_only - modelled):
            handle.write(f"module {name};\nendmodule\n")
    return models


# ----------------------------------------------------------------------
# Stimulus and testbench
# ----------------------------------------------------------------------
def sequence(seed, length):
    state = seed & 0xFFFFFFFF or 1
    bits = []
    for _ in range(length):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        bits.append(state & 1)
    return bits


def build_stimulus(chains, chain_clock, clocks):
    """One phase per clock, in which only that clock pulses. Each chain of
    the phase gets a flush, a walking one and its own pseudo-random
    sequence. Returns the vectors and, per chain, its phase and marks."""
    vectors = []
    plan = {}
    for clock in clocks:
        members = [chain for chain in chains if chain_clock[chain.index] == clock]
        if not members:
            continue
        window = max(chain.length() for chain in members) + FLUSH_MARGIN
        pattern = window + PATTERN_EXTRA
        start = len(vectors)
        walking_one = window
        total = 3 * window + 1 + pattern
        inputs = {}
        for chain in members:
            bits = [0] * total
            bits[walking_one] = 1
            pattern_start = 2 * window + 1
            bits[pattern_start:pattern_start + pattern] = sequence(0x9E3779B9 * (chain.index + 1), pattern)
            inputs[chain.index] = bits
            plan[chain.index] = (start, walking_one, bits)
        for cycle in range(total):
            vectors.append((clock, {index: bits[cycle] for index, bits in inputs.items()}))
    return vectors, plan


def write_bench(top, design_top, clocks, chain_count, vectors, work):
    stimulus = os.path.join(work, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for clock, bits in vectors:
            clock_bits = "".join("1" if name == clock else "0" for name in reversed(clocks))
            scan_bits = "".join(str(bits.get(index, 0)) for index in reversed(range(chain_count)))
            handle.write(clock_bits + scan_bits + "\n")

    connections = []
    for port in design_top.ports:
        direction = design_top.directions.get(port)
        if port in ("scan_in", "scan_out") or port in clocks:
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            width = len(module_bits(design_top, port))
            value = STATIC_INPUTS.get(port, 0)
            connections.append(f"    .{port} ({width}'d{value})")
        else:
            connections.append(f"    .{port} ()")

    clock_declarations = "\n".join(f"  logic {name} = 1'b0;" for name in clocks)
    clock_rise = "{" + ", ".join(reversed(clocks)) + "}"
    bench = os.path.join(work, "scan_shift_bench.sv")
    with open(bench, "w") as handle:
        handle.write(f"""// Generated by scripts/scan_shift_sim.py
module scan_shift_bench;
  localparam int CHAINS = {chain_count};
  localparam int CLOCKS = {len(clocks)};
  localparam int CYCLES = {len(vectors)};

  logic [CLOCKS+CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
{clock_declarations}
  integer record;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    record = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle][CHAINS-1:0];
      #4;
      $fwrite(record, "%b\\n", scan_out);
      {clock_rise} = stimulus[cycle][CHAINS +: CLOCKS];
      #5;
      {clock_rise} = '0;
      #1;
    end
    $fclose(record);
    $finish;
  end
endmodule
""")
    return bench


def run(command, folder, label, log, timeout=3600):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{label} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{label} failed with status {result.returncode}, see {log}")
    return time.time() - started


def simulate(arguments, modules, design, library, top_module, chains, chain_clock, clocks):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for name in ("response.txt", "obj"):
        path = os.path.join(work, name)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)

    models = write_models(design, library, arguments.model, work)
    vectors, plan = build_stimulus(chains, chain_clock, clocks)
    bench = write_bench(arguments.top, top_module, clocks, len(chains), vectors, work)

    # A module that the netlists instantiate, such as the partition under
    # the top, is verilated once as a hierarchical block. Six inlined
    # partitions take about five times as long to build.
    blocks = sorted({cell for module in modules.values() for cell, name, connections in module.instances
                     if cell in modules})
    control = os.path.join(work, "blocks.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        for block in blocks:
            handle.write(f'hier_block -module "{block}"\n')
    options = ["--hierarchical"] if blocks else []

    # Verilate only, then run make here with each block's library first.
    # Under --binary the generated makefiles verilate a block twice at once
    # (one rule with two targets) and build its library twice at once (from
    # hier_build and from the top's verilation, which inherits --build),
    # and about one build in five then failed at the link.
    sources = [control, bench, models] + [os.path.abspath(path) for path in arguments.model + arguments.netlists]
    jobs = str(arguments.jobs)
    build_time = run(["verilator", "--cc", "--exe", "--main", "--timing", "-j", jobs, "--threads", "1",
                      "--Mdir", "obj"] + options + [
                      "--top-module", "scan_shift_bench", "--x-assign", "unique", "--x-initial", "unique",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                      "-o", "scan_shift_bench"] + sources,
                     work, "Verilator", os.path.join(work, "verilator_build.log"), arguments.timeout)

    objects = os.path.join(work, "obj")
    for block in blocks:
        build_time += run(["make", "-C", objects, "-f", "Vscan_shift_bench_hier.mk", "-j", jobs,
                           f"V{block}/lib{block}.a"],
                          work, f"build of the {block} library", os.path.join(work, f"{block}_build.log"),
                          arguments.timeout)
    build_time += run(["make", "-C", objects, "-f", "Vscan_shift_bench.mk", "-j", jobs, "scan_shift_bench"],
                      work, "testbench build", os.path.join(work, "bench_build.log"), arguments.timeout)
    run_time = run([os.path.join(work, "obj", "scan_shift_bench"), "+verilator+rand+reset+2",
                    f"+verilator+seed+{arguments.seed}"],
                   work, "simulation", os.path.join(work, "simulation.log"), arguments.timeout)

    with open(os.path.join(work, "response.txt")) as handle:
        response = [line.strip() for line in handle if line.strip()]
    if len(response) != len(vectors):
        raise CheckError(f"the simulation recorded {len(response)} of {len(vectors)} cycles")
    for line in response:
        if len(line) != len(chains) or set(line) - {"0", "1"}:
            raise CheckError(f"unreadable scan_out sample '{line}'")

    for chain in chains:
        start, walking_one, bits = plan[chain.index]
        position = len(chains) - 1 - chain.index
        output = [int(response[start + cycle][position]) for cycle in range(len(bits))]
        level = output[walking_one]
        arrival = next((cycle for cycle in range(walking_one, len(bits)) if output[cycle] != level), None)
        if arrival is None:
            chain.problems.append("never showed the walking one at scan_out in simulation")
            continue
        delay = arrival - walking_one
        wrong = [cycle for cycle in range(delay, len(bits)) if output[cycle] != bits[cycle - delay] ^ level]
        chain.simulated = (delay, level == 1)
        if wrong:
            chain.problems.append(f"shows {len(wrong)} wrong scan_out bits in simulation at a delay of "
                                  f"{delay}, the first in cycle {wrong[0]} of its phase")
        if delay != chain.length():
            chain.problems.append(f"shifts in {delay} cycles in simulation but the trace holds {chain.length()} flops")
        if (level == 1) != chain.inverting():
            chain.problems.append("has the opposite polarity in simulation to the trace")
    return build_time, run_time, len(vectors)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def netlist_from_database(database, work):
    """Structural Verilog of a placed or routed database, by OpenROAD."""
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, os.path.basename(database)[:-len(".odb")] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(database)}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", script], work, f"openroad on {database}",
        os.path.join(work, "write_netlist.log"))
    if not os.path.exists(netlist):
        raise CheckError(f"openroad wrote no netlist from {database}")
    return netlist


def chain_ranges(text):
    chains = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        chains.update(range(int(low), int(high or low) + 1))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+", help="structural Verilog, or an OpenROAD database (.odb)")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files, glob patterns allowed")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--top", default="sdf_top")
    parser.add_argument("--clock", action="append", default=[],
                        help="PORT for every chain, or CHAIN=PORT for one (default clk)")
    parser.add_argument("--balanced", action="append", default=[],
                        help="chains, e.g. 0-5, whose lengths may differ by one at most")
    parser.add_argument("--stitch-log", action="append", default=[], help="flow log with the stitched lengths")
    parser.add_argument("--rtl", default=os.path.join(PROJECT_ROOT, "rtl"))
    parser.add_argument("--work", required=True, help="folder for the models, testbench and simulation")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    started = time.time()
    try:
        liberty_files = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
        if not liberty_files:
            raise CheckError("no Liberty file matches " + " ".join(arguments.liberty))
        library = read_liberty(liberty_files)
        arguments.netlists = [netlist_from_database(path, os.path.join(arguments.work, f"netlist_{number}"))
                              if path.endswith(".odb") else path
                              for number, path in enumerate(arguments.netlists)]
        modules = read_verilog(arguments.netlists)
        design = elaborate(modules, library, arguments.top)
        top_module = modules[arguments.top]

        scan_in_bits = module_bits(top_module, "scan_in")[::-1]
        scan_out_bits = module_bits(top_module, "scan_out")[::-1]
        if top_module.directions.get("scan_in") != "input" or top_module.directions.get("scan_out") != "output":
            raise CheckError(f"{arguments.top} has no scan_in and scan_out ports")
        if len(scan_in_bits) != len(scan_out_bits):
            raise CheckError(f"{len(scan_in_bits)} scan inputs but {len(scan_out_bits)} scan outputs")

        chain_clock = {index: "clk" for index in range(len(scan_in_bits))}
        for setting in arguments.clock:
            if "=" in setting:
                index, port = setting.split("=", 1)
                chain_clock[int(index)] = port
            else:
                chain_clock = {index: setting for index in chain_clock}
        clocks = sorted(set(chain_clock.values()))
        for clock in clocks:
            if top_module.directions.get(clock) != "input":
                raise CheckError(f"{arguments.top} has no clock input {clock}")

        tracer = Tracer(design, top_module, synchronizer_instances(arguments.rtl))
        chains = [tracer.trace(index, scan_in_bits[index], scan_out_bits[index]) for index in range(len(scan_in_bits))]
        for chain in chains:
            if chain.length() == 0:
                chain.problems.append("holds no scan flop")
            if len(chain.clocks) == 1 and chain.clocks != {chain_clock[chain.index]}:
                chain.problems.append(f"is clocked by {', '.join(sorted(chain.clocks))}, not {chain_clock[chain.index]}")
        trace_time = time.time() - started

        general = []
        chained = {number for chain in chains for number in chain.flops}
        unchained = [instance.path for number, instance in enumerate(design.instances)
                     if instance.cell.scan() and number not in chained]
        if unchained:
            general.append(f"{len(unchained)} scan flops are on no chain, first {', '.join(unchained[:3])}")
        for group in arguments.balanced:
            lengths = {index: chains[index].length() for index in sorted(chain_ranges(group))}
            if max(lengths.values()) - min(lengths.values()) > 1:
                general.append(f"chains {group} are not balanced: "
                               + ", ".join(f"{index}: {length}" for index, length in lengths.items()))
        if arguments.stitch_log:
            for index, length in sorted(stitch_log_lengths(arguments.stitch_log).items()):
                if index >= len(chains) or chains[index].length() != length:
                    general.append(f"the stitch log gives chain {index} {length} flops, the netlist "
                                   f"{chains[index].length() if index < len(chains) else 'no such chain'}")

        plain = [instance.path for instance in design.instances
                 if instance.cell.flop() is not None and not instance.cell.scan()]
        unscanned = [path for path in plain if not tracer.synchronizer(path)]
        if unscanned:
            general.append(f"{len(unscanned)} flops outside the synchronizers have no scan, "
                           f"first {', '.join(unscanned[:3])}")
        print(f"scan trace: {len(design.instances)} cells, {sum(c.length() for c in chains)} chained scan flops, "
              f"{len(plain) - len(unscanned)} synchronizer stages kept out, {trace_time:.0f} s")

        simulation = None
        traceable = all(chain.length() > 0 for chain in chains) and not any(
            problem.startswith(("is broken", "loops", "starts at")) for chain in chains for problem in chain.problems)
        if traceable:
            simulation = simulate(arguments, modules, design, library, top_module, chains, chain_clock, clocks)
        else:
            general.append("the simulation did not run, because a chain could not be traced")

    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    print(f"{'chain':>5}  {'clock':<10}  {'flops':>6}  {'inverters':>9}  {'polarity':<9}  {'simulated':<16}  status")
    for chain in chains:
        clock = ", ".join(sorted(chain.clocks)) or "-"
        polarity = "inverted" if chain.inverting() else "true"
        if chain.simulated is None:
            simulated = "not run"
        else:
            simulated = f"{chain.simulated[0]} {'inverted' if chain.simulated[1] else 'true'}"
        status = "ok" if not chain.problems else "FAIL"
        print(f"{chain.index:>5}  {clock:<10}  {chain.length():>6}  {chain.inverters:>9}  {polarity:<9}  "
              f"{simulated:<16}  {status}")
        for problem in chain.problems[:8]:
            print(f"         chain {chain.index} {problem}")
        if len(chain.problems) > 8:
            print(f"         ... {len(chain.problems) - 8} more")
    for problem in general:
        print(f"         {problem}")
    if simulation:
        build_time, run_time, cycles = simulation
        print(f"simulation: {cycles} shift cycles, Verilator build {build_time:.0f} s, run {run_time:.0f} s")

    failed = sum(1 for chain in chains if chain.problems)
    if failed or general:
        print(f"SCAN SHIFT FAIL: {failed} of {len(chains)} chains failed, {len(general)} further problems")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains traced and shifted, lengths "
          + "/".join(str(chain.length()) for chain in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
