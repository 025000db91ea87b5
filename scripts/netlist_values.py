# Netlist reading and random-value simulation for ECOs

import os
import random
import re
import subprocess

RANDOM_BITS = 5120
COUNT_BITS = 4096
SIGNATURE_BITS = RANDOM_BITS + COUNT_BITS
MASK = (1 << SIGNATURE_BITS) - 1


# Liberty functions

def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[()!'*&|+^]", text)


def _parse_function(text):
    """Turn a Liberty function into a Python expression over pin names."""
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "!":
            value = f"(~{primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    return expression()


def read_liberty(paths):
    """Pins and functions of each cell; sequential cells are marked."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "sequential": False, "next_state": None, "clock_gate": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                cell["sequential"] = True
            if "clock_gating_integrated_cell" in body:
                cell["clock_gate"] = True
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
            if next_state:
                cell["next_state"] = next_state.group(1)
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split("pin (")[0])
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    for cell in cells.values():
        cell["compiled"] = {}
        if cell["sequential"]:
            continue
        cell["widened"] = {}
        for pin, function in cell["outputs"].items():
            if function is not None:
                expression = _parse_function(function)
                cell["compiled"][pin] = eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})
                cell["widened"][pin] = eval("lambda v, MASK: (" + expression + ") & MASK")
    return cells


# Structural Verilog

def _clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instances, ports and assigns of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    body = module.group(3)
    inputs, outputs, widths = [], [], {}
    instances = []
    assigns = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            for name in re.split(r",\s*", declaration.group(5).strip().rstrip(";")):
                name = _clean(name)
                if not name:
                    continue
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if head == "input":
                    inputs.extend(bits)
                elif head == "output":
                    outputs.extend(bits)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].rstrip(";").split("=", 1)
            assigns.append((_net(left), _net(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, flags=re.S)
        if not match:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = _net(pin.group(2))
        instances.append((_clean(match.group(2)), match.group(1), pins))
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "assigns": assigns}


def _net(text):
    text = text.strip()
    if text in ("1'b0", "1'h0"):
        return "1'b0"
    if text in ("1'b1", "1'h1"):
        return "1'b1"
    return _clean(text)


# Simulation

# Patterns come in groups, and each source takes its own density of ones in each group, so
# that a wide decode such as one register address meets both sparse and dense data
DENSITIES = ((1, 2), (1, 8), (7, 8), (1, 32), (31, 32))
GROUPS = 10
GROUP_BITS = RANDOM_BITS // GROUPS


def source_value(key, seed=1):
    """Random value of a source, the same in every netlist for the same key."""
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for index in range(GROUPS):
        ones, total = DENSITIES[generator.randrange(len(DENSITIES))]
        draws = [generator.getrandbits(GROUP_BITS) for _ in range(max(1, total.bit_length() - 1))]
        group = draws[0]
        for draw in draws[1:]:
            group = group & draw if 2 * ones < total else group | draw
        value |= group << (index * GROUP_BITS)

    # In the last patterns every input bus counts through its values, so that each address
    # of a decoder is met; other sources stay random there
    match = re.match(r"port:(.*)\[(\d+)\]$", key)
    if match:
        bit = int(match.group(2))
        counted = 0
        for pattern in range(COUNT_BITS):
            if (pattern >> bit) & 1:
                counted |= 1 << pattern
    else:
        counted = generator.getrandbits(COUNT_BITS)
    return value | (counted << RANDOM_BITS)


def simulate(netlist, cells, held=None, seed=1):
    """Values of every net, with register, macro and port sources drawn by name.

    Returns (values, observed): observed maps (instance, pin) of register and macro
    inputs, and ("port", name) of outputs, to nets."""
    held = held or {}
    values = {"1'b0": 0, "1'b1": MASK}
    aliases = {}
    for left, right in netlist["assigns"]:
        aliases[left] = right
    for port in netlist["inputs"]:
        values[port] = held[port] if port in held else source_value("port:" + port, seed)
    drivers = {}
    observed = {}
    pending = []
    for name, cell_name, pins in netlist["instances"]:
        cell = cells.get(cell_name)
        if cell is None:
            # Macros: outputs are sources, inputs are observed
            for pin, net in pins.items():
                if pin.startswith(("A_DOUT", "B_DOUT", "DOUT")):
                    values[net] = source_value(f"{name}/{pin}", seed)
                else:
                    observed[(name, pin)] = net
            continue
        if cell["sequential"]:
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    base = source_value(name, seed)
                    values[net] = (~base & MASK) if pin.endswith("N") and pin != "Q" else base
                elif pin not in ("CLK", "SCD", "SCE", "GCLK"):
                    observed[(name, pin)] = net
            continue
        outputs = [pin for pin in pins if pin in cell["outputs"]]
        if not outputs:
            continue
        pending.append((name, cell, pins, outputs))
        for pin in outputs:
            drivers[pins[pin]] = len(pending) - 1
    for port in netlist["outputs"]:
        observed[("port", port)] = port

    # Evaluate in dependency order
    order = []
    state = {}
    for start in range(len(pending)):
        if start in state:
            continue
        stack = [(start, 0)]
        while stack:
            index, stage = stack.pop()
            if stage == 0:
                if index in state:
                    continue
                state[index] = 1
                stack.append((index, 1))
                _, cell, pins, outputs = pending[index]
                for pin in cell["inputs"]:
                    net = pins.get(pin)
                    while net in aliases and net not in drivers:
                        net = aliases[net]
                    if net in drivers and drivers[net] not in state:
                        stack.append((drivers[net], 0))
            else:
                state[index] = 2
                order.append(index)
    for index in order:
        name, cell, pins, outputs = pending[index]
        inputs = {}
        for pin in cell["inputs"]:
            net = pins.get(pin)
            while net not in values and net in aliases:
                net = aliases[net]
            inputs[pin] = held.get(net, values.get(net, 0)) if net is not None else 0
        for pin in outputs:
            function = cell["compiled"].get(pin)
            values[pins[pin]] = function(inputs) if function else 0
    for left in aliases:
        net = left
        while net not in values and net in aliases:
            net = aliases[net]
        values[left] = values.get(net, 0)
    return values, observed


# Exact comparison of small cones

class Cones:
    """Nets of one netlist evaluated over every value of their sources.

    Sources are keyed as in simulate(), so that cones of two netlists with the same
    registers, ports and macros can be compared."""

    def __init__(self, netlist, cells, held=None, overrides=None):
        self.cells = cells
        self.held = held or {}
        # Nets driven by another netlist's net: {net: (cones, net)}
        self.overrides = overrides or {}
        self.inputs = set(netlist["inputs"])
        self.aliases = dict(netlist["assigns"])
        self.driver = {}
        for name, cell_name, pins in netlist["instances"]:
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                if cell is None:
                    if pin.startswith(("A_DOUT", "B_DOUT", "DOUT")):
                        self.driver[net] = (name, None, pins, pin)
                elif pin in cell["outputs"]:
                    self.driver[net] = (name, cell, pins, pin)

    def _resolve(self, net):
        while net not in self.driver and net not in self.overrides and net in self.aliases:
            net = self.aliases[net]
        return net

    def _source(self, net):
        """(key, inverted) of a source net, ("const", level) of a constant, None for logic."""
        if net in ("1'b0", "1'b1"):
            return ("const", net == "1'b1")
        driver = self.driver.get(net)
        if driver is None:
            if net in self.inputs and net in self.held:
                return ("const", self.held[net] != 0)
            if net in self.inputs:
                return ("port:" + net, False)
            return ("const", False)
        name, cell, _pins, pin = driver
        if cell is None:
            return (f"{name}/{pin}", False)
        if cell["sequential"]:
            return (name, pin.endswith("N") and pin != "Q")
        return None

    def support(self, net, limit):
        """Source keys of a net's cone, or None where there are more than limit."""
        keys = set()
        seen = set()
        stack = [net]
        while stack:
            current = self._resolve(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            if current in self.overrides:
                other, other_net = self.overrides[current]
                other_keys = other.support(other_net, limit)
                if other_keys is None:
                    return None
                keys |= other_keys
                if len(keys) > limit:
                    return None
                continue
            source = self._source(current)
            if source is not None:
                if source[0] != "const":
                    keys.add(source[0])
                    if len(keys) > limit:
                        return None
                continue
            _name, cell, pins, _pin = self.driver[current]
            stack.extend(pins[pin] for pin in cell["inputs"] if pin in pins)
        return keys

    def evaluate(self, net, variables, mask):
        """Truth table of a net, given the truth table of each source key."""
        values = {}
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            current = self._resolve(current)
            if current in values:
                continue
            if current in self.overrides:
                other, other_net = self.overrides[current]
                values[current] = other.evaluate(other_net, variables, mask)
                continue
            source = self._source(current)
            if source is not None:
                if source[0] == "const":
                    values[current] = mask if source[1] else 0
                else:
                    value = variables[source[0]]
                    values[current] = (~value & mask) if source[1] else value
                continue
            _name, cell, pins, pin = self.driver[current]
            inputs = [pins[input_pin] for input_pin in cell["inputs"] if input_pin in pins]
            if not ready:
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in inputs if self._resolve(input_net) not in values)
                continue
            arguments = {input_pin: values[self._resolve(pins[input_pin])] if input_pin in pins else 0
                         for input_pin in cell["inputs"]}
            function = cell["widened"].get(pin)
            values[current] = function(arguments, mask) if function else 0
        return values[self._resolve(net)]


def truth_tables(keys):
    """A truth table over every value of the keys, one variable a key."""
    keys = sorted(keys)
    width = 1 << len(keys)
    mask = (1 << width) - 1
    variables = {}
    for index, key in enumerate(keys):
        period = 1 << index
        value = ((1 << period) - 1) << period
        span = 2 * period
        while span < width:
            value |= value << span
            span *= 2
        variables[key] = value & mask
    return variables, mask


class _Term:
    """An SMT-LIB Boolean term, built by the same cell functions as the values."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def _of(other):
        return other if isinstance(other, _Term) else _Term("true" if other else "false")

    def __and__(self, other):
        return _Term(f"(and {self.text} {self._of(other).text})")

    def __or__(self, other):
        return _Term(f"(or {self.text} {self._of(other).text})")

    def __xor__(self, other):
        return _Term(f"(xor {self.text} {self._of(other).text})")

    def __invert__(self):
        return _Term(f"(not {self.text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def _smt_cone(cones, net, prefix, lines, sources, size_limit):
    """Define every net of a cone as an SMT-LIB function; returns the net's term name."""
    names = {}
    stack = [(net, False)]
    while stack:
        current, ready = stack.pop()
        current = cones._resolve(current)
        if current in names:
            continue
        if current in cones.overrides:
            other, other_net = cones.overrides[current]
            names[current] = _smt_cone(other, other_net, prefix + "o", lines, sources, size_limit)
            if names[current] is None:
                return None
            continue
        source = cones._source(current)
        if source is not None:
            if source[0] == "const":
                names[current] = "true" if source[1] else "false"
            else:
                if source[0] not in sources:
                    sources[source[0]] = f"s{len(sources)}"
                    lines.append(f"(declare-const {sources[source[0]]} Bool)")
                names[current] = f"(not {sources[source[0]]})" if source[1] else sources[source[0]]
            continue
        _name, cell, pins, pin = cones.driver[current]
        if not ready:
            stack.append((current, True))
            stack.extend((pins[input_pin], False) for input_pin in cell["inputs"]
                         if input_pin in pins and cones._resolve(pins[input_pin]) not in names)
            continue
        arguments = {input_pin: _Term(names[cones._resolve(pins[input_pin])]) if input_pin in pins else _Term("false")
                     for input_pin in cell["inputs"]}
        function = cell["widened"].get(pin)
        term = function(arguments, _Term("true")).text if function else "false"
        names[current] = f"{prefix}{len(lines)}"
        lines.append(f"(define-fun {names[current]} () Bool {term})")
        if len(lines) > size_limit:
            return None
    return names[cones._resolve(net)]


# Largest SMT problem, in defined terms. ECO_SMT_TERMS lowers it to make proofs undecided on
# purpose, which shows what the patch search does with a net that it cannot prove.
SMT_TERMS = int(os.environ.get("ECO_SMT_TERMS", "20000"))


def _solve_same(first, first_net, second, second_net, size_limit=None, seconds=60):
    """Prove two nets equal with an SMT solver: True, False, or None if it can't tell."""
    size_limit = SMT_TERMS if size_limit is None else size_limit
    lines = []
    sources = {}
    first_term = _smt_cone(first, first_net, "a", lines, sources, size_limit)
    second_term = _smt_cone(second, second_net, "b", lines, sources, size_limit) if first_term else None
    if first_term is None or second_term is None:
        return None
    lines.append(f"(assert (distinct {first_term} {second_term}))")
    lines.append("(check-sat)")
    try:
        answer = subprocess.run(["z3", "-in", f"-T:{seconds}"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True, timeout=seconds + 30).stdout.strip()
    except subprocess.TimeoutExpired:
        return None
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    return None


def same_function(first, first_net, second, second_net, limit=20):
    """True or False: over every value of the sources where they number at most limit,
    else by the SMT solver. None where the solver can't tell."""
    first_keys = first.support(first_net, limit)
    second_keys = second.support(second_net, limit) if first_keys is not None else None
    if first_keys is None or second_keys is None or len(first_keys | second_keys) > limit:
        return _solve_same(first, first_net, second, second_net)
    variables, mask = truth_tables(first_keys | second_keys)
    return first.evaluate(first_net, variables, mask) == second.evaluate(second_net, variables, mask)
