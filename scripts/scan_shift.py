#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist"""

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
import traceback
from collections import defaultdict

SCAN_CELL = re.compile(r"sg13g2_sdf\w+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate\w+|dlyb\w+)_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "scan_shift_tb.sv")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = {}
        self._parse()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            escaped_name, name, number, index, low, comment, other = match.groups()
            if comment:
                continue
            if escaped_name is not None:
                yield "name", escaped_name, match.span()
            elif name is not None:
                yield "name", name, match.span()
            elif number is not None:
                yield "number", number, match.span()
            elif index is not None:
                yield "range" if low is not None else "index", (int(index), int(low or index)), match.span()
            else:
                yield "symbol", other, match.span()

    def _parse(self):
        tokens = list(self._tokens())
        position = 0

        def expect(value):
            nonlocal position
            kind, text, _ = tokens[position]
            if text != value:
                raise NetlistError(f"expected '{value}' at offset {tokens[position][2][0]}, found '{text}'")
            position += 1

        def net_reference():
            nonlocal position
            kind, text, span = tokens[position]
            if kind == "symbol" and text == "{":
                position += 1
                nets = []
                while tokens[position][1] != "}":
                    nets.extend(net_reference())
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                return nets
            position += 1
            if kind == "number":
                return [text]
            if kind != "name":
                raise NetlistError(f"unexpected '{text}' at offset {span[0]}")
            if position < len(tokens) and tokens[position][0] == "index":
                text = f"{text}[{tokens[position][1][0]}]"
                position += 1
            elif position < len(tokens) and tokens[position][0] == "range":
                high, low = tokens[position][1]
                step = 1 if high >= low else -1
                text = [f"{text}[{bit}]" for bit in range(high, low - step, -step)]
                position += 1
                return text
            return [text]

        while position < len(tokens):
            kind, text, span = tokens[position]
            if text == "module":
                if self.module is not None:
                    raise NetlistError("the netlist holds more than one module")
                self.module = tokens[position + 1][1]
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif text == "endmodule":
                position += 1
            elif text in DECLARATIONS:
                direction = text
                position += 1
                width = None
                names = []
                while tokens[position][1] != ";":
                    kind, value, _ = tokens[position]
                    if kind == "range":
                        width = value
                    elif kind == "name" and value not in DECLARATIONS:
                        names.append(value)
                    position += 1
                position += 1
                if direction in ("input", "output", "inout"):
                    for name in names:
                        self.ports[name] = (direction, width)
            elif text == "assign":
                position += 1
                target = net_reference()
                expect("=")
                source = net_reference()
                expect(";")
                for left, right in zip(target, source):
                    self.assigns[left] = right
            elif kind == "name":
                instance = Instance(text, tokens[position + 1][1])
                position += 2
                if tokens[position][1] == "#":
                    depth = 0
                    while True:
                        value = tokens[position][1]
                        position += 1
                        if value == "(":
                            depth += 1
                        elif value == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    instance.name = tokens[position][1]
                    position += 1
                expect("(")
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    start = tokens[position][2][0]
                    expect("(")
                    nets = [] if tokens[position][1] == ")" else net_reference()
                    end = tokens[position][2][1]
                    expect(")")
                    instance.pins[pin] = nets
                    instance.spans[pin] = (start, end)
                position += 1
                expect(";")
                self.instances.append(instance)
            else:
                raise NetlistError(f"unexpected '{text}' at offset {span[0]}")
        if self.module is None:
            raise NetlistError("no module found")

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:\[[^\]]*\]\s*)?([^;]+);", match.group(3)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


class Trace:
    """Scan chains as the SCD wiring of a netlist connects them"""

    def __init__(self, netlist, cell_outputs, chain_count, config_chain):
        self.netlist = netlist
        self.chain_count = chain_count
        self.config_chain = config_chain
        self.errors = []
        self.drivers = {}
        for name, (direction, _) in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.drivers[bit] = ("port", bit)
        unknown = set()
        for index, instance in enumerate(netlist.instances):
            outputs = cell_outputs.get(instance.cell)
            if outputs is None:
                unknown.add(instance.cell)
                continue
            for pin in outputs:
                for net in instance.pins.get(pin, []):
                    if net in self.drivers:
                        self.errors.append(f"net {net} has two drivers")
                    self.drivers[net] = ("cell", index, pin)
        for left, right in netlist.assigns.items():
            self.drivers[left] = ("assign", right)
        if unknown:
            self.errors.append("cells without a model: " + " ".join(sorted(unknown)))

        self.flops = [index for index, instance in enumerate(netlist.instances)
                      if SCAN_CELL.match(instance.cell) and "SCD" in instance.pins]
        self.flop_names = {netlist.instances[index].name: index for index in self.flops}
        self.link_inversion = {}
        self.tail_inversion = {}
        self.chains = [None] * chain_count
        self._link()
        self._check_clocks()

    def back(self, net):
        """Follow a net back through buffers and inverters to a flip-flop, a port or other logic"""
        inversion = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return ("constant", net, inversion) if re.match(r"\d*'", net) else ("undriven", net, inversion)
            if driver[0] == "port":
                return ("port", driver[1], inversion)
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, index, pin = driver
            instance = self.netlist.instances[index]
            if SCAN_CELL.match(instance.cell) and pin in ("Q", "Q_N"):
                return ("flop", index, inversion ^ (pin == "Q_N"))
            if (BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell)) and instance.pins.get("A"):
                inversion ^= bool(INVERTER_CELL.match(instance.cell))
                net = instance.pins["A"][0]
                continue
            return ("logic", index, inversion)
        return ("loop", net, inversion)

    def describe(self, found):
        kind, what, _ = found
        if kind in ("logic", "flop"):
            instance = self.netlist.instances[what]
            return f"{kind} cell {instance.name} ({instance.cell})"
        return f"{kind} {what}"

    def _link(self):
        instances = self.netlist.instances
        heads = defaultdict(list)
        successors = defaultdict(list)
        for index in self.flops:
            nets = instances[index].pins["SCD"]
            if not nets:
                self.errors.append(f"SCD of {instances[index].name} is unconnected")
                continue
            found = self.back(nets[0])
            kind, what, inversion = found
            self.link_inversion[index] = inversion
            if kind == "flop":
                successors[what].append(index)
            elif kind == "port" and re.fullmatch(r"scan_in\[\d+\]", what):
                heads[int(what[8:-1])].append(index)
            else:
                self.errors.append(f"SCD of {instances[index].name} comes from {self.describe(found)}")

        on_chain = set()
        for chain in range(self.chain_count):
            if len(heads[chain]) != 1:
                self.errors.append(f"chain {chain}: scan_in[{chain}] reaches {len(heads[chain])} SCD pins")
                continue
            tail_bit = f"scan_out[{chain}]"
            tail = self.back(tail_bit) if tail_bit in self.drivers else ("undriven", tail_bit, 0)
            if tail[0] != "flop":
                self.errors.append(f"chain {chain}: scan_out[{chain}] comes from {self.describe(tail)}")
            self.tail_inversion[chain] = tail[2]
            order = [heads[chain][0]]
            while True:
                current = order[-1]
                on_chain.add(current)
                if tail[0] == "flop" and current == tail[1]:
                    if successors[current]:
                        self.errors.append(f"chain {chain}: the last flip-flop {instances[current].name} "
                                           f"also feeds {len(successors[current])} SCD pins")
                    self.chains[chain] = [instances[index].name for index in order]
                    break
                following = successors[current]
                if len(following) != 1:
                    state = "feeds no SCD pin" if not following else f"feeds {len(following)} SCD pins"
                    self.errors.append(f"chain {chain} is broken after position {len(order) - 1}: "
                                       f"{instances[current].name} {state}")
                    break
                if following[0] in on_chain:
                    self.errors.append(f"chain {chain} loops back at {instances[following[0]].name}")
                    break
                order.append(following[0])
        missing = [index for index in self.flops if index not in on_chain]
        if missing:
            names = ", ".join(instances[index].name for index in missing[:3])
            self.errors.append(f"{len(missing)} scan flip-flops are on no complete chain ({names} ...)")

    def clock_port(self, net):
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return driver[1] if driver else None
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.netlist.instances[driver[1]]
            if BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell):
                net = instance.pins["A"][0]
            elif CLOCK_GATE_CELL.match(instance.cell):
                net = instance.pins["CLK"][0]
            else:
                return None
        return None

    def _check_clocks(self):
        for chain, order in enumerate(self.chains):
            if order is None:
                continue
            wanted = "cfg_clk" if chain == self.config_chain else "clk"
            wrong = []
            for name in order:
                nets = self.netlist.instances[self.flop_names[name]].pins.get("CLK", [])
                port = self.clock_port(nets[0]) if nets else None
                if port != wanted:
                    wrong.append(f"{name} on {port}")
            if wrong:
                self.errors.append(f"chain {chain} wants {wanted}, but {len(wrong)} flip-flops are not on it "
                                   f"({', '.join(wrong[:3])})")


def read_order(path, chain_count):
    chains = [[] for _ in range(chain_count)]
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= chain_count:
            raise NetlistError(f"{path}:{number}: expected 'CHAIN INSTANCE', found '{line}'")
        chains[int(fields[0])].append(fields[1].replace("\\", ""))
    return chains


def write_order(path, chains):
    with open(path, "w") as file:
        file.write("# Scan chain order: chain number and flip-flop, scan_in to scan_out\n")
        for chain, order in enumerate(chains):
            for name in order:
                file.write(f"{chain} {name}\n")


def compare_orders(traced, expected):
    problems = []
    for chain, (found, wanted) in enumerate(zip(traced, expected)):
        if found is None:
            continue
        if len(found) != len(wanted):
            problems.append(f"chain {chain} has {len(found)} flip-flops, the order file {len(wanted)}")
        differences = [position for position in range(min(len(found), len(wanted)))
                       if found[position] != wanted[position]]
        for position in differences[:3]:
            problems.append(f"chain {chain} position {position}: {found[position]}, "
                            f"the order file has {wanted[position]}")
        if len(differences) > 3:
            problems.append(f"chain {chain}: {len(differences) - 3} more positions differ")
    return problems


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def segments(length, seed):
    """Flip-flop states to load, each a list by position from scan_in"""
    generator = random.Random(seed)

    # Walking one and walking zero
    states = [[int(position == length - 1) for position in range(length)],
              [int(position != length - 1) for position in range(length)]]

    # Load each bit of the position number and its complement. Any two flip-flops then differ
    # in at least one load, so a swap shows even where the scan_out stream can't see it.
    for bit in range(max(1, (length - 1).bit_length())):
        states.append([(position >> bit) & 1 for position in range(length)])
        states.append([1 - ((position >> bit) & 1) for position in range(length)])

    # Pseudo-random
    for _ in range(2):
        states.append([generator.getrandbits(1) for _ in range(length)])
    return states


def write_simulation(work, netlist, trace, order, arguments):
    """Write the streams, predictions and testbench includes for one chain order"""
    chains = len(order)
    lengths = [len(names) for names in order]
    segment = max(lengths)
    first = [sum(lengths[:chain]) for chain in range(chains)]
    flops = sum(lengths)

    # Inversions from scan_in to each position, for the expected order
    inversions = []
    for chain, names in enumerate(order):
        running = 0
        chain_inversions = []
        for name in names:
            index = trace.flop_names.get(name)
            running ^= trace.link_inversion.get(index, 0)
            chain_inversions.append(running)
        inversions.append(chain_inversions)

    # Load pattern per chain and stream time: position k holds stream bit t - k after edge t
    loads = segments(segment, arguments.seed)
    snapshots = len(loads)
    cycles = (snapshots + 1) * segment
    generator = random.Random(arguments.seed + 1)
    stimulus = [[0] * cycles for _ in range(chains)]
    for chain in range(chains):
        for load, state in enumerate(loads):
            for offset in range(segment):
                stimulus[chain][load * segment + offset] = state[segment - 1 - offset]
        for cycle in range(snapshots * segment, cycles):
            stimulus[chain][cycle] = generator.getrandbits(1)

    expected = [["x"] * cycles for _ in range(chains)]
    for chain in range(chains):
        length = lengths[chain]
        if length == 0:
            continue
        out_inversion = inversions[chain][-1] ^ trace.tail_inversion.get(chain, 0)
        for cycle in range(length - 1, cycles):
            expected[chain][cycle] = str(stimulus[chain][cycle - length + 1] ^ out_inversion)

    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "stimulus.mem"), "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    with open(os.path.join(work, "expected.mem"), "w") as file:
        for cycle in range(cycles):
            file.write("".join(expected[chain][cycle] for chain in reversed(range(chains))) + "\n")
    with open(os.path.join(work, "snapshots.mem"), "w") as file:
        for load, state in enumerate(loads):
            for chain in range(chains):
                for position in range(lengths[chain]):
                    file.write(f"{state[position] ^ inversions[chain][position]}\n")

    with open(os.path.join(work, "scan_shift_setup.svh"), "w") as file:
        file.write(f"localparam int CHAINS = {chains};\n")
        file.write(f"localparam int FLOPS = {flops};\n")
        file.write(f"localparam int SEGMENT = {segment};\n")
        file.write(f"localparam int SNAPSHOTS = {snapshots};\n")
        file.write(f"localparam int CYCLES = {cycles};\n")
        file.write(f"localparam int FIRST [CHAINS] = '{{{', '.join(map(str, first))}}};\n")
        file.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        for name, path in (("STIMULUS", "stimulus.mem"), ("EXPECTED", "expected.mem"),
                           ("SNAPSHOT", "snapshots.mem")):
            file.write(f'localparam string {name}_FILE = "{os.path.abspath(os.path.join(work, path))}";\n')

    # DUT with every input tied off but the clocks, resets and scan pins
    driven = {"clk": "clock", "cfg_clk": "clock", "rst_n": "resets_n", "cfg_rst_n": "resets_n",
              "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, (direction, _) in netlist.ports.items():
        if name in driven:
            connections.append(f"    .{escaped(name)}({driven[name]})")
        elif direction == "input":
            connections.append(f"    .{escaped(name)}('0)")
        else:
            connections.append(f"    .{escaped(name)}()")
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as file:
        file.write(f"{netlist.module} dut (\n" + ",\n".join(connections) + "\n);\n")

    # Probes of every flip-flop output, unknown where the expected flip-flop is missing
    with open(os.path.join(work, "scan_shift_probes.svh"), "w") as file:
        index = 0
        for names in order:
            for name in names:
                if name in trace.flop_names:
                    file.write(f"state[{index}] = dut.{escaped(name)}.Q;\n")
                else:
                    file.write(f"state[{index}] = 1'bz;\n")
                index += 1

    with open(os.path.join(work, "files.f"), "w") as file:
        file.write(f"+incdir+{os.path.abspath(work)}\n")
        file.write("+define+FUNCTIONAL\n")
        file.write(os.path.join(arguments.cells, "sg13g2_udp.v") + "\n")
        file.write(os.path.join(arguments.cells, "sg13g2_stdcell.v") + "\n")
        for model in arguments.models:
            file.write(os.path.abspath(model) + "\n")
        file.write(os.path.abspath(netlist.path) + "\n")
        file.write(os.path.abspath(TESTBENCH) + "\n")
    return cycles, snapshots


def run_simulation(work, order, arguments):
    """Run the simulator on the written files, returning the failing chains or None if it could not run"""
    command = shlex.split(arguments.simulator) + [os.path.abspath(os.path.join(work, "files.f"))]
    log_path = os.path.join(work, "simulation.log")
    print(f"Scan shift: simulating, log in {log_path}", flush=True)
    start = time.time()
    results = {}
    flop_lines = []
    passed_line = False
    timed_out = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        # Kill the whole process group at the deadline, even while it prints nothing
        def stop():
            timed_out.set()
            os.killpg(process.pid, signal.SIGKILL)
        timer = threading.Timer(arguments.timeout, stop)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip()
                if line.startswith("Scan shift:"):
                    print(f"  {line} ({time.time() - start:.0f} s)", flush=True)
                match = re.match(r"CHAIN (\d+) length (\d+): (\d+) output errors, (\d+) flip-flop errors", line)
                if match:
                    results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
                if line.startswith("MISMATCH"):
                    flop_lines.append(line)
                if line == "SHIFT PASS":
                    passed_line = True
            process.wait()
        finally:
            timer.cancel()
    if timed_out.is_set():
        print(f"Scan shift: the simulation ran past {arguments.timeout:.0f} s and was stopped")
        return None
    elapsed = time.time() - start
    print(f"Scan shift: simulator exit code {process.returncode} after {elapsed:.0f} s")

    # Name the flip-flops in the mismatch lines
    names = [name for names in order for name in names]
    for line in flop_lines:
        match = re.match(r"MISMATCH flop (\d+) (.*)", line)
        if match:
            line = f"MISMATCH {names[int(match.group(1))]} {match.group(2)}"
        print(f"  {line}")
    if len(results) != len(order):
        print(f"Scan shift: the simulation reported {len(results)} of {len(order)} chains; "
              f"last lines of the log:")
        for line in open(log_path).read().splitlines()[-20:]:
            print(f"  | {line}")
        return None
    failing = set()
    for chain, (output_errors, flop_errors) in sorted(results.items()):
        state = "pass" if output_errors == 0 and flop_errors == 0 else "FAIL"
        print(f"  chain {chain}: {len(order[chain])} flip-flops, {output_errors} scan_out errors, "
              f"{flop_errors} flip-flop errors, {state}")
        if state == "FAIL":
            failing.add(chain)
    if not failing and (process.returncode != 0 or not passed_line):
        print("Scan shift: the testbench found no mismatch, but the simulator did not end cleanly")
        return None
    return failing


def load(netlist_path, arguments):
    netlist = Netlist(netlist_path)
    cell_outputs = read_cell_outputs([os.path.join(arguments.cells, "sg13g2_stdcell.v")] + arguments.models)
    return netlist, Trace(netlist, cell_outputs, arguments.chains, arguments.config_chain)


def check(netlist_path, arguments, reference=None, work=None):
    """Trace and simulate one netlist, returning whether it passed and the chains that failed in simulation"""
    work = work or arguments.work
    start = time.time()
    print(f"Scan shift: reading {netlist_path}", flush=True)
    netlist, trace = load(netlist_path, arguments)
    print(f"Scan shift: {len(netlist.instances)} cells, {len(trace.flops)} scan flip-flops, "
          f"traced in {time.time() - start:.0f} s")
    for chain, order in enumerate(trace.chains):
        if order:
            print(f"  chain {chain}: {len(order)} flip-flops, {order[0]} to {order[-1]}")
    problems = list(trace.errors)

    os.makedirs(work, exist_ok=True)
    if all(order is not None for order in trace.chains):
        write_order(os.path.join(work, "traced_order.txt"), trace.chains)
        if arguments.write_order:
            write_order(arguments.write_order, trace.chains)

    # Expected order: the order file, else the traced chains
    if reference is not None:
        order = reference
        print(f"Scan shift: expecting the order of {arguments.order or 'the good netlist'}")
        problems.extend(compare_orders(trace.chains, reference))
    elif all(order is not None for order in trace.chains):
        order = trace.chains
        print("Scan shift: no order file given, so the traced order is expected")
    else:
        order = None
    for problem in problems:
        print(f"  ERROR {problem}")

    if order is None or not all(order):
        print("Scan shift: no complete chain order to simulate")
        return False, None
    cycles, snapshots = write_simulation(work, netlist, trace, order, arguments)
    print(f"Scan shift: {cycles} shift cycles with {snapshots} snapshots of every flip-flop")
    failing = run_simulation(work, order, arguments)
    passed = failing is not None and not failing and not problems
    return passed, failing


def self_test(arguments, reference):
    """Swap two flip-flops of one chain and cut the SCD of another, and expect exactly those chains to fail"""
    print(f"Self-test: reading {arguments.netlist}", flush=True)
    netlist, trace = load(arguments.netlist, arguments)
    if reference is None:
        if trace.errors:
            print("Self-test: the netlist itself has scan errors, so it can't be the good reference")
            return False
        reference = trace.chains
    missing = [name for names in reference for name in names if name not in trace.flop_names]
    if missing:
        print(f"Self-test: {len(missing)} flip-flops of the order file are not in the netlist ({missing[0]} ...)")
        return False
    swap_chain, cut_chain = 1 % arguments.chains, arguments.config_chain
    if swap_chain == cut_chain or len(reference[swap_chain]) < 4 or len(reference[cut_chain]) < 2:
        print("Self-test: the chains are too short or too few to place both faults")
        return False

    # Exchange the scan input and output of two flip-flops, and open one SCD pin
    chain = reference[swap_chain]
    first, second = chain[len(chain) // 3], chain[2 * len(chain) // 3]
    cut = reference[cut_chain][len(reference[cut_chain]) // 2]
    instances = {name: netlist.instances[trace.flop_names[name]] for name in (first, second, cut)}
    edits = []
    for pin in ("SCD", "Q"):
        edits.append((instances[first].spans[pin], netlist.text[slice(*instances[second].spans[pin])]))
        edits.append((instances[second].spans[pin], netlist.text[slice(*instances[first].spans[pin])]))
    edits.append((instances[cut].spans["SCD"], "()"))
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    work = os.path.join(arguments.work, "self_test")
    os.makedirs(work, exist_ok=True)
    faulty = os.path.join(work, "faulty.v")
    with open(faulty, "w") as file:
        file.write(text)
    print(f"Self-test: chain {swap_chain} swaps {first} and {second}, chain {cut_chain} has the SCD "
          f"of {cut} open ({faulty})", flush=True)

    passed, failing = check(faulty, arguments, reference=reference, work=work)
    if failing is None:
        print("Self-test: the simulation did not complete")
        return False
    if passed or failing != {swap_chain, cut_chain}:
        print(f"Self-test: failing chains {sorted(failing)}, expected {[swap_chain, cut_chain]}")
        return False
    print(f"Self-test: the check fails on chains {swap_chain} and {cut_chain} and passes the others, as it should")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist with stitched scan chains")
    parser.add_argument("--order", help="expected chain order, lines of 'CHAIN INSTANCE' from scan_in to scan_out")
    parser.add_argument("--write-order", help="write the traced chain order to this file")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATE"),
                        help="command that compiles and runs the file list given as its last argument")
    parser.add_argument("--cells", required=True, help="folder of the standard cells' Verilog models")
    parser.add_argument("--models", nargs="+", default=[], help="Verilog models of the macros")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--config-chain", type=int, default=7, help="the chain on cfg_clk")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600, help="seconds a simulation may take")
    parser.add_argument("--self-test", action="store_true",
                        help="check that a copy with a swap and a cut fails in the right chains")
    arguments = parser.parse_args()

    label = "Scan shift self-test" if arguments.self_test else "Scan shift"
    start = time.time()
    try:
        if not arguments.simulator:
            raise NetlistError("no simulator command (--simulator or SCAN_SIMULATE)")
        for path in [arguments.netlist, TESTBENCH] + arguments.models + ([arguments.order] if arguments.order else []):
            if not os.path.isfile(path):
                raise NetlistError(f"{path} is missing")
        reference = read_order(arguments.order, arguments.chains) if arguments.order else None
        if arguments.self_test:
            passed = self_test(arguments, reference)
        else:
            passed, _ = check(arguments.netlist, arguments, reference=reference)
    except (NetlistError, OSError) as error:
        print(f"{label}: {error}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print(f"{label}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
